Run e3: the mended RTL from synthesis, with the A0 passes' refresh and stop rules
==================================================================================

Run e3 makes the layout of the mended RTL again from synthesis, in a fresh clone with a build folder of its own, since run e2's build folder was no longer on the machine. The flow is ``make layout NUM_CORES=12`` at commit 068822e, whose flow inputs equal those of 650ca2d (run e2); the clone then took commit b9f714c, which changes the A0 pass scripts and the Makefile's a0-eco recipe and nothing that the flow reads, and ``make signoff NUM_CORES=12`` went on from the flow's database. The flow variant is ``c1``, its A0 passes are ``c1_eco`` and its B0 round ``b0``.

What b9f714c changes in the A0 passes
-------------------------------------

- The clock steps refreshed the parasitics (placement estimates for every net, then the flow's SPEF read once a corner) before each of their measurements, up to eight times a pass, most of them with nothing changed since the last refresh. A refresh now runs only after a clock step has added a buffer or moved a clock pin since the last one. Two refreshes with no edit between them read the same estimates and the same SPEF, so the pass's figures are unchanged; only its time falls.
- A finishing pass (the second and later) first checks its input, the previous pass's routed database on its extracted parasitics. Where setup at SS and hold at SS and FF are at or above 0 ps under the SDC's uncertainties at the flow's 1000 ps, no pin is over its slew or capacitance limit, and the clock steps found nothing to change (no subtree delay, clock pin move, tap or SRAM clock buffer move), the pass writes met.txt and stops, and make a0-eco takes its input as A0 (copied into ``c1_eco``) without the remaining passes. The repair margins of a pass (10 ps of hold, 10 ps of setup) cover the gap between the placement estimates on which it repairs its own new nets and the extraction after its route; a pass that would change nothing has no such gap. Run e2's fourth pass started from setup +10.3 ps at SS and hold +5.1 ps at FF and +15.5 ps at SS on its input's extracted parasitics.
- The check counts slew and capacitance violations with OpenSTA's counters. Its fanout counter (sta::max_fanout_violation_count) crashed in CheckFanouts on the placed database, so fanout is not in the rule; the flow's and sign-off's fanout checks are unchanged.
- Both branches of the check were run on run e3's placed database with the libraries and SDC of a pass (not met at 1000 ps; met with a longer period and hold paths cut, which only that test did), and the make loop on stand-in rounds (a stop at the second and at the third pass, and a resumed call).

Flow stages (12 threads, alone on the machine)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run e2 (12 threads)
     - run e3 (12 threads)
   * - synthesis
     - (run e1: 5 min 22 s, 101,319 cells)
     - 2 min 2 s, 101,319 cells (29,430.6 um2 with the macros)
   * - floorplan (with macros, taps and the power grid)
     - (run e1's)
     - 1 min 5 s
   * - placement (global placement, resizing, detailed placement)
     - (run e1: 12 min 12 s and 7 min 38 s)
     - 4 min 18 s, 56 s and 3 min 26 s
   * - clock tree (with the balance, scan reorder and SRAM clock buffers)
     - 24 min 28 s
     - 11 min 4 s
   * - global route with hold and timing repair
     - 43 min 13 s
     - 18 min 40 s
   * - detailed route
     - 1 h 40 min 39 s (shared for about 45 minutes with a continuous-integration run)
     - 40 min 21 s, 26.2 GB
   * - fill, merge and final report
     - 45 s, 47 s, 33 s and 12 min 5 s
     - 19 s, 14 s, 17 s and 7 min 24 s
   * - the flow in all
     - 
     - 1 h 30 min 41 s (the flow's own total, 5,441 s)

Every figure that both runs printed is the same: 101,319 cells after synthesis as in run e1; the clock tree's balance moved 86 gate clock pins (FLW-0954, from -96.4 to 46.2 ps against the clock's median to -60.7 to 43.1 ps, estimated); the global-route stage's hold step started from -82.8 ps and inserted 6,754 hold buffers, the stock repair 378 more (7,132 in all), with 1,715,473 um of global routes and no overflow; the detailed route's violations went 37,011, 5,170, 2,871 and down to 40 at the 16th iteration, and it completed its 60th iteration with the same 4 end-of-line keep-outs on M4 at fetch.route_memory's left pin edge and 1,468,599 um of wire. The final report read a worst VDD drop of 13.4 mV and a VSS rise of 8.1 mV. At a fixed thread count the flow repeats exactly, and run e3's shorter stage times come from having the machine to itself.

The first A0 pass read the flow's database and SPEF: setup -42.9 ps at SS (total -636.0 ps), hold -10.5 ps at FF (total -604.7 ps) and +2.3 ps at SS at the flow's 1000 ps, as in run e2.

A0 passes (make a0-eco, 12 threads, alone on the machine)
---------------------------------------------------------

Pass 1 (40 min 20 s to its route's stop, 32.4 GB; then the route again from a fresh session, 22 min 21 s, 25.3 GB; run e2: 1 h 30 min 28 s and 52 min 24 s): every step printed what run e2's first pass printed (runs/e2.rst): 10 subtree-delay buffers in three rounds, 1 clock pin moved, 3 slew buffers, 2 taps, the 22 SRAM clock buffers onto VDD straps; 310 hold buffers and 6 delay cells, after which its estimate read setup -19.1 ps at SS and hold +7.9 ps at FF and +0.7 ps at SS; 12,316 cells placed and 24,673 nets to route again. Three of the clock steps' refreshes were left out as unchanged. The in-session detailed route stopped 17 minutes in, in its second iteration, with DRT-1231 at unpacker.window[0].block_register.slice[7].value[0]'s SE pin, as in run e2; the route again destroyed that net's wires and ended with 0 violations at its 56th iteration, with the same counts per iteration as run e2's.

Pass 2 (39 min 3 s, 32.3 GB; run e2: 1 h 14 min 42 s), on pass 1's routed database and extracted parasitics: its input was not met (setup -30.5 ps at SS, hold -5.9 ps at SS and -20.7 ps at FF, 2 design-rule violations, 26 clock-step edits), and every step printed run e2's second pass's figures: 108 early clk_fabric port registers before the taps and 25 taps, 1 clock pin moved, 41 instances resized for setup, 23 hold buffers for 104 endpoints; its estimate after repair, setup -19.7 ps at SS and hold +10.0 ps at FF; 144 cells placed, 283 nets routed again, 1,921, 63, 17 and 0 violations. Three refreshes were left out. Extracted after its route: setup -21.4 ps at SS (total -258.7 ps), hold +5.1 ps at FF and +14.5 ps at SS.

Pass 3 (28 min 50 s, 31.2 GB; run e2: 1 h 12 min 53 s), on pass 2's routed database and extracted parasitics: input not met (setup -21.4 ps at SS, hold +15.5 ps at SS and +5.1 ps at FF, no design-rule violation, 5 clock-step edits). As in run e2: no subtree delay and no tap; 5 clk_fabric port-register clock pins moved onto pass 2's taps; 5 instances resized for setup and 1 hold buffer; its estimate after repair, setup +10.4 ps at SS and hold +10.1 ps at FF and +15.5 ps at SS; 2 cells placed and 10 nets routed again, 63 then 0 violations. Extracted after its route: setup +10.3 ps at SS (total 0), hold +5.1 ps at FF and +15.5 ps at SS, at the flow's 1000 ps.

Pass 4 (4 min 28 s, 5.3 GB), on pass 3's routed database and extracted parasitics: the clock steps found no port register of any clock beyond its window (clk_core within 45.0 ps of its mean of 396.5 ps at SS, clk_fabric within 42.9 ps of 271.1 ps, clk_csr within 450 ps) and no clock pin over the slew aim, and added nothing; with setup +10.3 ps at SS, hold +15.5 ps at SS and +5.1 ps at FF and no design-rule violation, the pass wrote ``eco: input met, pass not run`` and make a0-eco took pass 3's database as A0 (``c1_eco``). Passes 5 and 6 were not run. The four passes took 2 h 15 min with their routes, against run e2's 4 h 50 min for its first three.

Hold buffers in A0: 7,132 in the flow, then 310 (with 6 delay cells), 23 and 1 in the passes: 7,466 hold buffers and 6 delay cells, against the plan's aim of about 5,000.

A0 sign-off
-----------

make signoff then ran ``signoff run signoff/lugger_ise.toml -D variant=c1_eco -j 12 --out build/signoff/lugger_ise --record`` with the sign-off configuration of b9f714c. Its crossings check failed (10 of 11 items): 8 crossings with no entry in shift mode, rst_core_n, rst_fabric_n and rst_csr_n into their reset synchronizers (core_reset, tx.fabric_reset, csr.csr_reset and csr.handshake_reset). The reset entries named the func mode only, under a comment that the shift mode is not searched for crossings; that stopped being true when the shift constraints left scan_en free (e7c9e2d), since sign-off then searches the shift mode too. Commit 8a44e54 lists the three resets for the shift mode as well, in both sign-off configurations, and ``signoff run signoff/lugger_ise.toml -D variant=c1_eco --only crossings -j 1`` in the clone with that configuration passed 14 of 14 items (3 min 45 s).

The run ended ``SIGNOFF FAIL lugger_ise (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record`` after 1 h 27 min 34 s: lock, size, placement, bench, structure, design, coverage, grid, equiv, mutants, lvs, gatesim, macros, parasitics, electrical, corners, slack (42 of 42), power, rtl, drc, ir, routing and the rest passed. The own checks on c1_eco followed (make own-checks): floorplan check 0 failures (48.03% at the start, 54.2% placed); SLVT share 3.2% of 131,515 cells (limit 28%); scan shift passed (64 chains, 24,694 scan flops, 459 shift cycles); the reset four-state check passed (19 control outputs); the clock-insertion check (30 ps window, its row in signoff/pending) failed with 571 pins outside the window at SS and 71 at FF (run d2_eco6: 590 and 561), clk_core's port registers from 334.5 to 404.7 ps about their mean of 369.6 ps at SS. In its func timing tables (build/signoff/lugger_ise/timing/func, sta.tsv) at 1041.6 ps: setup +30.3 ps at SS, at wr2_wready into channels[2].channel.w_skid_register.slice[4]'s clock gate; hold +15.5 ps at SS, +13.7 ps at TT and +5.1 ps at FF.

Shift mode (timing/shift/SS and FF): the setup and hold tables hold 25,177 endpoints from scan_en at each corner. Among them are the 73 clk_csr flip-flops of the register port (csr.request, request_write, request_address, request_data, ack and csr_rdata); the worst of those at SS is +3.883 ns of setup at csr.csr_rdata[0] and +0.603 ns of hold at csr.request_write, at FF +4.182 ns and +0.379 ns. No clock gate on clk_csr is among scan_en's endpoints; scan_en's worst setup endpoint is a clk_core clock gate (lanes[1].element_lane.write_register.slice[5], +3.337 ns at SS) and its worst hold one keys.g_queue[1].entry_gate.gate_clone_1 (+0.125 ns at SS, +0.058 ns at FF). The reports' worst five paths a group show scan_en into csr.csr_rdata and csr.request_* among clk_csr's setup paths at SS and FF; its hold paths are not among any group's worst five.

The whole A0 sign-off with the crossings listed (``signoff run signoff/lugger_ise.toml -D variant=c1_eco -j 8 --out build/signoff/lugger_ise_a0 --record``, in the clone with 8a44e54's sign-off configuration) was started beside it and had not finished when this was written.

B0 round
--------

``ECO_ROUTE_GB=18 make eco ECO_FROM=c1_eco`` (6 threads, beside the A0 sign-off; 42 min 19 s, 28.8 GB): setup +10.3 ps at SS at 1000 ps and hold +5.1 ps at FF before and after; its hold repair found 4 endpoints under its margin and placed no cell; 0 nets routed again, 0 routing violations; ``make eco-touched``: 0 of 131,537 A0 instances touched (limit 4%). make signoff kept this round (round.md5, "eco: keeping") and started the B0 sign-off (signoff run signoff/lugger_ise_b0.toml -D a0=c1_eco -D variant=b0 -D round=round1 -j 12 --record), which had not finished when this was written.

State at the end of the working session
---------------------------------------

The clone's build folder (not committed) holds the flow's stages, the A0 passes with pass.done (pass 4 with met.txt), A0 in ``c1_eco``, and the B0 round with round.md5. make signoff started again in that clone keeps all of them and runs the A0 sign-off, the own checks and the B0 sign-off. The whole A0 sign-off with the shift-mode crossings listed and the B0 sign-off (started by make signoff after the own checks, with 8a44e54's sign-off configuration) had not finished, so neither A0 nor B0 of the mended RTL has a SIGNOFF PASS here.
