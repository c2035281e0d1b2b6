Run d1: the routed netlist's functional miss, SRAM clock buffers, the A0 finishing rounds, B0
=============================================================================================

Run d1 is the frozen RTL of 83af870 taken through the whole flow from synthesis at 12 threads (NUM_CORES = 12, every stage), on a new machine whose build cache was empty. It starts from the flow of commit 2c0aadd for synthesis, floorplan and placement, and from the flow with SRAM clock buffers (below) from the clock tree on.

The register bit that differed in run c6
----------------------------------------

Run c6's sign-off found one register whose next state differed from the synthesized netlist, and the gate-level bench failed on a matching write strobe bit:

::

    fail registers: 1 of 24702 registers' next states differ from the synthesised netlist: lanes[1].element_lane.write_register.slice[5].value[27]
    fail final/test=formats: ... BENCH FAIL 663000 ps: wr2: put 26 write to 00000010052bb6a0 strobes f7ffffff, expected ffffffff

Cause. The D input of that register is a cone of 14 cells whose leaves include the output of lanes[1].element_lane.address_register.slice[5].value[27]. That flop is the last flop of scan chain 57 as stitched at placement, and its output reaches the chain's scan_out buffer through five repair buffers (wire29430 to wire29426). The first of them, wire29430, also drives _120667_/A1, a gate of that cone (run d1's placed database, net29422). The scan reorder of the clock-tree stage (flow/scan_reorder.tcl) moves the link into the scan_out buffer to the chain's new last flop, and it took the first pin on that link, the input of wire29430: the gate of the write register's cone then read another flop.

How it was found. A probe script (not committed: it reads a database and evaluates the cone's Liberty functions on random leaf values) compared the register's D cone at each stage of run d1 with the synthesized netlist: equal after placement; a second probe listed, for each chain, the buffers between its last flop and its scan_out buffer that have other loads, and found chain 57's wire29430 alone (1 of 64 chains).

Fix. The reorder now moves the pin beyond the last net on the way that has other loads, so that a shared buffer stays on its flop (commit 2c0aadd). In run d1's tree database the cone is again equal to the synthesized one, and no chain's tail is shared. The reorder also removes the link buffers that its moves leave driving nothing (FLW-0952: 19 in run d1). These were the dangling repeaters that stopped run c6's detailed route with DRT-0222, which the detailed-route stage's guard (flow/drt_pre.tcl) had removed there, 19 with their chains.

Clock pins of the SRAMs
-----------------------

Run c6's sign-off found 86 register clock pins over the 60 ps slew limit at TT, the worst channels[3].channel.track_tail[0] at 125.8 ps. The macros' clock pins load 25 fF each (their Liberty), and the tree step hung both clock pins of a register file, 50 fF, on the nearest register leaf: in run d1's first tree (the same tree as c6's), channels[3].channel.track_tail[0] to [4] sit on clknet_1_1__leaf_clk_core_group_130, which also carried channels[3].channel.track.memory's rclk and wclk, 22 um from the leaf's driver. Each macro now has a BUFx12f_ASAP7_75t_L of its own at its clock pins, fed from the nearest leaf (flow/sram_clock.tcl, SRAM_CLOCK_BUFFER).

No gate, clone, register or macro changed its clock port between placement and the global-route stage (a probe traced each clock pin to its port in both databases: 25,028 pins at placement, 25,209 after, none moved to another clock), and no clock gate took a macro's clock net. The balance step now skips such candidates outright (commit de016ac, after this run).

The tree at global route
------------------------

