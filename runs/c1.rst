Runs c1 to c3: the frozen RTL from a new synthesis through the designed clock tree
==================================================================================

Run c1 takes the frozen RTL of 83af870 from synthesis with the flow of commit e51708f (the clock tree of runs/b2.rst: gates cloned by location, ungated groups, balance on a global route of the tree, hold repaired at global route) at 8 threads. Runs c2 and c3 start from run c1's placement (copied) and change only the clock tree step. None of them was routed in detail in this record.

Synthesis to placement
----------------------

Synthesis, floorplan and placement took 13 minutes at 8 threads (peak 4.0 GB): 100,908 cells after synthesis with 24,694 flops counted as scan flops, the outline 327.348 by 205.470 um (47.97% starting utilization, the RTL-freeze outline, now fixed in flow/config.mk), 64 scan chains of at most 400 flops, and the placement check of flow/check_placed.tcl passed (every endpoint constrained, macros legal, supplies connected).

Clock tree of run c1
--------------------

The clock tree step took 22.5 minutes (peak 5.0 GB). Its own lines:

::

    [INFO FLW-0949] Clock gates to ICGx4_ASAP7_75t_L: 294.
    [INFO FLW-0945] 294 clock gates at the centre of their registers, 181 clones for gates spread over more than 100 um or 64 registers.
    [INFO FLW-0947] clk_core: 5182 ungated registers in 131 groups behind BUFx2_ASAP7_75t_R.
    [INFO FLW-0953] 606 gate-level cells, their registers' median arrival against their clock's median: -0.7 ps (-100.2 to 115.2)
    [INFO FLW-0954] Moved 40 gate clock pins, estimated after: 1.1 ps (-76.6 to 102.1)

The 32 SRAM clock pins went onto ungated-group leaves 1.4 to 24.8 um from their drivers. Setup repair after the tree (placement parasitics, 1000 ps) took the worst slack from -130.0 ps on 1,515 endpoints to +0.7 ps, with 18 buffers and 180 resized cells (158 of them Vt swaps).

Clock arrivals with global-route parasitics (make clock-bins, runs/excerpts/c1_grt_clock.txt), clk_core registers:

.. list-table::
   :header-rows: 1

   * - corner
     - min (ps)
     - 1st percentile
     - median
     - 99th percentile
     - max
   * - SS
     - 328.5
     - 367.5
     - 404.2
     - 492.4
     - 566.4
   * - FF
     - 199.0
     - 219.6
     - 245.3
     - 303.0
     - 382.2

The south-west is still late. At FF the bins at 0,0 and 40,0 (the header and completion port registers) have medians of 301.8 and 299.5 ps against the die's 245.3, 54 to 56 ps late; at SS 482.3 and 480.1 against 404.2, about 77 ps. The balance step did not reach them, because every net near those registers is late as well.

Cause of the late south-west
----------------------------

The clock path of the latest south-west register (header.port_data[127], 490.4 ps at SS) was followed level by level on a global route of run c1's tree (scratch session, the flow's routing settings, SS):

