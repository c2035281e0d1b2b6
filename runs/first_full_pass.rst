First full pass (runs a0 and a1)
================================

Run a0 took the RTL of commit 14a636c through synthesis, floorplan, placement with scan stitched, the clock tree and global routing, with the flow settings of commit df61064 at 12 threads. It stopped in global routing, which did not converge, so no detailed route, GDS or sign-off run was made. This record holds what the stages showed and the fixes that follow.

Floorplan
---------

The array channels were widened from 15 um to 24 um, with a 9.6 um street between the two rows of the prefetch array. A diagnostic global route (five iterations) of the earlier placement with 15 um channels overflowed on 4,205 edges, 2,102 of them on M6, all at the mouths of the prefetch array channels and the key cache channel. Each fakeram7_64x256 has its 256 data inputs and 256 data outputs on one edge, four macros face each channel, and only M6 crosses a macro horizontally, because the macros block M1 to M4. The same diagnostic route of a placement with 24 um channels overflowed on 388 edges (196 on M6). The die is 328.86 x 206.55 um (from the synthesized area at 48%).

Clock tree
----------

The tree was built with BUFx12f on an M5 wire estimate, the SRAM clock pins off the tree and hung on the nearest register leaf afterwards, and the SDC read again for the port budgets. The first attempt stopped in repair_timing:

::

    [INFO FLW-0951] Scan reorder: 25210 flops in 65 chains by clock arrival.
    [ERROR EST-0104] inconsistent parasitics state

The scan reorder edits nets in the database after the parasitics were estimated. They are now estimated again after the reorder. In the second attempt, setup repair at 1000 ps left 11 endpoints (WNS -66.0 ps, at the enable of the clock gate channels[3].channel.w_output_register.slice[4]). Hold repair at a 5 ps margin found 8,191 endpoints, the worst at -121.7 ps, and had inserted 10,836 buffers when it was stopped with -59,750 ps of hold TNS left and about 40 ps of TNS repaired a second. The pass was therefore run again with setup repair only (CTS_REPAIR_HOLD = 0) and no repair at global route (SKIP_INCREMENTAL_REPAIR = 1). This is a choice for this pass, not for sign-off.

The hold misses at the fast corner on the clock tree database (runs/excerpts/a0_cts_worst_hold.txt) fall on 2,305 scan inputs, 2,408 data inputs and about 1,500 SRAM input pins. The worst path runs from a flop behind the clock gate header.g_queue[0].entry_gate, clocked at 233 ps, to a free-running flop clocked at 367 ps. The tree builder treats the clock gates as sinks of one tree (clk_core, gates at about 190 ps) and the ungated registers as another (clk_core_regs), which it delays by a chain of six buffers, so every register behind a gate is clocked about 130 ps before the free-running registers.

The clock insertion check (scripts/clock_insertion.tcl, slow corner, placement parasitics, limit 30 ps) fails on the same database with 876 misses:

::

    clk_core   slow   registers       23434  min  372.8  mean  434.2  max  510.0 ps
    clk_core   slow   port registers   3412  min  385.0  mean  435.9  max  506.2 ps
    clk_core   slow   macro prefetch.g_bank[0].high.memory/clk                  502.5 ps,  +68.3 from the mean
    clk_fabric slow   registers        1733  min  224.2  mean  232.8  max  248.5 ps
    clk_csr    slow   registers          77  min   67.9  mean   68.7  max   69.5 ps
    clock insertion: 876 failures

Of these, 860 are clk_core port registers and 16 are SRAM clock pins more than 30 ps from the register mean.

Global routing
--------------

Global routing ran 30 iterations, took the non-default rule off a clock net (GRT-0273), ran another 30, and was stopped in a third round after about two hours. Overflow stayed between 91 and 108 over about 70 to 95 GCells once each round had settled (runs/excerpts/a0_grt_congestion.txt). The congested GCells lie between x = 29 and 182 um and y = 75 and 134 um, across the prefetch array and its channels, and their nets are the prefetch fill data (prefetch.fill_data) and bank read data, with their repair buffers.

Gate-level checks
-----------------

On the clock tree database, the scan shift simulation passed on 65 chains and 25,210 scan flops in 461 shift cycles (140 s), and the four-state reset simulation passed on its 19 control outputs.

Fixes that follow
-----------------

- Clock tree: balance the gated branches with the free-running registers, either by giving the clock gates the insertion delay of their subtrees or by building the gates and registers as one tree, then turn hold repair back on. The clock insertion check is the measure.
- Routing: the fill data is broadcast to all eight banks of the prefetch array. A register stage for the fill data beside each pair of banks, or rotating the banks so that their pin edges face the core, would take the bus out of the channels. The first is an RTL change, so RTL freeze waits for it.
- Setup: the worst endpoint is a clock-gate enable, whose clock arrives early by the same gated-branch skew.

