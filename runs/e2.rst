Run e2: the mended RTL from the clock-tree step, with the global route's new upper-layer adjustment
===================================================================================================

Run e2 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 650ca2d, whose build folder holds run e1's stages up to detailed placement (flow variant ``c1``; runs/e1.rst). The clone's files were given a date older than those stages, so the flow kept synthesis, floorplan and placement and made everything from the clock-tree step on. Its A0 passes are ``c1_eco`` and its B0 round ``b0``.

What was kept, and why
----------------------

Between 455c0d4 (run e1) and 650ca2d the inputs of synthesis, floorplan and placement changed in one file only, constraints/lugger_ise_common.sdc, whose register-port crossing exceptions now start at clk_core's registers rather than at the clock (e7c9e2d). Its only effect is on paths that start at scan_en. In the flow's func SDC scan_en is free, but the flow's own branch already false-paths its setup and its hold into clk_fabric and clk_csr, and every other start point of those exceptions is a clk_core register (csr.core_ack and csr.core_read_data, from a path search on e1's clock-tree database). The flow's timing is therefore the same under both texts, and the stages before the clock tree, which time setup and design rules only, were kept. The clock-tree step reads the global-route settings of flow/grt_pre.tcl for its balance and scan reorder, which changed in 650ca2d, so it and every later stage were made again.

Progress
--------

.. list-table::
   :header-rows: 1

   * - stage
     - run e1 (11 threads)
     - run e2 (12 threads)
   * - clock tree (with the balance, scan reorder and SRAM clock buffers)
     - 51 min 23 s (shared with a continuous-integration run)
     - 24 min 28 s
   * - global route with hold and timing repair
     - not finished after 135 min
     - 43 min 13 s (run d2: 83 min 56 s)
   * - detailed route
     - not reached
     - 1 h 40 min 39 s, 4 violations left (run d2: 47 min 39 s, none)

Clock tree: the balance moved 86 gate clock pins (FLW-0954; run e1: 82), from registers' median arrivals of -96.4 to 46.2 ps against their clock's median to -60.7 to 43.1 ps (run e1: -113.8 to 51.6, then -76.2 to 43.7), estimated on the step's own global route.

Global-route stage (flow/grt_hold.tcl, then the flow's own route and repair):

- On the hold step's route (10 congestion iterations), before repair: hold -82.8 ps (total -75.5 ns; run e1: -118.5 ps and -100.5 ns). The worst path is the input wr1_bresp[1] at SS against its port budget, not a clock branch.
- The hold step's repair inserted 6,754 hold buffers and stopped at its 5 ps margin (run e1: 530, stopped at -19.6 ps; run d2: 2,587). Before it, design-rule repair inserted 14 buffers on 11 slew misses, and setup repair took 68 endpoints to +0.4 ps (18 buffers, 14 instances resized).
- The stage's own route: 4 min 3 s, no overflow, 1,715,473 um of wire (run e1: 18 min 41 s, 1,827,690 um). Its final congestion: M2 45.5%, M3 42.8%, M4 46.2%, M5 26.2%, M6 27.4%, M7 7.0%.
- The stock repair on that route: setup from -10.3 ps to +0.03 ps at the flow's 1000 ps (18 instances resized, 12 buffers), then 376 hold endpoints, closed at the 5 ps margin with 378 hold buffers. 7,132 hold buffers in the stage in all.

Detailed route (12 threads, shared for about 45 minutes with a continuous-integration run): the violations went 37,011, 5,170, 2,871, 176, 103, 99, 95, 95, 62, 62, 62, 42, 42, 40, 40, 40 in the first 16 iterations (34 M5 metal-spacing faults, one M5 short and five end-of-line keep-outs among the 40), then 34, 80, 48, 46, 16, 16, 2 and between 2 and 6 to the end. The router's reports every fifth iteration show the M5 faults gone by the 25th; from then on every violation was an end-of-line keep-out on M4 at one pin edge. The router completed at its 60th iteration with 4 violations, in 1 h 28 min of routing and 1 h 40 min 39 s for the stage (26.5 GB at its peak), and 1,468,599 um of wire. Run d2's route ended with none.

The 4 are end-of-line keep-outs (Lef58EolKeepOut) on M4 at x = 146.04 um, the left pin edge of fetch.route_memory, between y = 134.09 and 135.31 um: its read_data[22], [23], [34] and [35] against the nets lanes[2].element_lane.scaled_index[25] and _047622_, which pass along the pins. From the 25th iteration to the end the router moved 2 to 6 such faults along that edge, between y = 133.90 and 135.89 um, among read_data[20] to [41], and did not clear them. The flow's fill, merge and final report followed (45 s, 47 s, 33 s and 12 min 5 s); the final report's drop analysis gave a worst VDD drop of 13.4 mV and a VSS rise of 8.1 mV. The working session stopped as the first A0 pass began, which ends the run; make signoff started again in the same clone went on from the first A0 pass, on the same flow database.
