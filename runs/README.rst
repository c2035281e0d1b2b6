Runs
====

Each row is one run of the flow on the full design. Setup slack is at the slow corner (SS, 0.63 V, 100 C) with the func SDC, 5% on-chip variation and 3% setup uncertainty. The column beside it gives where it was timed: the stage, the parasitics (placement estimates, global route, or extracted at sign-off) and the core period (the A0 period of 1041.6 ps, or the flow's 1000 ps). Area is standard-cell area without macros. The runs are kept in build/flow (not committed) under the variant named in the first column. Each run that decided something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - timed at
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial1
     - a242d2d
     - global placement, stopped in scan stitching
     - not timed
     - 
     - not timed
     - not run
     - GP 0.19
     - not run
     - 16,495 (synthesized, scan-counted)
     - first_placement.rst
   * - trial2
     - a530cfd
     - detailed placement
     - -1.2
     - global placement, placement parasitics, 1041.6 ps
     - -1.8
     - not run
     - GP 0.22
     - not run
     - 17,395 (placed)
     - first_placement.rst
   * - trial3
     - bdb1c41
     - detailed placement
     - -128.3
     - detailed placement, placement parasitics, 1041.6 ps
     - -4,132
     - not run
     - GP 0.099
     - not run
     - 17,378 (placed)
     - first_placement.rst
   * - ci (CI's own run)
     - 32b7517
     - detailed placement
     - -74.8
     - detailed placement, placement parasitics, 1041.6 ps
     - -2,293
     - not run
     - GP below 0.10 (the placer's stop)
     - not run
     - 17,377 (placed)
     - first_placement.rst
   * - ci (CI's own run)
     - 075adc4
     - detailed placement
     - -41.7
     - detailed placement, placement parasitics, 1041.6 ps
     - -3,427 (153 endpoints)
     - not run
     - GP below 0.10 (the placer's stop)
     - not run
     - 17,418 (placed)
     - first_placement.rst
   * - a0
     - 14a636c (RTL), df61064 (flow)
     - global route, stopped unconverged
     - -66.0 (11 endpoints)
     - clock tree, placement parasitics, 1000 ps
     - not measured
     - not repaired (8,191 endpoints at the tree)
     - 100 over 86 GCells after 25 iterations
     - not run
     - not measured
     - first_full_pass.rst
   * - a1
     - 62ccaef
     - GDS; whole sign-off run: SIGNOFF FAIL (8 checks)
     - -142.8 (58 endpoints); +0.3
     - sign-off, extracted, 1041.6 ps; clock tree, placement parasitics, 1000 ps
     - -0.84 ns (sign-off)
     - not repaired: -169.9 ps, 4,406 (SS) to 7,906 (FF) endpoints
     - none (global route)
     - 3 router violations (M4); 798 M8.S.1 in the GDS
     - 17,945 (routed, sign-off)
     - first_full_pass.rst
   * - a2
     - 83af870 (RTL), 241b3c5 (flow)
     - global route, repair stopped (timing far from met)
     - -105.1 (21 endpoints); -27.0
     - global route, global-route parasitics, 1000 ps; clock tree, placement parasitics, 1000 ps
     - -6.5 ns (global route)
     - 15,538 buffers at the tree, -116.0 ps left; -277.0 ps at global route
     - none (global route, 33 minutes)
     - not run
     - not measured
     - a2.rst
   * - a3
     - 83af870 (RTL), 9f53d96 (flow); placement of a2
     - global route (no overflow, 23 minutes); its repair was stopped unfinished
     - -41.8 (7 endpoints)
     - clock tree, placement parasitics, 1000 ps
     - -6.1 ns (clock tree)
     - 20,384 buffers at the tree, -36.6 ps left
     - not measured
     - not run
     - not measured
     - a2.rst
   * - b1, b3
     - 83af870 (RTL), 9334c11 with clock layers M5 to M7; placement of a3
     - global route, stopped (overflow 1,497 and 763 GCells at the 25th extra iteration)
     - not timed
     - 
     - not timed
     - not run
     - 1,497 (b1), 763 (b3)
     - not run
     - not measured
     - b2.rst
   * - b2
     - 83af870 (RTL), 9334c11 (flow); placement of a3
     - global route (no overflow, 11 min 45 s); hold repair stopped after about 65 minutes
     - +0.2
     - global route after repair, global-route parasitics, 1000 ps
     - 0 after repair (1,147 endpoints before)
     - 7,776 endpoints, worst -133.7 ps before repair; -107.5 ps, -55.6 ns when stopped
     - none
     - not run
     - not measured
     - b2.rst
   * - b4
     - 83af870 (RTL), e51708f (flow); placement of a3
     - clock tree; global route cut off with the machine
     - +0.7
     - clock tree, placement parasitics, 1000 ps
     - 0
     - not measured
     - not measured
     - not run
     - not measured
     - b2.rst
   * - c1
     - 83af870 (RTL), e51708f (flow)
     - global route (no overflow); repair stopped by GRT-0183 in its setup pass
     - +0.7; -215.6 (1,427 endpoints)
     - clock tree, placement parasitics, 1000 ps; global route before repair, global-route parasitics, 1000 ps
     - 0 at the tree
     - not measured
     - none (1,831,381 um)
     - not run
     - not measured
     - c1.rst
   * - c2
     - 83af870 (RTL), tree without non-default rules; placement of c1
     - global route; hold repair stopped (superseded by c3)
     - +0.8
     - global route after repair, global-route parasitics, 1000 ps
     - 0 after repair (1,360 endpoints before)
     - 7,377 endpoints, worst -248.8 ps before repair
     - none
     - not run
     - not measured
     - c1.rst
   * - c3
     - 83af870 (RTL), 51420e2 (flow); placement of c1
     - global route; hold repair not ended after 2 h 15 min
     - +0.1
     - global route after repair, global-route parasitics, 1000 ps
     - 0 after repair (2,266 endpoints, -151.6 ps before)
     - 7,279 endpoints, worst -141.4 ps, -106.9 ns before repair; -102.9 ps, -22.9 ns after 2 h 15 min
     - none (1,814,409 um)
     - not run
     - not measured
     - c1.rst
   * - c4
     - 83af870 (RTL), 8cd23ca (flow, without hold cells); placement of c3
     - global route stopped by its overflow (GRT-0116)
     - +1.2
     - clock tree, placement parasitics, 1000 ps
     - 0 at the tree
     - 6,836 endpoints, -97.0 ps, -90.5 ns before repair on a frozen global route; 13,336 buffers, +5.0 ps after
     - 1,350 (1,336 at the west pins)
     - not run
     - not measured
     - c4.rst
   * - c5
     - 83af870 (RTL), 8cd23ca (flow); tree of c4
     - global route (no overflow, 1,832,429 um) and its repair; the last incremental route had not ended after about 105 minutes and was stopped
     - -149.2 (660 endpoints); +0.4
     - global route before and after repair, global-route parasitics, 1000 ps
     - 0 after repair
     - 6,798 hold cells on the frozen route; 1,214 endpoints, -78.5 ps, -14.0 ns on the stage's route, met (+5.0 ps) with 872 buffers
     - none
     - not run
     - not measured
     - c4.rst
   * - c6
     - 83af870 (RTL), 72917e8 (flow); tree of c4
     - GDS not merged; whole sign-off run: SIGNOFF FAIL (gatesim, ir, lvs failed; 7 open)
     - -141.8 (374 endpoints); +0.2
     - global route before and after repair, global-route parasitics, 1000 ps
     - 0 after repair
     - 1,001 endpoints, -116.4 ps, -9.5 ns on the stage's route before its repair; -61.2 ps, -0.44 ns after; 8,371 hold buffers
     - none (1,824,404 um)
     - see c4.rst
     - not measured
     - c4.rst
   * - d1
     - 83af870 (RTL), 2c0aadd (flow to placement), a10c193 (clock tree to GDS); every stage at 12 threads
     - GDS (detailed route 50 min 33 s, 26.7 GB, 3 violations)
     - -121.1 (264 endpoints); +0.046
     - global route before and after the stage's repair, global-route parasitics, 1000 ps
     - 0 after repair
     - 1,649 endpoints, -65.1 ps, -20.3 ns on the stage's route before its repair; -21.4 ps, -0.12 ns after; 10,661 hold buffers
     - none (1,835,066 um)
     - 3 (M4 spacing at abutting macros)
     - not measured
     - d1.rst
   * - d1_eco_r1
     - e065cd9 (first A0 finishing round on run d1's routed database, 12 threads; ran as d1_eco and kept under this name)
     - GDS; whole sign-off run: SIGNOFF FAIL (equiv and rtl stale rows only, lvs failed; routing, drc, slack, clocks, electrical open)
     - -54.1 before the round; -27.0 after its repair, before routing
     - routed database, flow SPEF, 1000 ps
     - -637.5 before; -107.3 after
     - SS -3.8 ps and FF -20.6 ps before; +14.9 and +9.0 after the repair, before routing
     - 
     - 13,697 corner-spacing markers at sign-off (patches dropped by extraction)
     - not measured
     - d1.rst
   * - d1_eco
     - 6aee2a9 (second A0 finishing round on run d1's routed database: clock taps, hold to 15 ps; 12 threads, 49 min, 33.1 GB)
     - GDS; whole sign-off run: SIGNOFF FAIL (drc, lvs on stale rows only, record on the cell area; routing, slack, clocks, electrical open); the A0 database
     - -36.1 after its repair, before routing; -36.6 routed; sign-off at 1041.6 ps: -4.5 (2 endpoints)
     - routed database, flow SPEF, 1000 ps; sign-off, extracted, 1041.6 ps
     - -628.6 before routing; -436.4 routed
     - flow: FF -7.3 after repair, -7.2 routed; sign-off: SS +8.5, FF -7.2 (2 endpoints); 2,622 hold buffers
     - 
     - 3 (M4 spacing at abutting macros); drc and lvs met at sign-off
     - 20,419 (sign-off)
     - d1.rst
   * - b0/round1 (on d1_eco)
     - 6aee2a9 (B0 timing round on d1_eco, 6 threads, 59 min, 29.2 GB)
     - GDS; whole sign-off run with signoff/lugger_ise_b0.toml: SIGNOFF FAIL (slack, frozen, equiv, drc, lvs met; routing, clocks, electrical failed for want of B0 pending rows; power and ir on the workload period, run again)
     - -36.2 before; +10.1 after its repair; +4.4 routed; sign-off at 1000 ps: +4.4
     - routed database, flow SPEF, 1000 ps; sign-off, extracted, 1000 ps
     - 0 after repair
     - flow: FF -7.2 before, +5.5 after repair, -12.2 routed; sign-off: SS +7.1, FF +1.1, met; 238 hold cells
     - 
     - 3 (M4 spacing at abutting macros)
     - 20,444 (sign-off)
     - d1.rst
   * - d1_eco3
     - 37ac773, 99cd10a (the A0 second pass alone on d1_eco, without the clock steps, 6 threads; a trial)
     - stopped in its detailed route: DRT-1231 after 44 minutes; with the same-session retry, stopped after the second attempt's first iteration to free memory
     - -36.2 before; -10.5 after its repair, before routing
     - routed database, flow SPEF, 1000 ps
     - -433.7 before; -36.5 after
     - FF -7.2 before; +5.5 after the repair, before routing
     - 
     - not completed
     - not measured
     - d1.rst
   * - d2
     - 37ac773 (read-side macros 96 nm above the array; every stage at 12 threads)
     - GDS
     - -26.5 routed
     - routed database, flow SPEF, 1000 ps
     - -118.2
     - SS -6.0, FF -47.1 routed (FF total -6,303.5 ps)
     - none (1,803,753 um)
     - 0
     - not measured
     - d2.rst
   * - d2_eco/pass1
     - 99cd10a (first A0 finishing pass on run d2: 41 clock moves, 68 clock buffers, 4,850 hold buffers; 12 threads, 1 h 18 min, 32.9 GB)
     - routed with 8,825 violations after two same-session retries of the detailed route; routed again from a fresh session (make eco-route-again, 3fb99b3, 14 threads): 0 violations, GDS
     - -24.6 after its repair, before routing; -17.1 routed
     - routed database, flow SPEF, 1000 ps
     - -45.6 before routing; -23.2 routed
     - +20.0 SS, +2.8 FF after the repair; +6.9 and +0.2 routed
     - 
     - 8,825 in the pass's own route; 0 after the route from a fresh session
     - not measured
     - d2.rst
   * - d2_eco
     - 56af4b1 (second A0 pass on d2_eco/pass1: 40 clock moves, 10 clock buffers, the 22 SRAM clock buffers onto VDD straps, 52 hold buffers; 12 threads, 37 min 36 s, 32.7 GB, stopped at DRT-1231; routed again from a fresh session, 14 threads, 21 min 27 s, 26.7 GB)
     - GDS; whole sign-off run: SIGNOFF FAIL (routing, slack, electrical on stale rows only; clocks open); the A0 database
     - -17.0 before; -7.5 after its repair, before routing; sign-off at 1041.6 ps: +0.2
     - pass: extracted SPEF of pass 1 and placement estimates, 1000 ps; sign-off, extracted, 1041.6 ps
     - -8.7 after repair; 0 at sign-off
     - pass: SS +19.0, FF +8.6 after repair; sign-off: SS +10.4, TT +5.1, FF +2.6; hold buffers 2,601 (flow) + 4,850 (pass 1) + 52
     - 
     - 0 (router and sign-off); drc and lvs met
     - 20,479 (sign-off)
     - d2.rst
   * - b0/round1 (on d2_eco)
     - 56af4b1 (B0 timing round on d2_eco, 6 threads, 9 min 20 s, stopped before its detailed route with 24 GB free against 25; routed from a fresh session at 5d8a4e1, 6 threads, 34 min 11 s, 24.8 GB)
     - GDS; whole sign-off run with signoff/lugger_ise_b0.toml: SIGNOFF FAIL (slack failed; clocks open; frozen, equiv, drc, lvs, routing, electrical, ir met); the B0 database
     - -3.8 before; +10.8 after its repair; sign-off at 1000 ps: -19.4 (3 endpoints, wr3_awready into a clock-gate enable), the round having read its SDC before the SPEF
     - round: extracted SPEF and placement estimates, 1000 ps; sign-off, extracted, 1000 ps
     - 0 after repair; -48.1 at sign-off
     - round: SS +19.0, FF +8.6 after repair; sign-off: SS +24.2, TT +16.2, FF +8.8; 33 hold cells
     - 
     - 0 (router and sign-off)
     - 20,482 (sign-off)
     - d2.rst
   * - d2_eco3
     - c350b4f (a third A0 pass on d2_eco, a trial: scan ports counted, SDC after the SPEF; 40 clock moves, 22 clock buffers, 17 hold buffers; 8 threads, 15 min 33 s to its memory guard; routed from a fresh session, 8 threads, 28 min 25 s, 25.1 GB)
     - GDS; whole sign-off run: SIGNOFF FAIL (slack: hold at TT and FF on one scan link; clocks: port skew at SS and 3 clock-pin slew pins), not recorded
     - -16.4 before; -4.7 after its repair; sign-off at 1041.6 ps: +7.0
     - pass: extracted SPEF of d2_eco and placement estimates, 1000 ps; sign-off, extracted, 1041.6 ps
     - -4.7 after repair; 0 at sign-off
     - pass: FF +10.1 after repair; sign-off: SS +7.3, TT -1.3, FF -6.4 (1 endpoint)
     - 
     - 0 (router and sign-off)
     - not read
     - d2.rst
   * - b0_eco3/round1
     - c350b4f (B0 timing round on d2_eco3, a trial, the SDC after the SPEF; 6 threads, 41 min 53 s, 29.4 GB)
     - GDS; whole sign-off run with signoff/lugger_ise_b0.toml, not recorded: every slack item met (fails only on the pending row of b0/round1); clocks open on the frozen tree
     - -33.4 before; +11.8 after its repair; sign-off at 1000 ps: met, +12.1 at SS in its tables
     - round: extracted SPEF and placement estimates, 1000 ps; sign-off, extracted, 1000 ps
     - 0
     - sign-off: SS +17.7, TT +13.1, FF +8.8
     - 
     - 0 (router)
     - not read
     - d2.rst
   * - d2_eco4
     - d8f5166 (fourth A0 pass on d2_eco3: port skew counted from the mean of all registers, 9 subtree delay buffers, 5 leaf moves, 5 clock buffers, 25 hold buffers; 12 threads, 34 min 3 s, 33.8 GB)
     - GDS; sign-off stopped after 28 min (slack failed on hold; routing and clocks not run), not recorded
     - -33.4 before; -17.8 after the clock steps; +5.6 after its repair; sign-off at 1041.6 ps: +10.1
     - pass: extracted SPEF of d2_eco3 and placement estimates, 1000 ps; sign-off, extracted, 1041.6 ps
     - 0 after repair; 0 at sign-off
     - pass: FF +10.0 after repair; sign-off: SS +0.7, TT -1.9 (2 endpoints), FF -4.4 (35 endpoints)
     - 
     - 0 (router)
     - not read
     - d2.rst
   * - d2_eco5
     - 5ec0211 (fifth A0 pass on d2_eco4, clock steps off; 27 hold buffers; 7 threads, 7 min 25 s to its memory guard; routed from a fresh session, 12 threads, 17 min 39 s, 25.8 GB)
     - GDS; sign-off stopped after 17 min, before its slack check, not recorded
     - -30.2 before; +10.3 after its repair; +10.3 routed
     - pass: extracted SPEF of d2_eco4 and placement estimates, 1000 ps; routed, flow SPEF, 1000 ps
     - 0
     - pass: FF +10.1 after repair; routed FF -4.2 (1 endpoint)
     - 
     - 0 (router)
     - not read
     - d2.rst
   * - d2_eco6
     - aa84962 (sixth A0 pass on d2_eco5, clock steps off: 2 hold buffers, the design-rule repair after hold again on estimates after RSZ-0074; 12 threads, 29 min 40 s with its route, 31.3 GB)
     - GDS; whole sign-off run at cf30b9c: SIGNOFF PASS, recorded; the A0 database
     - -4.2 hold before (1 endpoint at FF); setup +10.3 after its repair at 1000 ps; sign-off at 1041.6 ps: +31.2
     - pass: extracted SPEF of d2_eco5 and placement estimates, 1000 ps; sign-off, extracted, 1041.6 ps
     - 0
     - pass: FF +8.8 after repair; sign-off: SS +16.3, TT +11.2, FF +8.0
     - 
     - 0 (router and sign-off); drc and lvs met
     - 20,519 (sign-off)
     - d2.rst
   * - b0_eco6/round1 (on d2_eco6)
     - 1db6ac5 (B0 timing round on d2_eco6; 6 threads, 38 min 13 s, 29.9 GB; no instance touched)
     - GDS; whole sign-off run with signoff/lugger_ise_b0.toml at cf30b9c: SIGNOFF PASS, recorded; the B0 database
     - +10.3 before and after (nothing to repair); sign-off at 1000 ps: +11.6
     - round: extracted SPEF of d2_eco6, 1000 ps; sign-off, extracted, 1000 ps
     - 0
     - round: FF +8.8; sign-off: SS +16.3, TT +11.2, FF +8.0
     - 
     - 0 (router and sign-off)
     - 20,519 (sign-off)
     - d2.rst
   * - e1 (flow variant c1 of a clean checkout)
     - 455c0d4 (the mended RTL; make signoff, 11 threads)
     - stopped in the global-route stage's hold repair
     - -104.0 placed
     - detailed placement, placement parasitics, ideal clocks, 1000 ps
     - -6,034.5 placed
     - global route: -159.8 ps at one scan link after 1,000 iterations of the stock repair, total -34.8 ns and falling (a detoured upper-tree clock net; cause and fix in e1.rst)
     - 
     - not run
     - 16,310 (synthesized)
     - e1.rst
   * - e2 (flow variant c1 of a clean checkout, from e1's placed database)
     - 650ca2d (the mended RTL, M5 to M7 adjusted 0.10; make signoff, 12 threads; from the clock tree on)
     - third of six A0 passes (c1_eco/pass3); the later passes, sign-offs and B0 round not run
     - +10.4 (flow's global route: +0.03)
     - third A0 pass after its repair, extracted parasitics with estimates for the pass's new nets, 1000 ps
     - 0.0
     - +10.1 ps at FF, +15.5 at SS (the pass's margin 10 ps); 7,132 hold buffers in the flow, 334 and 6 delay cells in the first three passes
     - GR 0
     - flow's router: 4 (M4 end-of-line keep-outs at fetch.route_memory's pin edge) after 60 iterations; passes 1 to 3: 0
     - not read
     - e2.rst
   * - e3 (flow variant c1 of a clean checkout, from synthesis)
     - 068822e (flow; the mended RTL, make layout, 12 threads), b9f714c (A0 passes and B0 round, make signoff), 8a44e54 (sign-off configuration of the A0 sign-off again)
     - A0 c1_eco (the third pass; the fourth found it met) and the B0 round b0/round1; A0 sign-off failed on shift-mode reset crossings, since listed; the sign-offs again not finished
     - +30.3 (sign-off's table; flow's passes: +10.3 at 1000 ps)
     - A0 sign-off, extracted, 1041.6 ps
     - 0.0
     - sign-off's tables: +15.5 ps at SS, +13.7 at TT, +5.1 at FF; 7,132 hold buffers in the flow, 310 (and 6 delay cells), 23 and 1 in the passes
     - GR 0
     - flow's router: 4 (M4 end-of-line keep-outs, as run e2); passes 1 to 3: 0; sign-off drc and routing passed
     - not read
     - e3.rst