Not run: detailed routing, antennas, fill, GDS, extraction, the sign-off run in both modes, power and IR drop, DRC and LVS, and the views.

.. list-table::
   :header-rows: 1

   * - stage
     - before
     - after
   * - diagnostic global route, overflow edges
     - 4,205 (15 um channels)
     - 388 (24 um channels and street)
   * - clock tree, hold endpoints to repair
     - 26,324 (margin 15 ps, no reorder, earlier run)
     - 8,191 (margin 5 ps, chains reordered by clock leaf)
   * - global route after 25 iterations, overflow
     - not run to the end
     - 100 over 86 GCells, not converged


Run a1
======

Run a1 took the RTL and flow of commit 62ccaef (power sources of bc496e2) through synthesis, floorplan, placement with scan, the clock tree, global and detailed routing at 8 threads. It answers the global-route stall of run a0 with an RTL and floorplan change.

Prefetch array by half
----------------------

The congestion report of run a0 (runs/excerpts/a0_grt_congestion.txt) names prefetch.fill_data and the bank read data in every overflowing GCell across the array. Each channel faced both macros of two banks, so each channel took all 512 fill bits and gave 512 read bits, and the west channel's traffic crossed the east half of the array on M6, the only horizontal layer over the macros. The array now puts the low macro of every bank on the west channel and the high macro on the east channel (flow/macros.tcl), and index_buf registers the read data once for each half, from all four banks (rtl/index_buf.sv, commit 62ccaef). Each channel now carries 256 fill and 256 read bits. The read data, its valid and its poison reach the ring on the same cycle as before, and the bench figures are unchanged (64.0, 50.46 and 64 bytes a cycle, 6 cycles, make function at 62ccaef).

The change removed 512 channel flops, so the three domains need 64 chains of at most 400 flops (58 core, 5 fabric, 1 register port), and SCAN_CHAINS is 64. The six register files are now told apart by their instance names: the nearest-port search through the logic gave channel 3's tracking file to wr2_* in the first synthesis of this RTL, and macro placement stopped (FLW-0913).

::

    run a1 die 327.240 x 205.470 um, start 47.96%, placed 49.2% (make check-floorplan: 0 failures)
    scan: 64 chains, flops by domain {'clk_core': 22892, 'clk_fabric': 1731, 'clk_csr': 73}
    slvt_share: 2.3% of 105733 cells are SLVT (L=39649 R=63636 SL=2448), limit 28%

The diagnostic global route of the placed database (make placed-congestion, five iterations) left 1 overflow on M5, where the same route of run a0's placement left 388 edges. The flow's global route converged with no overflow in 12 minutes (1,718,634 um, 31.3% of the resources used, M2 41.6%, M6 27.0%); in run a0 it had not converged after two hours.

Clock tree
----------

The tree was built as in run a0 (BUFx12f, M5 wire estimate, SRAM clock pins hung on the nearest register leaf, SDC read again, chains reordered by clock leaf). Setup repair at 1000 ps took the worst slack from -193.5 ps over 1,359 endpoints to +0.3 ps with none left (35 buffers inserted, 163 cells resized). Hold was not repaired.

The gated and free-running registers are now balanced on average (slow corner, placement parasitics: gated mean 465.3 ps, free mean 466.8 ps), but the registers under and beside the prefetch array are clocked late (runs/excerpts/a1_cts_worst_hold.txt): at the fast corner the bins west of x = 80 um and below y = 120 um have medians of 314 to 373 ps against 256 to 296 ps elsewhere. The level-5 buffer of that region stands in the street between the array's rows, about 115 um from its 19 leaf buffers in the band below the array, and the M5 wire of that net adds about 130 ps before the leaves at the fast corner. Two trial trees on a copy of the placement did not narrow the spread: smaller clusters (16 sinks, 25 um) with buffers every 60 um left the free registers between 236 and 377 ps, and repair_clock_nets at 40 um on the built tree (284 buffers in 159 nets) moved every arrival later by about 30 ps and left the same spread. A tree built without obstruction awareness was stopped in its setup repair at -98.8 ps. Moving each branch buffer whose farthest sink lay over 50 um away to the median of its sinks (47 buffers), then repair_clock_nets at 60 um (115 buffers), took the free registers to 229 to 342 ps but the gated ones to 261 to 380 ps, and the worst hold from -144.9 to -113.7 ps: the spread stays about 150 ps, so the region needs its own subtree rather than moved buffers. These trials were made in scratch sessions outside the flow and are not in the database that was routed.