::

    buffer                        at (um)          input (ps)   output (ps)
    clkbuf_0_clk_core             182.5, 106.7     63.0         109.8
    clkbuf_2_0_0_clk_core         125.3,  96.9     158.5        200.3
    clkbuf_3_0__f_clk_core         88.0,  76.4     243.5        289.2
    clkbuf_leaf_64_clk_core        49.2,  13.5     340.8        387.0
    clkgroup_17_clk_core           61.5,  10.5     391.5        434.1
    (two levels of the group's subtree)                          487.8

The six other third-level buffers of the tree take their input at 181.3 to 201.9 ps; the two in the south-west quadrant (clkbuf_3_0__f at 243.5 and clkbuf_3_1__f at 258.9 ps) are 45 to 75 ps later. Their driving net, clknet_2_0_0_clk_core, joins four pins within a Steiner length of about 115 um, and its global route is 238 um long (M5 62, M6 65, M7 101, M4 11 um): the pins sit in the array's channels and the net is taken up and round over the macros. A comparable net east of the array (clknet_2_2_0_clk_core, three pins about 60 um apart) has 85 um of route and 10 ps of wire delay, against 43 and 58 ps on clknet_2_0_0. The third-level leaf net clknet_3_0__leaf_clk_core spans 56 by 62 um with nine loads and has 230 um of route, 52 ps. With the builder's buffers up to 100 um apart, a net detoured by a factor of two is about 240 um long, and its far end takes about 0.5 x 3.6 kohm x 40 fF, some 70 ps, against the specification's 16 ps for a straight 100 um.

Run c2: no non-default rule on the clock nets
---------------------------------------------

Run c1's global-route stage stopped in its timing repair, 30 iterations into setup repair, with ``[ERROR GRT-0183] Net clknet_0_unpacker.window\[2\].block_register.slice\[1\].gate.gated_clk: heap underflow during 3D maze routing.`` The builder gives the root net of each tree a non-default rule (double spacing), and the incremental global route of the repair fails on such a net. Run c2 builds the tree with ``-apply_ndr none``, and is otherwise run c1. Before it stopped, run c1's repair at global route had started from a worst setup slack of -215.6 ps on 1,427 endpoints at 1000 ps (global-route parasitics), against +0.7 ps after the tree with placement parasitics.

Run c3: buffers at most 50 um apart
-----------------------------------

Run c3 is run c2 with the builder's buffers at most 50 um apart (``-distance_between_buffers 50``), so that a branch net detoured by a factor of two stays near 100 um of route. Its clock tree step (flow of commit 51420e2, 6 threads) took 21.9 minutes:

::

    [INFO FLW-0953] 606 gate-level cells, their registers' median arrival against their clock's median: -2.7 ps (-91.0 to 107.3)
    [INFO FLW-0954] Moved 46 gate clock pins, estimated after: -0.4 ps (-54.3 to 107.3)

Setup repair after the tree took 1,297 failing endpoints to +0.3 ps at 1000 ps (placement parasitics). Clock arrivals with global-route parasitics (scripts/clock_bins.tcl, runs/excerpts/c3_grt_clock.txt), clk_core registers, with run c1 beside them:

.. list-table::
   :header-rows: 1

   * - run, corner
     - min (ps)
     - 1st percentile
     - median
     - 99th percentile
     - max
     - south-west bins 0,0 / 40,0 (median)
   * - c1, SS
     - 328.5
     - 367.5
     - 404.2
     - 492.4
     - 566.4
     - 482.3 / 480.1
   * - c3, SS
     - 334.1
     - 362.5
     - 392.6
     - 446.9
     - 521.1
     - 433.1 / 432.1
   * - c1, FF
     - 199.0
     - 219.6
     - 245.3
     - 303.0
     - 382.2
     - 301.8 / 299.5
   * - c3, FF
     - 199.7
     - 210.6
     - 234.6
     - 283.4
     - 311.5
     - 278.2 / 276.2

The south-west bins moved from 56 to 44 ps over the die's median at FF, and from 78 to 40 ps at SS; the spread from the 1st to the 99th percentile narrowed from 83 to 73 ps at FF. Insertion at SS is 392.6 ps at the median against the aim of about 350.

The own clock insertion check (30 ps from the mean of each clock's registers, midway between early and late arrival) was run on the global route of run c1's tree with its routes (``GLOBAL_ROUTE=1``, scratch database, SS): 735 failures, clk_core registers 295.4 to 521.0 ps with a mean of 376.5 ps, port registers -48.4 to +71.0 ps from it (713 of 3,412 over 30 ps).

Global route of run c3
----------------------

The global route ended with no overflow (1,814,409 um). Repair at global route (6 threads) fixed 392 slew and 201 capacitance violations and took setup at 1000 ps from -151.6 ps on 2,266 endpoints to +0.1 ps (21 buffers, 446 resized cells, 398 of them Vt swaps); the last worst endpoint was a clock-gate enable, payload.main_register.slice[8].gate.gate/ENA. Hold started from 7,279 endpoints, worst -141.4 ps and total -106.9 ns over both corners.

Each pass of hold repair at global route reroutes the nets it changed, and the repair went slowly: -53.6 ns after about 45 minutes, -44.5 ns after about 55, -23.2 ns after about 1 h 55 min and -22.9 ns after 2 h 15 min (6,610 iterations, cell area +2.1%), when it had nearly stopped gaining. It had not ended when this record was written, so its hold buffer count and the classes of its fixes (scripts/hold_classes.tcl) are not measured, and detailed routing of run c3 has not started. One endpoint, the scan input of prefetch.g_bank[0].poison[35], fell from -141.4 to -102.9 ps in the first ten iterations and stayed there. Its launch register is lanes[0].element_lane.select_register.slice[5].value[1], behind a clone of its gate, and its capture register is clocked through ungated group 84; with placement parasitics at FF the path misses hold by 13.1 ps (180.9 ps launch clock, 228.8 ps capture clock, 0.6 ps of wire), so about 90 ps of the miss at global route comes from the two clocks' global-route parasitics. The scan reorder orders chains by clock arrival on the clock tree step's own global route; why it linked these two registers, and why hold repair does not buffer the link, is not yet known.

Next
----

Hold repair at global routing reroutes every net it changes in each pass, and on run c3 it stalled near -23 ns after two hours. The next run repairs most hold in the clock tree step, on the global route that the step already makes for the balance (the clock nets' global-route parasitics, with placement estimates only for the new buffers' short nets), and leaves the global-route stage the remainder. The stuck scan link is to be traced first, on a database from that run.