The balance moved 40 gate clock pins (FLW-0954, estimated after: -81.1 to 60.8 ps against the clock's median; run c4: 42 moves, -57.6 to 59.2). Clock arrivals of clk_core registers with global-route parasitics (make clock-bins, runs/excerpts/d1_grt_clock.txt):

.. list-table::
   :header-rows: 1

   * - run, corner
     - min (ps)
     - 1st percentile
     - median
     - 99th percentile
     - max
   * - c4, SS
     - 337.7
     - 356.6
     - 396.3
     - 442.6
     - 535.5
   * - d1, SS
     - 291.6
     - 349.8
     - 387.8
     - 445.5
     - 463.6
   * - c4, FF
     - 202.7
     - 
     - 241.1
     - 
     - 352.9
   * - d1, FF
     - 185.6
     - 205.2
     - 234.8
     - 305.3
     - 346.6

The latest registers came in by 72 ps at SS. The south-west bins, where the header and completion port registers stand, moved the other way: bins 0,0 and 40,0 have medians of 434.6 and 433.6 ps at SS against the die's 387.8 (run c4: 422.9 and 421.3 against 396.3). With the SRAM leaves no longer slowed by the macros' pins, the die's median came down by 8.5 ps, while the header groups, which are ungated and whose buffers the balance never moves, came 12 ps later.

Global-route stage
------------------

The stage took 82 minutes at 12 threads. On the frozen global route the hook repaired hold from -95.9 ps (-108.9 ns) to -0.4 ps. The stage's own route then had 264 setup endpoints at -121.1 ps, repaired to +0.046 ps, and 1,649 hold endpoints at -65.1 ps and -20.3 ns, repaired in 45 minutes to -21.4 ps and -0.12 ns (RSZ-0064). The remaining misses were the scan inputs of the unpacker's window registers and 72 tx_out_data ports. Wirelength was 1,835,066 um, with no overflow left.

Hold buffers after the stage (scripts/hold_classes.tcl on 5_1_grt.odb): 10,661, of which 3,531 on input ports, 3,268 on scan links, 1,852 on SRAM inputs and 2,008 between registers (run c6: 8,371, with 2,441, 3,125, 963 and 1,841). The SRAM class doubled, because each macro is now clocked one BUFx12f later than its leaf, and the port class grew with the later south-west. The aim of about 5,000 is not met.

Detailed route
--------------

Detailed routing took 50 min 33 s at 12 threads with a peak of 26.7 GB (run c6: about 65 minutes, 26.2 GB; run a1: 4 h 22 min, 48.9 GB). The guard before it removed no buffer (FLW-0963: 0). Violations per iteration: 38,528 after the first, 5,095, 3,308, 171, then 93 from the 8th to the 10th (86 of them M5 spacing), 42 after the 11th and 40 after the 13th, and 3 from the 28th to the last (the 64th). The three left are the same as in runs a1 and c6:

::

    violation type: Metal Spacing
        srcs: net:keys.g_way\[1\].tag_memory.read_data\[0\] inst:prefetch.g_bank\[1\].high.memory
        bbox = (99.2050, 131.7600) - (99.2640, 131.8080) on Layer M4

Cause. The key-cache macros (fakeram7_128x64) stand on the prefetch macros (fakeram7_64x256) with no gap: both edges lie at y = 131.76 um. Output pin rd_out[0] is on M4 48 to 72 nm above the key macro's lower edge, so the wire that leaves it runs within the M4 spacing of the prefetch macro's obstruction below. No route to that pin is clean while the macros abut. The fix is a gap of at least one M4 spacing between the two rows in the macro placement (flow/macros.tcl), which changes the floorplan and needs a run from the floorplan; it has not been made.

Finish: fill, the final report (the flow's own static IR analysis: 2.17% worst drop on VDD and 1.35% on VSS) and the merged GDS (6_final.gds) were written.

The A0 finishing round
----------------------

The round (make a0-eco, eco/round.tcl with the A0 steps) reads run d1's routed database and its flow SPEF, times func at the flow's 1000 ps at SS and FF, and writes variant d1_eco. The first round's results are kept as d1_eco_r1, since the second (below) took the variant's name. Its own lines, first round (commit e065cd9, 12 threads, 32 min 41 s, peak 30.5 GB):

::

    [INFO FLW-0982] eco: clk_core: 3412 port registers, mean 388.3 ps at the slow corner, 562 beyond 45.0 ps
    [INFO FLW-0982] eco: clk_fabric: 1155 port registers, mean 265.1 ps at the slow corner, 3 beyond 42.9 ps
    [INFO FLW-0983] eco: moved 40 port register clock pins.
    [INFO RSZ-0034] Found 66 slew violations.
    [INFO RSZ-0038] Inserted 53 buffers in 64 nets.
    [INFO RSZ-0046] Found 2774 endpoints with hold violations.
    eco: 2848 cells placed, 5682 nets to reroute

.. list-table::
   :header-rows: 1

   * - at 1000 ps, flow SPEF
     - setup SS worst (ps)
     - setup SS total
     - hold SS worst
     - hold FF worst
     - hold FF total
   * - run d1, routed
     - -54.1
     - -637.5
     - -3.8
     - -20.6
     - -208.8
   * - after the clock moves
     - -54.1
     - -637.5
     - -57.3
     - -73.6
     - -1,472.2
   * - after repair, before routing
     - -27.0
     - -107.3
     - +14.9
     - +9.0
     - 0
   * - d1_eco, routed and extracted
     - -24.5
     - -123.3
     - +13.8
     - -2.2
     - -2.2

The clock moves went to the 40 latest clk_core port registers (fetch.refill_data and fetch's read-address registers, 459 to 467 ps against the mean of 388.3); the move limit, then shared by all clocks, left clk_fabric's three outliers where they were. The limit is now each clock's own (commit c8dbe41). A second round with it (d1_eco2, 8 threads, 46 min 50 s) moved tx.east_valid and tx.west_valid from 167 ps to a leaf at about 191 ps against the clk_fabric mean of 265.1, since no later ungated clk_fabric leaf lies within 30 um; it ended at -24.7 ps setup at SS, +2.3 ps hold at SS and -18.1 ps at FF at 1000 ps, and was not signed off. The detailed route of the round's 5,682 nets ended with the same three M4 spacing violations at the abutting macros.

Gate-level checks on run d1's routed database (before the round): scan shift through all 64 chains passes (24,690 flops, 459 shift cycles), the four-state reset check passes (19 control outputs), SLVT is 3.4% of 123,501 cells, and the floorplan check has no failure. The own clock-insertion check (30 ps window against each clock's register mean) has 1,112 misses at SS: clk_core port registers span 314.7 to 432.4 ps around a mean of 360.0 without derating, 150 of them more than 52.1 ps from that mean (147 in fetch).

Sign-off of the first round (d1_eco_r1)
---------------------------------------

``signoff run signoff/lugger_ise.toml -D variant=d1_eco -j 10 --out build/signoff/lugger_ise --record`` (about 88 minutes, beside the second round) gave:

::

    SIGNOFF FAIL lugger_ise (not signed off): 20 passed; failed: equiv, rtl, lvs; open: routing, drc, slack, clocks, electrical

Equivalence and RTL correspondence now pass on every register; they fail only because their pending rows no longer match anything, and the rows are removed. The gate-level bench passes all 22 runs, among them the formats and backpressure runs that failed on run c6's bit 27. Setup passes at every corner and mode, and IR passes. What is left:

.. list-table::
   :header-rows: 1

   * - check
     - run c6
     - run d1_eco
   * - hold, FF
     - -50.9 ps, 94 endpoints
     - -2.2 ps, 2 endpoints (fetch.refill_data scan link)
   * - hold, SS and TT
     - -1.8 ps and -32.1 ps
     - met
   * - data slew, SS
     - 178 pins, worst 0.449 ns
     - 4 pins, worst 0.3262 ns
   * - clock pin slew, TT
     - 86 pins, worst 125.8 ps
     - 12 pins, worst 107.2 ps (tx.fabric_reset first stage)
   * - clk_fabric port skew, SS
     - 92.9 ps (3 registers)
     - 87.0 ps (3 registers)
   * - clk_core port skew, SS
     - met
     - 70.6 ps, 48 of 3,465 registers (153 at FF)
   * - equivalence, RTL correspondence, gate-level bench
     - one register bit, 3 bench runs
     - met
   * - routing, drc, lvs
     - 3 M4 spacing; no GDS
     - 13,697 corner-spacing markers, drc and lvs markers, 22 wires missing from the GDS

The routing, drc and lvs markers have one cause, which the routing check names: "no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it". The finishing round wrote them after its extraction. The round now writes them first (eco/round.tcl); no round has run with that order yet, so the fix is unproved. The clk_core port skew is new against run c6: the latest port registers (fetch.refill_data and the unpacker's window registers) arrive 70 ps after the port-register mean, and the 40 moves of the round did not reach them all.

Not run on d1_eco: the own clock-insertion, scan-shift and reset checks (they passed, except clock insertion, on run d1 before the round), the B0 round (a first attempt was stopped to make room for the second A0 round).

The second finishing round (d1_eco)
-----------------------------------

The first round left clk_fabric's three port registers 87.0 ps early and 12 clock pins over the slew limit, both on the same cause: clk_fabric's valid registers and reset synchronizer hang on 110 um branch nets of its tree (clknet_3_4_0_clk_fabric and clknet_3_6_0_clk_fabric, BUFx12f drivers, 7 and 8 sinks, the gates at the east end), early and at 74.1 and 107.2 ps of transition at TT; six prefetch poison registers and prefetch.fill_slot[7] sat at 64 to 67 ps at the far end of a 38 um leaf. clk_core's late port registers were the read-data registers of fetch in ungated groups whose subtrees end about 70 ps after the mean, with no earlier leaf within 30 um (FLW-0981 in the first round's log). The moves of the first round cannot reach either: a leaf move needs a nearby leaf at the right time.

The round now gives them clock buffers of their own (eco/clock_taps.tcl, commit 6aee2a9; the specification's Clock distribution table, row clock taps): clock pins over 58 ps at SS take a BUFx4f at their centre, fed from their own net; late port registers take a BUFx4f near them fed from an earlier tree net of the same clock and gate (at most two taps a net, 12 registers a tap, 24 taps a clock); early port registers take such buffers in series on their own pin, one a pass, each measured. It also repairs hold to 15 ps in place of 10 (the first round's route left 2 endpoints at -2.2 ps at FF) and runs the design-rule repair again after hold. A trial of the clock steps alone (ECO_TRIAL, 8 threads, 14 min 43 s) had put 23 taps on one net, clknet_leaf_10_clk_core, which led to the two-taps limit. The round (make a0-eco FLOW_VARIANT=d1 NUM_CORES=12, 49 min 0 s, peak 33.1 GB) printed:

::

    [INFO FLW-0986] eco: 7 clock pins of clknet_2_2__leaf_clk_core_group_84 behind eco_clock_d1_eco_1 for slew
    [INFO FLW-0986] eco: 2 clock pins of clknet_3_4_0_clk_fabric behind eco_clock_d1_eco_2 for slew
    [INFO FLW-0986] eco: 1 clock pins of clknet_3_6_0_clk_fabric behind eco_clock_d1_eco_3 for slew
    [INFO FLW-0987] eco: clk_core: 515 of 3412 port registers beyond 45.0 ps of the mean 387.9 ps before the taps
    [INFO FLW-0987] eco: clk_fabric: 3 of 1155 port registers beyond 42.9 ps of the mean 265.1 ps before the taps
    [INFO FLW-0991] eco: clk_core: 261 of 3412 port registers beyond 45.0 ps of the mean 385.8 ps after the taps, worst 55.9 ps (estimate)
    [INFO FLW-0991] eco: clk_fabric: 0 of 1155 port registers beyond 42.9 ps of the mean 265.3 ps after the taps, worst 0.0 ps (estimate)
    [INFO FLW-0992] eco: 55 clock buffers added.
    [INFO RSZ-0046] Found 13819 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2622 hold buffers.
    eco: hold repair stopped (RSZ-0060)
    [INFO RSZ-0034] Found 36 slew violations.
    eco: 11281 cells placed, 22532 nets to reroute

The 24 taps of clk_core took 176 registers, 22 taps from the ungated groups 48 to 54 (fetch's read-data registers, 442 to 458 ps against the round's mean) and two from groups 0 and 17; 21 early-register buffers went to payload.skid_register slices (about 340 ps), and four passes on clk_fabric took tx.west_valid and the other valid register on its net from 155.4 to 216.7 ps and then within the aim. Hold at 15 ps found 13,819 endpoints, the taps having moved port registers earlier, and the repair stopped at its cap of 2% of the instances (2,622 buffers). The second design-rule repair found 36 slew violations and changed nothing: on nets with routed parasitics it inserted no buffer and resized no cell.

.. list-table::
   :header-rows: 1

   * - at 1000 ps, flow SPEF
     - setup SS worst (ps)
     - setup SS total
     - hold SS worst
     - hold FF worst
     - hold FF total
   * - run d1, routed
     - -54.1
     - -637.5
     - -3.8
     - -20.6
     - -208.8
   * - after the clock moves and taps
     - -54.1
     - -637.5
     - -44.6
     - -66.8
     - -5,519.5
   * - after repair, before routing
     - -36.1
     - -628.6
     - +17.1
     - -7.3
     - -7.3
   * - d1_eco, routed and extracted
     - -36.6
     - -436.4
     - +15.4
     - -7.2
     - -13.0

Detailed routing ended with the 3 M4 violations at the macro abutment. The database and DEF were written before extraction.

Sign-off of d1_eco
------------------

``signoff run signoff/lugger_ise.toml -D variant=d1_eco -j 8 --out build/signoff/lugger_ise`` (63 minutes, beside the B0 round; verdict lines in runs/excerpts/d1_eco_signoff.txt):

::

    SIGNOFF FAIL lugger_ise (not signed off): 22 passed; failed: drc, lvs, record; open: routing, slack, clocks, electrical

drc and lvs pass on every item and fail only on their pending rows, now removed: writing the database before extraction kept the router's patches, which proves the fix of commit 6e438a2 (first round: 13,697 corner-spacing markers, 22 wires missing from the GDS). record failed on the cell area (20,419 um2 against 19,552 recorded, the round's buffers); the figures were recorded again from this database with ``--only placement,slack,power,routing --record``.

.. list-table::
   :header-rows: 1

   * - check
     - first round (d1_eco_r1)
     - second round (d1_eco)
   * - clk_core port skew, SS / TT / FF
     - 70.6 / 66.4 / 64.0 ps; 48 / 127 / 153 registers over
     - 69.5 / 65.6 / 62.5 ps; 48 / 73 / 112 registers over (unpacker.window[0].block_register.slice[1].value[8] the latest)
   * - clk_fabric port skew, SS
     - 87.0 ps, 3 registers
     - met at every corner
   * - clock-pin slew, TT
     - 107.2 ps, 12 pins
     - met
   * - setup, SS
     - +15.8 ps
     - -4.5 ps on 2 endpoints (hdr_valid into header.invalidate_remaining[5])
   * - hold, FF
     - -2.2 ps, 2 endpoints
     - -7.2 ps, 2 endpoints (prefetch.g_bank[2].poison[10] into read_poison)
   * - data slew, SS
     - 4 pins, 0.3262 ns
     - 8 pins, 0.3995 ns (the QN net of prefetch.g_channel[0].data[167], 76 um, with a hold buffer 40 um from the flop)
   * - routing, drc, lvs
     - 13,697 markers, 22 wires missing
     - 3 M4 spacing at the macro abutment; drc and lvs met
   * - static IR drop
     - 2.82% VDD, 1.70% VSS
     - 2.89% VDD, 1.71% VSS (runs/excerpts/d1_eco_ir_map.txt)
   * - power, TT
     - 207.4 mW
     - 208.3 mW

The clock class fell from 8 failing items to 3. What limits the rest: clk_core's port skew is measured against sign-off's mean (367.0 ps at SS), 19 ps below the round's own estimate of the mean (385.8 ps) from the flow's SPEF, and the unpacker's window registers that sign-off finds latest were inside the round's aim; the taps' limit of 24 a clock went to fetch's groups first. The setup miss is a port path into a register that a tap made earlier; the hold miss and the slew miss are the hold repair's own (13,819 endpoints repaired at 15 ps where 10 ps had needed 2,774), and the design-rule repair does not act on nets with routed parasitics.

Project checks on d1_eco: scan shift through all 64 chains passes (24,690 flops, 459 shift cycles), the four-state reset check passes (19 control outputs), SLVT is 3.2% of 134,774 cells (limit 28% at A0), the floorplan check passes on the routed database (placed utilization 54.6% without fill and decap, macros included) and the clock-insertion check has 1,040 misses at SS and 733 at FF (30 ps window; run d1: 1,112 at SS).

The B0 timing round (b0/round1)
-------------------------------

``make eco FLOW_VARIANT=d1 ECO_FROM=d1_eco ECO_ROUNDS=1 ECO_THREADS=6`` (eco/round.tcl without the A0 clock steps: design rules, setup by threshold swaps and sizing, hold at 10 ps with the delay cells freed, touched nets routed again, at 1000 ps with d1_eco's extracted SPEF; 59 min 25 s, peak 29.2 GB) gave:

.. list-table::
   :header-rows: 1

   * - at 1000 ps, flow SPEF
     - setup SS worst (ps)
     - setup SS total
     - hold SS worst
     - hold FF worst
   * - d1_eco (A0)
     - -36.2
     - -433.7
     - +11.3
     - -7.2
   * - after repair, before routing
     - +10.1
     - 0
     - +14.6
     - +5.5
   * - b0/round1, routed and extracted
     - +4.4
     - 0
     - +3.5
     - -12.2

The design-rule repair found 22 slew violations on the extracted parasitics and inserted 4 buffers and resized one cell; setup repair resized 49 cells (47 threshold swaps, 2 upsized); hold repair added 238 HB4xp67 cells and the single-pin pass one HB2xp67. 250 cells were placed and 502 nets routed again; detailed routing ended with the 3 M4 violations at the macro abutment. The instance count (make eco-touched): 243 added, 0 removed, 50 resized, 0 moved, 293 of 134,796 A0 instances (0.217%, limit 4%); SLVT is 3.2% of 135,017 cells (limit 32%). A second round, started for the FF hold that the flow's own timing showed after routing, stopped before its detailed route for want of memory (17 GB free beside two sign-off runs) and was not kept, since sign-off found hold met.

Sign-off of b0/round1
---------------------

``signoff run signoff/lugger_ise_b0.toml -D a0=d1_eco -D round=round1 -j 6 --out build/signoff/lugger_ise_b0 --record`` (verdict lines in runs/excerpts/b0_round1_signoff.txt):

::

    SIGNOFF FAIL lugger_ise_b0 (not signed off): 24 passed; failed: routing, power, ir, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

Slack passes at every corner and mode at 1000 ps: setup +4.4 ps at SS, +116.7 at TT, +162.7 at FF; hold +7.1 ps at SS, +7.6 at TT, +1.1 at FF. The frozen check passes (logic, clock tree, pins, pin order, outline and the supply layers above M7 as at A0), and so do equivalence, RTL correspondence, the gate-level bench, crossings, drc and lvs. Open: the 3 M4 spacing violations at the macro abutment (as A0), 7 pins over the data slew limit (worst 0.3282 ns at input2360/A; the round's first design-rule repair fixed the A0 database's worst nets, up to 0.3995 ns, and left these), and clk_core's port skew as at A0 (the tree is frozen). routing, clocks and electrical failed, rather than stood open, because signoff/pending had no B0 rows; the rows are added. power failed on the configuration, whose workload ran clk_core at the A0 period ("the workload test=workload runs clk_core at 1.042 ns, and the mode func signs it off at 1 ns"), and ir, which needs the workload's power, could not run. The configuration now passes the bench +period_ns=1.0, and ``signoff run signoff/lugger_ise_b0.toml -D a0=d1_eco -D round=round1 --only power,ir --record -j 6 --out build/signoff/b0_power`` passed both: 214.9 mW at TT (134.0 mW in the macros, an estimate), static drop 2.9971% on VDD (21 mV at the SRAM clock buffer of channels[2]'s track memory, 0.003 points under the limit) and 1.7493% on VSS.

A second A0 pass on d1_eco (d1_eco3, a trial, not completed)
-------------------------------------------------------------

Sign-off's 8 slew pins on d1_eco were on nets whose placement estimate reads far less than their extracted wire: the net of _126579_/A1 (the QN of prefetch.g_channel[0].data[167], with a hold buffer 40 um away) read 250.7 ps at SS estimated and 399.5 ps extracted, and the net of _141655_/B (an INVx4 driving loads 57 um away) 83.6 ps and 327.3 ps, with 15.8 fF of estimated wire against 34.0 fF extracted (a probe script, not committed, on d1_eco's database and SPEF). The resizer's design-rule repair rebuilds a net from its estimate and so left both. The round's own extraction of d1_eco listed the same 8 pins at the same slews as sign-off.

The rounds now fix the pins over the slew limit less 10% (288 ps) on the routed parasitics themselves (eco/slew_fix.tcl, commit 37ac773): where the driver's own output is over, or the loads lie within 20 um of it, the driver takes the next larger size of the same cell and flavour; farther loads take a BUFx4 halfway to their centre. make a0-eco now runs the A0 round in two passes, the second (make a0-finish) on the first's extracted parasitics, with a hold cap of 4% in place of 2%, since the cap had stopped d1_eco's hold repair at -7.3 ps (RSZ-0060).

The second pass alone was tried on d1_eco (make a0-finish FLOW_VARIANT=d1 A0_VARIANT=d1_eco3 A0_FINISH_CLOCK=0 A0_FINISH_FROM=build/flow/results/asap7/lugger_ise/d1_eco NUM_CORES=6, commit 37ac773):

::

    timing before slow setup: worst -36.2 ps, total -433.7 ps
    timing before fast hold: worst -7.2 ps, total -21.5 ps
    [INFO FLW-0996] eco: slew start: prefetch.g_channel\[0\].data\[167\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L (370.1 ps at 3 pins)
    [INFO FLW-0998] eco: slew start: 4 loads of _048221_ (327.3 ps, 58.4 um from the driver) behind eco_slew_d1_eco3_1
    [INFO FLW-0999] eco: slew start: 22 nets over 288 ps, 20 cells resized or added
    timing repair slow setup: worst -10.5 ps, total -36.5 ps
    timing repair fast hold: worst 5.5 ps, total 0.0 ps
    eco: 271 cells placed, 548 nets to reroute

(at 1000 ps, before routing; the A0 period is 41.6 ps longer). Its detailed route stopped after 44 minutes with DRT-1231, "Pin tx.west_data\[505\]$_DFF_P_/D does not have access point", on a net that the pass had not touched. The rounds now destroy the wires of every net on such a pin's cell and route again, up to four times (commit 99cd10a). The pass was run again with that change: the first attempt stopped at the same pin, the wires of its 5 nets were destroyed (FLW-1003), and the second attempt completed its first iteration (4,369 violations) with no further stop. It was then stopped, to free memory for run d2's finishing pass (runs/d2.rst), and was not completed or signed off. On run d2's first pass the same retry ended with 8,825 violations in its third attempt, and the retry is now off by default (commit 33e73f1, runs/d2.rst).