Hold at the fast corner on the clock tree database: worst -144.9 ps, from the input port hdr_data[75] to a header port register clocked at 387.6 ps; violators by endpoint pin: D 3,126, SI 2,388, and about 2,000 SRAM input pins, which need 50 ps of hold each (fakeram Liberty).

The clock insertion check (scripts/clock_insertion.tcl, placement parasitics, 30 ps) on the same database:

::

    clk_core   fast   registers       22920  min  230.0  mean  262.6  max  358.3 ps
    clk_core   fast   port registers   3412  min  238.0  mean  272.7  max  358.2 ps
    clock insertion: 576 failures
    clk_core   slow   registers       22920  min  381.1  mean  431.9  max  516.6 ps
    clk_core   slow   port registers   3412  min  395.9  mean  447.2  max  516.6 ps
    clock insertion: 917 failures

Gate-level checks on the clock tree database: scan shift passes through 64 chains and 24,696 scan flops in 459 shift cycles (149 s), and the four-state reset check passes on its 19 control outputs (26 s).

Detailed routing
----------------

Detailed routing at 8 threads (up to 64 iterations) took 51 minutes for its first iteration and left 64,071 violations, most of them on M2 (15,819 end-of-line keep-out, 8,324 rechecks, 5,759 shorts). It peaked at 47.8 GB, which is the machine's memory, so a swap file was added beside the run. The next two iterations took about an hour each and ended at 12,298 and 10,198 violations:

::

    [INFO DRT-0199]   Number of violations = 10198.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    179      0    139      0     18      0      6      0
    EOL                  0    582      0    200      0    139      0     27      0      5      0      0
    Metal Spacing       94    219      0    749      0    155      0     65      0     84      0      4
    Recheck             11    525      0    392      0     46      0      0      0      0      0      0
    Short                0    493     12   1645      7    120      2     17      0      7      0      1
    eolKeepOut           0   2847      0    624      0    658      0    100      0     22      0      4

The third iteration (34 minutes) took the count to 569, the fourth (7 minutes) to 61, and two guide-tile iterations (5 and 3 minutes) to 35, after which the router went on with stubborn-tile iterations. The first three iterations were slow because the violations sat on the pin-access layers (M2 end-of-line keep-out, M3 shorts and spacing), while global routing had reported M2 at 41.6% and M3 at 39.5% of their capacity under the platform's flat 25% adjustment.

A global route of the same clock tree database with half of M2, 40% of M3 and 30% of M4 taken from the router (25% above) ended with no overflow in 9 minutes, with M2 demand down from 529,938 to 421,813, M3 from 696,889 to 619,995, and 5% more wire (1,808,683 um). It was run in a scratch session and is not in the flow; no detailed route has been made with it.

The route then went on through guide-tile and stubborn-tile iterations (about 20 seconds each at the end) to the last of its 64, and ended with 3 violations after 4 hours 22 minutes, at a peak of 48.9 GB. Fill, GDS merge and the final report took 7 minutes. The routed picture (runs/images/routed.png) shows the signal wiring on M5 (green), M6 (orange) and M7 (cyan): the fill and read data of the two array channels climb to M7 over the macros, and the pass-through bus fills M6 along the south band.

Sign-off run
------------

The whole sign-off run (``signoff run signoff/lugger_ise.toml -j 8 --out build/signoff/lugger_ise --record``, both modes, corners SS, TT and FF, 57 minutes) on the routed database, GDS and synthesized netlist of run a1 gave, in the tool's own lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  placement    4 of 4 items passed, 63 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  crossings    9 of 9 items passed, 203 s
    FAIL  equiv        5 of 6 items passed, 366 s
    PASS  lvs          7 of 7 items passed, 508 s
    PASS  parasitics   3 of 3 items passed, 612 s
    FAIL  electrical   1 of 13 items passed, 612 s
    FAIL  slack        35 of 42 items passed, 616 s
    PASS  corners      11 of 11 items passed, 616 s
    PASS  gatesim      22 of 22 items passed, 900 s
    PASS  macros       19 of 19 items passed, 936 s
    PASS  power        5 of 5 items passed, 954 s
    FAIL  rtl          3 of 6 items passed, 1173 s
    FAIL  ir           0 of 2 items passed, 1451 s
    PASS  mutants      2 of 2 items passed, 1563 s
    FAIL  drc          3 of 4 items passed, 1732 s
    FAIL  routing      5 of 6 items passed, 2390 s
    PASS  exceptions   3 of 3 items passed, 3431 s
    FAIL  clocks       17 of 22 items passed, 3432 s
    PASS  constrained  19 of 19 items passed, 3432 s
    PASS  sdc          22 of 22 items passed, 3435 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lugger_ise (not signed off): 20 passed; failed: equiv, rtl, routing, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Failures by class, with the diagnosis and the fix that follows:

