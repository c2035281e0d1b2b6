Runs b1 to b4: the designed clock tree
=======================================

Runs b1 to b4 take the frozen RTL of 83af870 and run a3's placement (the placement of run a2, flow 241b3c5) through a clock tree built as the specification's clock distribution section describes, and judge each tree at global routing. Trials t1 to t8 are the clock tree step alone on the same placement, with placement parasitics, to choose its settings. No run of this record was routed in detail.

The tree before and after
-------------------------

Run a3's tree was the builder's default with the gates on a tree of their own: five delay buffers ahead of the register tree's root balanced the ungated registers against the gated ones. Its clk_core registers arrived at 397.8 to 535.2 ps at SS with placement parasitics, and with global-route parasitics the south-west registers were about 100 ps late at FF (runs/a2.rst).

The new tree (flow/cts_pre.tcl, flow/cts_post.tcl, flow/clock_balance.tcl) has one gate-level cell above every register and one tree above the gate-level cells. The trials, at SS with placement parasitics, all registers of clk_core:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - min (ps)
     - 1st percentile
     - median
     - 99th percentile
     - max
   * - t1
     - one tree (-no_insertion_delay), gates as sinks, no groups
     - 260.2
     - 286.2
     - 420.7
     - 517.3
     - 530.5
   * - t3
     - ungated registers in 128 groups behind a buffer, clusters of 20 within 20 um
     - 293.3
     - 340.1
     - 392.7
     - 443.2
     - 480.5
   * - t4
     - clusters of 32 within 30 um
     - 295.1
     - 344.5
     - 387.6
     - 439.1
     - 488.3
   * - t5
     - gates sized to ICGx4_ASAP7_75t_L, then balanced
     - 292.6
     - 342.6
     - 375.8
     - 415.5
     - 445.1
   * - t6
     - a root buffer at each clock pin (not kept)
     - 283.0
     - 326.6
     - 373.4
     - 413.8
     - 445.0
   * - t8
     - gates cloned by location (181 clones), before balance
     - 281.7
     - 341.2
     - 371.6
     - 405.2
     - 447.7

In t1 the gated registers were 100 to 200 ps later than the ungated ones, because every register behind a gate had the gate and its subtree above it and the ungated registers had neither. The groups of t3 give the ungated registers the same structure. The gate sizing took 20 ps out of every gated path. The root buffer of t6 saved 2 ps at the median and widened the spread, so it was dropped. -balance_levels changed nothing (t2, not listed, equal to t1).

The balance step moved 8 to 11 gates on placement parasitics in t3 to t5. In t8, moving early gates down as well, it made the 99th percentile worse (405.2 to 420.7 ps), because the estimate leaves out the load that each moved pin adds to its new net. It now moves only gates more than 20 ps off, one pin a net, and reads a global route (run b4, below).

Clock routing layers
--------------------

The plan holds clock nets to M5 to M7, above the macros' obstruction. Run b1 (the t4 tree) did so in its global route, which still had 1,497 GCells' worth of overflow at its 25th extra iteration (the global route's congestion report at that iteration), almost all horizontal: a clock net held to M5 to M7 has only M6 for its horizontal runs, which the array's crossing data also takes. Run b3 (the b2 tree) gave M6 more room (an adjustment of 0.1 in place of 0.25) and still had 763 at the 25th iteration. Both were stopped. Run b2 routed its clock nets on M4 to M7 without overflow in 11 min 45 s, so the flow now uses M4 to M7.

Global route of run b2
----------------------

Run b2 is the t5 tree with the flow's repair after the tree (setup only, -21.7 ps left at 1000 ps on five endpoints behind wr3_wready).

At global route, before repair: setup at 1000 ps had 1,147 failing endpoints, and repair took it to +0.2 ps. Hold had 7,776 failing endpoints, worst -133.7 ps (header.port_data[10]/D), total -120.7 ns. Hold repair ran for about 65 minutes at 8 threads and took the total to -55.6 ns, with the worst endpoint stuck at -107.5 ps (contexts.bound_memory.memory/wdata_in[7], an SRAM data input); it was stopped, since each pass of repair at global route reroutes its changed nets, and a tree with fewer late registers was ready.

Clock arrivals with global-route parasitics (a global route of run b2's tree database with the flow's settings and clocks defined, build/scratch), clk_core registers:

.. list-table::
   :header-rows: 1

   * - corner
     - min (ps)
     - 1st percentile
     - median
     - 99th percentile
     - max
   * - SS
     - 308.5
     - 366.2
     - 409.3
     - 469.2
     - 749.8
   * - FF
     - 186.4
     - 220.3
     - 256.7
     - 328.3
     - 357.8

The south-west is still late. At FF the 40 um bins at the die's south-west corner (0,0, 40,0 and 0,40, where the header and completion port registers stand) have medians of 310.0 to 319.8 ps against 256.7 ps for the die, 53 to 63 ps late, beyond the 52 ps that port registers may stand from their mean. The east half of the die lies within 20 ps of the median. The full table is in runs/excerpts/b2_grt_clock.txt.

An earlier evaluation routed the tree before the clocks were defined, so its clock nets were routed as signals on M2 to M7. It read the south-west about 100 ps late and one key-queue leaf at 642.6 ps. Those figures are not used.

Run b4
------

Run b4 is the current flow (gates cloned by location, the balance read on a global route of the tree, early gates moved down). Its clock tree step moved 40 gate pins, and the estimated lateness of the gates' registers against their clock's median went from -100 to +115 ps before the balance to -77 to +102 ps after it (the step's own FLW-0953 lines). Setup after the tree's repair was +0.7 ps at 1000 ps. Its global route was cut off when the machine was replaced, and its databases were lost with it, so none of its global-route figures exist. Run c1 repeats the flow from a new synthesis of the same RTL (runs/c1.rst).
