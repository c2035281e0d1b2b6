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

A0 passes (make a0-eco, 12 threads; six passes, the clock steps in the first four)
---------------------------------------------------------------------------------

The first pass reads the flow's database and its extracted parasitics. Timing there at the flow's 1000 ps: setup -42.9 ps at SS (total -636.0 ps), hold -10.5 ps at FF (total -604.7 ps), +2.3 ps at SS.

Pass 1 (1 h 30 min 28 s to its route's stop, 33.8 GB; then the route again from a fresh session, 52 min 24 s, 25.6 GB):

- Clock steps: 10 subtree-delay buffers in three rounds (clk_core's port registers more than 45.0 ps before the mean went 132, 24, 1; clk_fabric's 3 stayed, tx.east_valid, tx.west_valid and tx.fabric_reset's second stage, with no leaf near the mean), 1 port-register clock pin moved to another leaf, 3 slew buffers for 12 clock pins over the aim, and 2 taps for the 3 early clk_fabric registers, after which the estimate put every port register of the three clocks within its window. The 22 SRAM clock buffers were moved by up to 4.75 um along their rows onto VDD straps.
- Repair: no net over the slew aim at the start; setup repair on 570 endpoints, hold repair on 13,433 endpoints under its 15 ps margin inserted 310 hold buffers and resized 25 instances, which took the worst endpoint against the margin from -29.4 to -13.7 ps (the stock repair's warning RSZ-0064), then the pass's own step put 6 delay cells on single hold pins. After it, on placement estimates for the new nets: setup -19.1 ps at SS (total -241.5 ps), hold +7.9 ps at FF and +0.7 ps at SS.
- Route: 12,316 cells placed and 24,673 nets to route again. The detailed route stopped in its second iteration with DRT-1231 at the SE pin of unpacker.window[0].block_register.slice[7].value[0]. The recipe then routed the pass again from its global-route database in a fresh session with that one net's wires destroyed: 13,755 violations after the first iteration, 498, 315, 22, then 2 to 14 for about 50 iterations, and 0 at the 56th. The four end-of-line keep-outs that the flow's route had left at fetch.route_memory are gone.

Pass 2 (1 h 14 min 42 s, 33.2 GB), on pass 1's routed database and extracted parasitics:

- Timing at its start: setup -30.5 ps at SS (total -1,305.8 ps); hold -20.7 ps at FF (total -29.2 ps, the worst at channels[3].channel.track.memory's ren_in) and -5.9 ps at SS. Pass 1's own estimate had read -19.1 ps of setup and +7.9 ps of hold at FF.
- Clock steps: on extracted parasitics clk_fabric's register mean was 268.9 ps at SS, where pass 1's estimate had put it at 259.5 ps, and 108 of its 1,159 port registers (tx.tx_out_data, behind the clock-gate clones tx.east_gate.gate_clone_2 and _3) stood more than 42.9 ps before it. The subtree delay added no buffer (FLW-1017); 25 clock taps took all but 3 of them into the window (estimate). clk_core had one register beyond its 45.0 ps, moved to another leaf.
- Repair: 8 slew misses (6 resized, 2 buffers); setup repair on 396 endpoints (41 instances resized, 33 of them to a faster threshold voltage); 23 hold buffers for 104 endpoints. After it, on estimates for the new nets: setup -19.7 ps at SS (total -27.5 ps), hold +10.0 ps at FF and +14.5 ps at SS.
- Route: 144 cells placed, 283 nets routed again in the pass's own session: 1,921, 63, 17, then 0 violations.

Pass 3 (1 h 12 min 53 s, 32.6 GB), on pass 2's routed database and extracted parasitics:

- Timing at its start: setup -21.4 ps at SS (total -258.7 ps); hold +5.1 ps at FF and +15.5 ps at SS.
- Clock steps: no clk_core or clk_csr port register beyond its window. clk_fabric's subtree-delay step counted 5 registers more than 42.9 ps before the mean (tx.tx_out_data, on clknet_2_1__leaf_tx.east_clk_clone_7, about 228 ps) and added no buffer; the port-register step then moved their clock pins onto three of pass 2's taps (about 248 ps), after which none was beyond the window, and no tap was added.
- Repair: setup repair on 96 endpoints resized 5 instances (4 to a faster threshold voltage); 1 hold buffer for 5 endpoints. After it, on estimates for the new nets: setup +10.4 ps at SS, hold +10.1 ps at FF and +15.5 ps at SS, at the flow's 1000 ps.
- Route: 2 cells placed and 10 nets routed again: 63, then 0 violations.

State at the end of the working session: passes 1 to 3 finished, each with pass.done in its folder (build/flow/results/asap7/lugger_ise/c1_eco/pass1 to pass3), and the fourth pass had started on pass 3's database. The stop ends it. make signoff started again in the same clone goes on from the fourth pass, since the flow database, the ECO scripts and the pass settings are unchanged (inputs.md5). Passes 4 to 6, the A0 sign-off, the own checks, the B0 round and the B0 sign-off have not run, so the timing above is the passes' own, not sign-off's.

Run e2's build folder was lost with the machine before the next working session, so its fourth pass never ran; run e3 (runs/e3.rst) made the layout again from synthesis, and its figures repeat run e2's.