- Timing, hold (slack, every mode and corner): 4,406 to 7,906 endpoints, worst -169.9 ps at SS, from hdr_data[74] into header.port_data[74]. Hold was not repaired in this pass, and the register clocks under the array arrive up to about 100 ps late (above). Fix: the region's own subtree, then hold repair in the flow at both corners.
- Timing, setup (slack): func at SS misses on 58 endpoints by -142.8 ps at worst (keys.queue_issue to keys.read_ways[0]); the launch flop's leaf buffer adds 128 ps after a long wire, so the launch clock is 135 ps later than the capture clock (runs/excerpts/a1_signoff_worst_paths.txt). TT and FF meet setup in both modes, and shift meets setup at every corner. Same fix as hold.
- Electrical: 476 pins over the 0.32 ns slew limit at SS (260 at TT, 320 at FF) in both modes, worst at tx.east_valid's scan input (0.63 ns) and at clkbuf_leaf_323's input (0.40 ns at FF, the long branch wire above); one net over its capacitance limit (_155036_/Y, 28.8 fF against 23.0). In this pass the flow repaired design rules at placement only (no repair after the tree, SKIP_INCREMENTAL_REPAIR = 1 at global route), and the scan links between stage columns of the pass-through are long. Fix: repair_design after the tree and after global routing, and scan links kept within one stage column.
- Equivalence (equiv): 2 of 24,708 registers' next states differ from the synthesized netlist, header.check[121] and header.check[29]; gate simulation (gatesim) passes the bench on the same netlist. The setup repair after the tree swapped pins on 2 instances (RSZ-0043), the only logic-changing move besides buffering and sizing in this run; that is the first suspect, not yet proved. Fix: find the two cells by an equivalence check of the clock tree netlist against the placed one, and repair without pin swaps if they are the cause.
- RTL correspondence (rtl): 452 of 25,259 registers, 3 outputs (rd_arlen[4], [5], [7]) and 58 macro inputs differ from the RTL, with 93 RTL registers and 73 netlist registers without a partner (synthesis merged or renamed them, for example rd_arlen[7] and the context memories' read and write registers). The unpartnered registers leave their fan-out unproved. Fix: keep those registers' names through synthesis, or name the merged ones, so that every register has a partner.
- IR drop: 16.8% on VDD and 24.3% on VSS against 3%, worst at the tracking and context register files (runs/excerpts/a1_ir_map.txt); standard-cell areas stay mostly under 30 mV (4%). The grid has no straps between the M1/M2 rails and M8, so the macros' supply pins and the rails under them are fed only through the stacks. Fix: macro grids over the register files and the arrays, and straps on M5 to M7.
- Clocks: clk_core port registers up to 106.7 ps from their mean at SS (332 of 3,462 over the 52.1 ps bar; 349 at FF), worst header.port_data[74]; clock pin slew up to 146.6 ps against 60 at TT on 198 pins (keys.g_queue[1].stored[7]). The same late region and long branch wires; same fix as hold.
- Routing: 3 M4 spacing violations beside prefetch and key-cache macro pins, left by detailed routing. Fix: reroute those nets in an ECO stage, or keep the key cache's read-data nets off the array's top edge.
- DRC: 798 M8.S.1 spacing edges (40 nm) on the power grid's narrow M8 straps between the stack pads. Fix: redraw the M8 straps and stack pads of flow/pdn.tcl to the M8 spacing.

Passed on the routed design: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, power, lvs, corners, parasitics, exceptions, constrained, sdc and goals (20 checks); frozen, antenna, rebuilt, levels, faults and record do not apply (record wrote 20 figures to runs/signoff.csv).

The project's own checks on the routed database: the clock insertion check fails with 844 misses at the slow corner and 661 at the fast (extracted SPEF of the flow), and ``make test-clock-insertion`` fails as it must; the scan shift passes through 64 chains and 24,696 flops in 459 cycles, and the four-state reset check passes on 19 outputs (6_final.odb). ``make views`` wrote the GDS, abstract LEF, slow and fast Liberty views (one session each), netlist, SPEF and SDC into build/views/a1.

Fixes that follow (run a1)
--------------------------

- Routing: try the tightened pin-access layers above, judged by the violations after the first detailed-route iterations, and fewer threads if memory binds.
- Clock tree: a subtree of its own, or placed branch buffers, for the registers under and beside the prefetch array, measured with scripts/clock_insertion.tcl and scripts/clock_arrival_map.tcl; then hold repair back on.
- The fixes listed under each failure class of the sign-off run above.
