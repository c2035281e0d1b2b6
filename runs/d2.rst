Run d2: the read-side gap, routed clean; the A0 finishing passes
=================================================================

Run d2 is the frozen RTL of 83af870 through the whole flow at commit 37ac773, every stage at 12 threads (NUM_CORES = 12), and the A0 finishing passes on it at commit 99cd10a (make a0-eco FLOW_VARIANT=d2 NUM_CORES=12).

The change: a gap between the array and the read side
-----------------------------------------------------

Runs a1, c6 and d1 each ended detailed routing with the same three M4 spacing violations, at rd_out[0] of three key-cache macros (runs/d1.rst, Detailed route). The key-cache macros (fakeram7_128x64) stood on the prefetch macros (fakeram7_64x256) with both edges at y = 131.76 um. Their rd_out[0] pin is on M4 48 to 72 nm above the macro's lower edge, so it lay 48 nm from the prefetch macro's M4 obstruction. The technology LEF's M4 spacing table wants 72 nm between a shape wider than 25 nm and a minimum wire (SPACINGTABLE, PARALLELRUNLENGTH 0, WIDTH 0.025 0.072), and the router reports the obstruction as a wide shape, so no route to that pin could be clean.

flow/macros.tcl now places the read side (key-cache and fetch-reorder macros) two M4 pitches, 96 nm, above the array's top edge. That gives rd_out[0] 144 nm from the obstruction, keeps every macro's M4 pins on the M4 tracks (the placement rounds each macro up to the track grid, and 96 nm is a multiple of the 48 nm pitch), and leaves no M4 track in the gap: a wire there would need 72 nm on each side, 168 nm in all. In run d2's floorplan the key-cache and fetch-reorder macros stand at y = 131.856 um (run d1: 131.760), the array as before.

The synthesis of run d2 was run again, because make saw the flow configuration newer than run d1's netlist; the netlist is the same file (MD5 c02ccc18fa125978a1bcc6cf9dd568ce for both 1_2_yosys.v). The floorplan check on run d2's placed database has no failure (47.97% at the start, 49.2% placed), and the sign-off tool's early check on it passes its five checks (``signoff run signoff/lugger_ise.toml --early .../d2/3_place.odb -j 3``, 6 min 28 s), as CI runs them.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - run d1 (12 threads)
     - run d2 (12 threads)
   * - global placement
     - 4 min 43 s
     - 5 min 25 s
   * - detailed placement
     - 3 min 45 s
     - 4 min 20 s
   * - clock tree (with the balance, scan reorder and SRAM clock buffers)
     - 24 min 10 s
     - 23 min 59 s
   * - global route with hold and timing repair
     - 82 min 28 s
     - 83 min 56 s
   * - detailed route
     - 50 min 33 s, 26.7 GB, 3 violations left
     - 47 min 39 s, 26.5 GB, 0 violations
   * - fill, final report and GDS
     - 8 min 15 s
     - 9 min 16 s

The balance moved 53 gate clock pins (FLW-0954: estimated after -51.6 to 55.2 ps against the clock's median; run d1: 40 moves). The global-route stage's own repair inserted 2,587 hold buffers and then 14 (run d1: the same stage's figures are in runs/d1.rst), with 1,803,753 um of global routes (run d1: 1,835,066). Detailed route violations per iteration: 38,045 after the first, 4,742, 3,306, 201, 116, 105, 97, then 91 to 23 in the next five, 43 and 31 after the 17th and 18th, and 2, 1 and 0 in the last three. The three violations at the key-cache pins are gone, and no new one took their place.

Routed, at the flow's 1000 ps with the flow's SPEF (the finishing pass's first lines): setup -26.5 ps at SS (total -118.2 ps; run d1: -54.1 ps, -637.5 ps), hold -6.0 ps at SS and -47.1 ps at FF (total -6,303.5 ps; run d1: -3.8 ps and -20.6 ps, -208.8 ps).

The first A0 finishing pass (d2_eco/pass1): routed with 8,825 violations
------------------------------------------------------------------------

``make a0-eco FLOW_VARIANT=d2 NUM_CORES=12`` at commit 99cd10a (the first pass: clock moves and taps with a tap limit of 64, design rules with the slew fix on the routed parasitics, setup, hold with a cap of 4%, at 1000 ps on the flow's SPEF). A first start lost its detailed route to the round's memory guard ("detailed route not run, 15 GB available and 25 GB needed"), because the trial pass on d1_eco was routing beside it; the second start, alone on the machine, gave the same figures up to the route, and printed:

::

    [INFO FLW-0982] eco: clk_core: 3412 port registers, mean 383.7 ps at the slow corner, 314 beyond 45.0 ps
    [INFO FLW-0982] eco: clk_fabric: 1155 port registers, mean 257.1 ps at the slow corner, 5 beyond 42.9 ps
    [INFO FLW-0983] eco: moved 41 port register clock pins.
    [INFO FLW-0991] eco: clk_core: 6 of 3412 port registers beyond 45.0 ps of the mean 383.2 ps after the taps, worst 45.1 ps (estimate)
    [INFO FLW-0991] eco: clk_fabric: 0 of 1155 port registers beyond 42.9 ps of the mean 257.2 ps after the taps, worst 0.0 ps (estimate)
    [INFO FLW-0992] eco: 68 clock buffers added.
    [INFO FLW-0999] eco: slew start: 14 nets over 288 ps, 14 cells resized or added
    [INFO RSZ-0032] Inserted 4850 hold buffers.
    eco: 13136 cells placed, 26255 nets to reroute

The 68 clock buffers are 4 for clock-pin slew, 29 taps for late clk_core port registers and 35 in series for early ones; the 41 moves went to nearby leaves. With the cap at 4%, the hold repair ended without RSZ-0060.

.. list-table::
   :header-rows: 1

   * - at 1000 ps, flow SPEF
     - setup SS worst (ps)
     - setup SS total
     - hold SS worst
     - hold FF worst
     - hold FF total
   * - run d2, routed
     - -26.5
     - -118.2
     - -6.0
     - -47.1
     - -6,303.5
   * - after the clock taps
     - -26.5
     - -49.2
     - -60.7
     - -51.0
     - -7,832.3
   * - after repair, before routing
     - -24.6
     - -45.6
     - +20.0
     - +2.8
     - 0
   * - routed and extracted (with the violations below)
     - -17.1
     - -23.2
     - +6.9
     - +0.2
     - 0

At the A0 period, 41.6 ps longer, the repaired setup figures are positive. The detailed route did not complete cleanly. Its first attempt stopped with DRT-1231 at channels[1].channel.entry[2].entry_register.slice[4].value[8]'s SE pin; the retry of commit 99cd10a destroyed the wires of that cell's 5 nets and routed again; the second attempt stopped at prefetch.g_bank[0].high.memory's wd_in[17] and a register's D pin, and the retry destroyed the wires of 526 nets on those cells; the third ran its 64 iterations and ended with 8,825 violations (24,046 after its first iteration, 8,844 from the 4th on): shorts on M2 (1,805), M3 (1,182), M4 (1,028), M5 and M6, and end-of-line keep-outs on M2 to M4, on 7,435 nets all over the block. The pass took 1 h 18 min and 32.9 GB. Its database is not fit for sign-off and was not signed off, and the second pass (make a0-finish) was not run on it.

What the run says. The clock steps, given 64 taps, reach the aim in the pass's own estimate (6 registers just beyond 45 ps, from 314), and hold closes under the 4% cap; both await a routed database to be judged. The same-session retry of the detailed route is what failed: the router's second and third calls in one session did not give a clean route, where run d1_eco's single call did (3 violations, all at the macro abutment). Pass 1 also placed 13,136 cells against d1_eco's 11,281, with 4,850 hold buffers against 2,622, which is the likelier cause of the pins without access. The rounds now run the detailed route once by default (ECO_ROUTE_ATTEMPTS = 1) and print the router's violation count (commit 33e73f1); the route from a fresh session on the written global-route database followed (below).

Not run on run d2: its A0 second pass and the B0 round. The sign-off and the own checks of the first pass, routed again, follow below. ``signoff run signoff/lugger_ise.toml -D variant=d2 --only routing -j 2`` on run d2's flow database (before the finishing pass; 17 min 49 s; runs/excerpts/d2_routing_signoff.txt) passed every routing item and failed only on the pending row lugger_ise:routing, which matches nothing there:

::

    FAIL  routing      6 of 7 items passed, 1069 s
            fail pending/*: nothing fails under the pending row lugger_ise:routing: remove the row

The row stays, because the A0 database of record is still d1_eco, where the three violations stand; it goes with the first signed-off A0 database of the new floorplan.

Routing the first pass again from a fresh session
-------------------------------------------------

``make eco-route-again ECO_DIR=build/flow/results/asap7/lugger_ise/d2_eco/pass1 NUM_CORES=8`` (commit fea2161) read the pass's global-route database, whose nets keep their guides, destroyed the wires of the nets on the three pins that the pass's route had stopped at, and routed: 13,739 violations after the first iteration and 507 after the second, then DRT-1231 again, at wd_in[16] of the same prefetch macro (prefetch.g_bank[0].high.memory), the pin beside wd_in[17]. The stops walk along the macro's pin edge, where the SRAM inputs' hold buffers crowd (1,852 of run d1's hold buffers after its global-route stage were on SRAM inputs, and the pass added 4,850 more in all). The script now destroys the wires of every net on a macro whose pin has no access, and reads the pins named by its own earlier runs too (commit 3fb99b3). Run again so (``make eco-route-again ... NUM_CORES=14``, 26 min 50 s, 26.6 GB), it freed 523 nets and routed with no violation:

::

    eco: wires of 523 nets destroyed before the route, on prefetch.g_bank\[0\].high.memory/wd_in[17], channels\[1\].channel.entry\[1\].entry_register.slice\[4\].value\[63\]$_DFF_P_/D, channels\[1\].channel.entry\[2\].entry_register.slice\[4\].value\[8\]$_DFF_P_/SE, prefetch.g_bank\[0\].high.memory/wd_in[16]
    eco: 0 routing violations after the detailed route

(violations per iteration: 15,191 after the first, then down to 7, 1, 1 and 0). The database, netlist, SPEF and GDS of d2_eco/pass1 are those of this route. The pass's own timing figures above (routed and extracted) come from the broken route and do not describe it; sign-off is the measure.

Own checks on d2_eco/pass1
--------------------------

On the database routed from the fresh session (commit c391b01):

- floorplan (make check-floorplan FLOW_VARIANT=d2 FLOORPLAN_ODB=...): 0 failures, 54.6% placed (fill and decap left out), 64 chains;
- SLVT share (scripts/slvt_share.py): 3.6% of 135,269 cells (L 44,884, R 85,490, SL 4,895), limit 32%;
- scan shift (make scan-shift): PASS, 64 chains, 24,690 scan flops, 459 shift cycles;
- four-state reset (make reset-x): PASS, 19 control outputs;
- clock insertion (make clock-insertion FLOW_VARIANT=d2_eco/pass1, 30 ps window, flow SPEF, no derating): 1,206 misses at SS and 1,118 at FF (d1_eco: 1,040 and 733). clk_core's port registers span 315.4 to 426.1 ps around their mean of 358.3 ps at SS, so the latest stands 67.8 ps after it, where the pass's own estimate before routing had left the worst at 45.1 ps: the new tap nets and the rerouted tree nets came out slower once routed, as on d1_eco. That is what the second pass, on the first pass's extracted parasitics, is for; it was not run.

Sign-off of d2_eco/pass1
------------------------

``signoff run signoff/lugger_ise.toml -D variant=d2_eco/pass1 -j 14 --out build/signoff/lugger_ise_d2_pass1 --record`` (commit c391b01, 1 h 25 min; runs/excerpts/d2_pass1_signoff.txt) gave

::

    SIGNOFF FAIL lugger_ise (not signed off): 23 passed; failed: routing, ir, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

routing and electrical fail only on their pending rows, which match nothing on this database. Its recorded figures are not in runs/signoff.csv, which stays d1_eco's, the A0 database of record (the second pass was not run). Against d1_eco:

.. list-table::
   :header-rows: 1

   * - check
     - d1_eco
     - d2_eco/pass1
   * - routing
     - 3 M4 spacing violations at the macro abutment
     - every item passes; fails only on the pending row, which matches nothing
   * - electrical
     - 8 slew pins, worst 0.3995 ns
     - every item passes; fails only on the pending row
   * - setup, SS, 1041.6 ps
     - -4.5 ps, 2 endpoints (hdr_valid into header.invalidate_remaining[5])
     - -12.3 ps, 2 endpoints (wr0_awready into the clock gate of channels[0]'s aw_skid_register slice 0, through a 106 ps hold buffer); +124.3 ps at TT, +188.8 ps at FF
   * - hold
     - SS +8.5 ps, FF -7.2 ps
     - SS +6.9 ps, TT +3.3 ps, FF +0.6 ps, met in func and shift
   * - static drop
     - 2.89% VDD, 1.71% VSS
     - 3.105% VDD (21.7 mV at the SRAM clock buffer of channels[2]'s track memory), over the 3% limit
   * - clk_core port skew (at most 52.1 ps)
     - 69.5 ps at SS (48 of 3,465 over), 65.6 at TT (73), 62.5 at FF (112)
     - 62.0 ps at SS (49 of 3,458 over), 57.0 at TT (5), 53.0 at FF (2); unpacker.window[1].block_register.slice[4].value[30] the latest at every corner; clock-pin slew and clk_fabric met
   * - power at TT, bench workload
     - 208.3 mW
     - 209.7 mW
   * - drc, lvs, equiv, rtl, gatesim, crossings, exceptions, constrained, sdc
     - pass
     - pass

The setup miss is the case that doc/design_review.rst records for wr3_wready: an input port into a clock gate's enable, whose clock pin stands before the register mean that the port budget counts from, here with a hold buffer on the port's net; the pass's setup repair at 1000 ps resizes and swaps thresholds only, and the second pass, which would repair it again on extracted parasitics, was not run. The static drop stands at the same point as d1_eco's worst (the B0 round's 2.997% also stood there); its cause is read below (The static drop at the SRAM clock buffers).

The static drop at the SRAM clock buffers
-----------------------------------------

Sign-off's VDD solution of d2_eco/pass1 (build/signoff/lugger_ise_d2_pass1/ir, VDD.voltage.csv with the instance powers of VDD.tcl) was read in bins. The top band above the last row of VDD bumps (y = 165 um, 40 um below the top edge) reads 1.3% to 1.5% at y = 180 um and 2% to 2.5% at the edge: the mesh feeding it from the bumps. On one rail, y = 203.31 um, the drop climbs from 2.0% at x = 226 um to 3.105% at x = 236 um, where the row segment ends at channels[2]'s track memory (fakeregfile_32x46, x = 237.2 to 243.3 um). The core grid's VDD M5 straps stand every 7.2 um; the next one after x = 230.45 um would lie over the macro, so the cells from there to the row's end are fed along the M1 and M2 followpin rails alone (sign-off's 1.268 and 0.832 ohm a square on 18 nm rails, about 28 ohm a micron together). At that end stands sram_clock_channels_2__channel_track_memory, the macro's clock buffer (BUFx12f), placed at the macro's clock pins by flow/sram_clock.tcl: 29.3 uW on the bench workload against about 1 uW for the output buffers beside it, so some 42 uA over 5.3 um of rail, about 6 mV, which is the spike. The other three track-memory buffers on the top edge read 2.34% to 2.78% the same way, and the 18 other SRAM clock buffers, inside the block, 1.1% to 1.3%.

The fix is at the buffer: eco/supply_place.tcl (commit 56af4b1), a step of both A0 passes (ECO_SUPPLY_PLACE), moves each SRAM clock buffer whose cell spans no VDD M5 strap along its row to the nearest site where it spans one, within 10 um and clear of fixed cells, locks it there through the pass's detailed placement, which legalizes the cells it lands on, and routes the nets of both again. Tried alone on d2_eco/pass1's database, it moved all 22 buffers (the four track-memory ones 4.5 to 5.3 um back from the row end, the rest 0.05 to 4.8 um), and the legalizer moved 30 cells, 3.3 um at most. The macro clock arrival changes by the wire of those few microns.

The second A0 pass (d2_eco)
---------------------------

``make a0-finish FLOW_VARIANT=d2 NUM_CORES=12`` (commit 56af4b1) read d2_eco/pass1's database with its extracted SPEF:

::

    timing before slow setup: worst -17.0 ps, total -23.1 ps
    timing before fast hold: worst -0.1 ps, total -0.1 ps
    [INFO FLW-0982] eco: clk_core: 3412 port registers, mean 385.7 ps at the slow corner, 82 beyond 45.0 ps
    [INFO FLW-0991] eco: clk_core: 7 of 3412 port registers beyond 45.0 ps of the mean 385.1 ps after the taps, worst 45.4 ps (estimate)
    [INFO FLW-0992] eco: 10 clock buffers added.
    eco: supply: 22 SRAM clock buffers moved onto VDD straps
    [INFO FLW-0999] eco: slew start: 1 nets over 288 ps, 1 cells resized or added
    [INFO RSZ-0032] Inserted 52 hold buffers.
    timing repair slow setup: worst -7.5 ps, total -8.7 ps
    timing repair slow hold: worst 19.0 ps, total 0.0 ps
    timing repair fast hold: worst 8.6 ps, total 0.0 ps
    eco: 139 cells placed, 377 nets to reroute

On the extracted parasitics the first pass's taps read later than its estimate had: 82 clk_core port registers stood beyond the 45 ps aim (the header's port_data registers the latest, about 439 ps against the mean of 385.7), where the first pass's estimate had left 6. The pass moved 40 clock pins (its limit) and added 10 buffers, leaving 7 beyond the aim in its estimate. The figures before and after repair are at the flow's 1000 ps, placement estimates for the new nets.

The detailed route stopped after 5 minutes with DRT-1231 at prefetch.g_bank[0].high.memory/wd_in[176], the macro at which the first pass had stopped too (wd_in[16] and [17]); the pass took 37 min 36 s and 32.7 GB. ``make eco-route-again ECO_DIR=build/flow/results/asap7/lugger_ise/d2_eco NUM_CORES=14`` destroyed the wires of the macro's 520 nets and routed in a fresh session with no violation (3,040 after the first iteration, then 89, 34, 2, 2 and 0; 21 min 27 s, 26.7 GB). The A0 recipes now call that route by themselves when a pass stops so (commit 56af4b1). d2_eco is the A0 database of record from here on.

Sign-off of d2_eco
------------------

``signoff run signoff/lugger_ise.toml -D variant=d2_eco -j 8 --out build/signoff/lugger_ise --record`` (commit 56af4b1, 1 h 33 min beside the B0 round's route; runs/excerpts/d2_eco_signoff.txt) gave

::

    SIGNOFF FAIL lugger_ise (not signed off): 24 passed; failed: routing, slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

routing, slack and electrical passed every item and failed only on their pending rows, which matched nothing and are removed (commit d2814a4). Its figures are in runs/signoff.csv. Against the first pass:

.. list-table::
   :header-rows: 1

   * - check
     - d2_eco/pass1
     - d2_eco
   * - setup at 1041.6 ps
     - -12.3 ps at SS (wr0_awready into channels[0]'s aw_skid_register gate)
     - +0.2 ps at SS (wr3_awready into channels[3].channel.aw_skid_register.slice[0]'s gate clone), +125.2 ps at TT, +188.8 ps at FF; shift met by over 4 ns
   * - hold
     - SS +6.9, TT +3.3, FF +0.6 ps
     - SS +10.4, TT +5.1, FF +2.6 ps (header.check into header.port_data's SI, a scan link), func and shift
   * - data slew and capacitance
     - pass
     - pass: worst slew 0.2926 ns at SS (limit 0.32), capacitance 16.89 fF (limit 23.04)
   * - static drop
     - VDD 3.105%, VSS 1.69%
     - VDD 2.530% (17.7 mV at channels[2]'s track memory itself), VSS 1.691%; map in runs/excerpts/d2_eco_ir_map.txt
   * - clk_core port skew (at most 52.1 ps)
     - 62.0 / 57.0 / 53.0 ps at SS / TT / FF (49, 5, 2 over)
     - 62.2 / 57.2 / 53.2 ps (35, 5, 2 over of 3,458); unpacker.window[1].block_register.slice[4].value[30] the latest at every corner
   * - clock-pin slew at TT
     - pass
     - 49.5 ps (limit 60)
   * - routing
     - 0 violations
     - 0 violations, 1,544,970 um of wire, 1,493,642 vias
   * - power at TT, bench workload
     - 209.7 mW
     - 209.7 mW (130.5 mW in the macros, an estimate from their Liberty views)
   * - cells
     - 135,269
     - 135,373 placed (54.7% of the core, macros included)

The static drop fell by 0.575 points where the SRAM clock buffer stood; the worst point is now in the track memory macro's own pins, at the top band that the bumps feed from 40 um away.

The port skew is where the finishing passes could not see it. Sign-off counts 3,458 clk_core port registers; the passes' trace (eco/clock_ports.tcl) left every scan port out and found 3,412. The latest register at every corner, unpacker.window[1].block_register.slice[4].value[30] (434.4 ps at SS against the mean of 372.2), is the first flop of scan chain 17, a port register only by its SI from scan_in[17]. The trace now counts the scan chains' data ports (scan_in to SI, scan_out from the last flop) and leaves scan_en and scan_mode out (commit 565ac92). A trial of the clock steps on d2_eco (ECO_TRIAL, 8 threads) then found sign-off's 3,458 registers, 95 of them beyond the 45 ps aim where it had seen 82; its moves and 22 taps left 21 beyond, the worst 49.3 ps in its estimate. The scan heads behind the unpacker's clock gates (466.3 ps in the round's own derated figures) take taps from their gate's own net.

Own checks on d2_eco
--------------------

``make -k own-checks FLOW_VARIANT=d2 FINAL_RESULTS=... GATE_ODB=... SLVT_ODB=... FLOORPLAN_ODB=...`` on d2_eco (commit 56af4b1):

- floorplan: 0 failures, 47.97% at the start, 54.7% placed;
- SLVT share: 3.6% of 135,373 cells (L 44,893, R 85,574, SL 4,906), limit 28%;
- scan shift: PASS, 64 chains, 24,690 scan flops, 459 shift cycles;
- four-state reset: PASS, 19 control outputs, 280 samples over two resets;
- clock insertion (30 ps window, flow SPEF, no derating): 1,201 misses at SS and 1,099 at FF. clk_core's 22,914 registers arrive at 310.3 to 488.5 ps (mean 372.2) at SS, its port registers at 316.3 to 413.0 ps around their mean of 358.1; at FF the registers span 181.3 to 340.8 ps. The check's port registers are those of the data ports (3,412), as the passes' trace had them before commit 565ac92.

The rounds' port budgets
------------------------

The B0 round on d2_eco repaired setup at 1000 ps to +10.8 ps at SS in its own figures, and sign-off found wr3_awready into channels[3].channel.aw_skid_register.slice[0].gate.gate_clone_1's enable at -19.4 ps (below, B0 on d2_eco). The constraints count each port's budget from the register nearest the mean clock arrival (the sign-off tool's at_mean_arrival, constraints/lugger_ise_common.sdc), and that register is picked when the SDC is read. eco/round.tcl read the SDC before the SPEF, so it picked on unannotated arrivals. The same path on b0/round1's database, the SDC read before and after the SPEF, in two sessions (2 threads each):

::

    before: reference completion.compare[0].entry_register.slice[0].value[13] at 366.9 ps, input external delay to 866.9 ps, slack +16.2 ps (MET)
    after:  reference channels[0].channel.entry[1].entry_register.slice[5].value[35] at 399.5 ps, input external delay to 899.5 ps, slack -16.4 ps (VIOLATED)

Sign-off's reference arrived at 402.4 ps and gave -19.4 ps. On this database the round's figure for the path was 32.6 ps better than with the SDC after the SPEF. The earlier rounds read the SDC the same way; d2_eco/pass1's -12.3 ps at wr0_awready and d1_eco's -4.5 ps at hdr_valid were port paths too, though neither was timed again in this way. The rounds now read the SDC after the SPEF (commit c350b4f).

B0 on d2_eco
------------

``make eco FLOW_VARIANT=d2 ECO_FROM=d2_eco ECO_ROUNDS=1 ECO_THREADS=6`` (commit 56af4b1) ran the B0 round on d2_eco beside d2_eco's sign-off:

::

    timing before slow setup: worst -3.8 ps, total -3.8 ps
    timing repair slow setup: worst 10.8 ps, total 0.0 ps
    timing repair fast hold: worst 8.6 ps, total 0.0 ps
    eco: 33 cells placed, 66 nets to reroute
    eco: detailed route not run, 24 GB available and 25 GB needed

It stopped at its memory guard with the sign-off alongside, after 9 min 20 s. eco/route_again.tcl now routes such a round from its global-route database with nothing destroyed (commit 5d8a4e1): ``make eco-route-again ECO_DIR=build/flow/results/asap7/lugger_ise/b0/round1 NUM_CORES=6`` routed it with no violation (183, 2 and 0 after the first three iterations; 34 min 11 s, 24.8 GB). ``make eco-touched``: 33 added and 5 resized, 38 of 135,395 A0 instances (0.028%, limit 4%); SLVT share 3.6% of 135,406 cells (limit 32%).

``signoff run signoff/lugger_ise_b0.toml -D a0=d2_eco -D round=round1 -j 6 --out build/signoff/lugger_ise_b0 --record`` (commit c67e063, 1 h 27 min; runs/excerpts/b0_d2_eco_signoff.txt) gave

::

    SIGNOFF FAIL lugger_ise_b0 (not signed off): 27 passed; failed: slack; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check at 1000 ps
     - b0/round1 on d1_eco
     - b0/round1 on d2_eco
   * - setup
     - +4.4 ps at SS
     - -19.4 ps at SS on 3 endpoints (wr3_awready into channels[3].channel.aw_skid_register.slice[0].gate.gate_clone_1's enable), +106.4 ps at TT, +170.7 ps at FF
   * - hold
     - SS +7.1, FF +1.1 ps
     - SS +24.2, TT +16.2, FF +8.8 ps
   * - data slew
     - 7 pins over, worst 0.3282 ns
     - 0 pins over, worst 0.2872 ns
   * - routing
     - 3 violations (A0's)
     - none
   * - clk_core port skew (at most 50.0 ps)
     - 69.4 ps at SS (85 over)
     - 62.2 ps at SS (261 of 3,458 over), 57.2 at TT (5), 53.2 at FF (6)
   * - static drop
     - 2.997% VDD
     - 2.616% VDD, 1.734% VSS
   * - power at TT
     - 214.9 mW
     - 216.2 mW
   * - frozen, equiv, rtl, gatesim, drc, lvs
     - pass
     - pass

The setup miss is the one the round timed at +10.8 ps. The round read its SDC before the SPEF and so counted the port's budget from an earlier register than sign-off does (The rounds' port budgets, above). With the SDC read after the SPEF, the same path reads -16.4 ps in the round's own timing, which a B0 round can repair by sizing: in sign-off's path, the port's input buffer (BUFx2, 61 ps into 29 fF) and an OR3x1 (125 ps) take most of the delay. A second B0 round with the corrected script was not run on this database. The port skew is A0's tree, which B0 keeps, against the 50.0 ps that 5% of the B0 period allows; the rows lugger_ise_b0:slack and lugger_ise_b0:clocks of signoff/pending stand for both.

A third A0 pass with both corrections (d2_eco3, a trial)
--------------------------------------------------------

``make a0-finish FLOW_VARIANT=d2 A0_VARIANT=d2_eco3 A0_FINISH_FROM=build/flow/results/asap7/lugger_ise/d2_eco NUM_CORES=8`` (commit c350b4f: the scan ports counted, the SDC read after the SPEF) ran the finishing pass once more on d2_eco. It is a trial: `make a0-eco` runs two passes, not three, so no clean `make signoff` gives this database.

::

    timing before slow setup: worst -16.4 ps, total -43.2 ps
    [INFO FLW-0982] eco: clk_core: 3458 port registers, mean 385.9 ps at the slow corner, 95 beyond 45.0 ps
    [INFO FLW-0991] eco: clk_core: 21 of 3458 port registers beyond 45.0 ps of the mean 385.1 ps after the taps, worst 49.3 ps (estimate)
    [INFO FLW-0992] eco: 22 clock buffers added.
    eco: supply: 0 SRAM clock buffers moved onto VDD straps
    [INFO RSZ-0032] Inserted 17 hold buffers.
    timing repair slow setup: worst -4.7 ps, total -4.7 ps
    timing repair fast hold: worst 10.1 ps, total 0.0 ps
    eco: 70 cells placed, 164 nets to reroute
    eco: detailed route not run, 23 GB available and 25 GB needed

With the SDC read after the SPEF, d2_eco's setup at 1000 ps reads -16.4 ps where the second pass had read -3.8. The pass took 15 min 33 s to its memory guard (B0's sign-off ran alongside) and was routed from a fresh session (``make eco-route-again ... NUM_CORES=8``, 28 min 25 s, 25.1 GB, 698, 19, 3 and 0 violations). Its sign-off (``signoff run signoff/lugger_ise.toml -D variant=d2_eco3 -j 6 --out build/signoff/lugger_ise_d2_eco3``, 1 h 15 min; its --record output was not kept, so runs/signoff.csv stays d2_eco's):

::

    SIGNOFF FAIL lugger_ise (not signed off): 26 passed; failed: slack; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
            fail hold/func/FF: -0.006443 ns (at least 0), header.check[115]$_DFF_P_/QN to header.port_data[125]$_DFF_P_/SI; 1 of 52658 endpoints miss, by 0.006443 ns in all
            fail port_skew/func/SS/clk_core: 0.060863 ns (at most 0.05208), payload.main_register.slice[6].value[7]$_DFF_P_/CLK at 0.3116, mean 0.3725; 39 of 3458 port registers over
            fail slew/func/TT: 87.543 ps (at most 60), csr.counters[5].event_count[0]$_SDFF_PN0_/CLK; 3 of 24702 pins over

.. list-table::
   :header-rows: 1

   * - check
     - d2_eco
     - d2_eco3
   * - clk_core port skew, SS / TT / FF (at most 52.1 ps)
     - 62.2 / 57.2 / 53.2 ps (35, 5, 2 over)
     - 60.9 / 50.2 / 45.2 ps (39, 0, 0 over); the worst at SS is now early, payload.main_register.slice[6].value[7]
   * - clock-pin slew at TT
     - 49.5 ps
     - 87.5 ps at csr.counters[5].event_count[0] (3 pins over)
   * - setup at 1041.6 ps
     - +0.2 ps at SS
     - +7.0 ps at SS, +125.7 at TT, +188.8 at FF
   * - hold
     - +10.4 / +5.1 / +2.6 ps
     - +7.3 ps at SS, -1.3 ps at TT and -6.4 ps at FF on one scan link (header.check[115] into header.port_data[125]'s SI)
   * - static drop, power, routing, electrical
     - 2.530%, 209.7 mW, 0 violations, pass
     - 2.530%, 209.8 mW, 0 violations, pass

The scan heads and tails are now within reach: clk_core meets the port-skew limit at TT and FF for the first time, and the late tail that bounded every earlier pass is gone. Three new misses came with the pass, each traced to a step that trusts a placement estimate. csr.counters[5].event_count[0], a port register only through the scan chain, was moved from clknet_2_3__leaf_clk_core_group_67 (449.7 ps) to clknet_2_0__leaf_clk_core_group_72 within the 30 um reach, and the leaf move does not check the slew of the net it lands on. The hold miss is a scan link into a header port register whose clock the pass moved later, which its repair had left at +10.1 ps on estimates. The early payload.main_register.slice[6] registers were left by the pass's 40-move limit (FLW-0984), and its taps step, on estimates, found no early register beyond the aim to delay. A fourth pass on d2_eco3's extracted parasitics, with the slew of each leaf checked after the moves, is the next step and was not run. d2_eco stays the A0 database of record.

The B0 round on d2_eco3 (a trial)
---------------------------------

``ECO_ROUTE_GB=20 make eco FLOW_VARIANT=d2 ECO_FROM=d2_eco3 ECO_VARIANT=b0_eco3 ECO_ROUNDS=1 ECO_THREADS=6`` (commit c350b4f, 41 min 53 s with its detailed route, 29.4 GB) is the first B0 round that reads the SDC after the SPEF:

::

    timing before slow setup: worst -33.4 ps, total -368.9 ps
    timing before fast hold: worst -6.4 ps, total -6.4 ps
    timing repair slow setup: worst 11.8 ps, total 0.0 ps
    timing repair fast hold: worst 10.1 ps, total 0.0 ps
    eco: 21 cells placed, 43 nets to reroute
    eco: 0 routing violations after the detailed route
    eco_touched: 24 of 135453 A0 instances touched (0.018%), limit 4%

SLVT share 3.6% of 135,448 cells. Its sign-off (``signoff run signoff/lugger_ise_b0.toml -D a0=d2_eco3 -D variant=b0_eco3 -D round=round1 -j 8 --out build/signoff/lugger_ise_b0_eco3``, not recorded) passed every slack item at every corner and mode, failing only on the pending row lugger_ise_b0:slack, which stands for b0/round1 on d2_eco:

::

    FAIL  slack        42 of 43 items passed, 997 s
            fail pending/*: nothing fails under the pending row lugger_ise_b0:slack: remove the row

In its timing tables the worst setup endpoint at SS is fetch.refill_data[117] from rd_rdata[117] at +12.1 ps, and wr3_awready into the gate clone that missed by 19.4 ps on d2_eco is met; hold is +17.7, +13.1 and +8.8 ps at SS, TT and FF. So a B0 round whose port budgets count from sign-off's reference meets setup at 1000 ps on this database, from -33.4 ps before its repair. The run ended

::

    SIGNOFF FAIL lugger_ise_b0 (not signed off): 27 passed; failed: slack, record; open: clocks; not applicable: antenna, rebuilt, levels, faults
            fail port_skew/func/SS/clk_core: 0.060863 ns (at most 0.05), payload.main_register.slice[6].value[7]$_DFF_P_/CLK at 0.3116, mean 0.3725; 293 of 3458 port registers over
            fail port_skew/func/TT/clk_core: 0.050189 ns (at most 0.05), header.port_data[58]$_DFF_P_/CLK at 0.3296, mean 0.2794; 1 of 3458 port registers over
            fail slew/func/TT: 88.211 ps (at most 60), csr.counters[5].event_count[0]$_SDFF_PN0_/CLK; 3 of 24702 pins over
            fail setup_slack_ns: 0.012055, recorded as -0.019353 (within 0.02)

with the clocks of d2_eco3's frozen tree and a record check that compares with b0/round1's recorded figures, since this trial was not recorded.

The port registers' mean: a fourth A0 pass (d2_eco4)
----------------------------------------------------

Sign-off's clocks check counts each port register's skew from the mean clock arrival of all the clock's registers, the same mean that the SDC's at_mean_arrival picks its reference register by (sign-off's timing tables name it: lanes[3].element_lane.write_register.slice[3].value[19] at 372.5 ps at SS on d2_eco3, the mean of 22,892 clk_core registers). The finishing passes took the mean of the port registers alone. Read from the sink arrivals of d2_eco3's sign-off (timing/func/SS), the 3,458 clk_core port registers averaged 358.3 ps at SS, 14.2 ps before sign-off's mean, so the passes centred them on the wrong time: against their own mean they spanned -46.7 to +72.9 ps and looked late, against sign-off's -60.9 to +58.7 ps, with 287 more than 50 ps early. Nearly all of the early ones hang under one branch, clkbuf_3_5_0_clk_core, whose 2,662 registers arrived 62.6 to 5.3 ps before the mean (its 706 port registers 60.9 to 25.1 ps before it), with a few more leaves under clkbuf_3_4_0_clk_core. A whole subtree early by about the same time is a tree's imbalance, which a delay at its root mends, not a leaf move per register.

The round's own timing at SS agrees with sign-off's about the mean to within 2.1 ps per register (standard deviation of the difference of deviations over the 22,892 clk_core registers, 1.7 ps over the port registers, on d2_eco3 with the flow's SPEF against sign-off's extraction), while it reads every arrival 7.7% longer (401.1 ps for 372.5), derates included; so its 45 ps aim is about 42 ps of sign-off's.

Commit d8f5166 changes the clock steps of the finishing pass:

- eco/clock_ports.tcl and eco/clock_taps.tcl count from the mean of all the clock's registers;
- eco/clock_shift.tcl (new, ahead of the leaf moves) walks the tree from the port down and puts a BUFx2 ahead of each buffer or clock gate whose port registers are all early and would all stay within the aim once delayed, measuring the shift after each of its three passes;
- a leaf move lands only on a leaf whose driver is within 30 um of the register (the 99th percentile of that distance on d2_eco3), after the move of d2_eco3 that put csr.counters[5].event_count[0] 55 um from its driver and its clock pin at 87.5 ps of slew;
- make a0-eco runs A0_PASSES passes (4), each finishing pass on the previous one's routed database.

A trial of these clock steps on d2_eco3 (ECO_TRIAL=1, no repair or route):

::

    [INFO FLW-1012] eco: clock shift pass 1: clk_core: 669 of 3458 port registers more than 45.0 ps before the mean 401.1 ps
    [INFO FLW-1014] eco: clock shift: eco_shift_trial4_4 ahead of clkbuf_3_5_0_clk_core, 706 port registers from -66.4 to -25.9 ps about the mean
    [INFO FLW-1015] eco: clock shift pass 1: clk_core: 4 buffers moved their subtrees by 11.4 ps on average at the slow corner (estimate)
    [INFO FLW-1014] eco: clock shift: eco_shift_trial4_8 ahead of eco_shift_trial4_4, 706 port registers from -54.0 to -13.5 ps about the mean
    [INFO FLW-1016] eco: clock shift: clk_core: 22 early and 6 late of 3458 port registers beyond 45.0 ps of the mean 405.9 ps after the shifts (estimate)
    [INFO FLW-1017] eco: clock shift: 9 buffers added.
    [INFO FLW-0983] eco: moved 5 port register clock pins.
    [INFO FLW-0986] eco: 5 clock pins of clknet_2_0__leaf_clk_core_group_72 behind eco_clock_trial4_1 for slew
    [INFO FLW-0991] eco: clk_core: 1 of 3458 port registers beyond 45.0 ps of the mean 405.9 ps after the taps, worst 50.5 ps (estimate)
    timing clock_taps slow setup: worst -17.8 ps, total -88.7 ps

The clock steps took 32 minutes of the trial, most of it in reading the SPEF again after each step.

``make a0-finish FLOW_VARIANT=d2 A0_VARIANT=d2_eco4 A0_FINISH_FROM=build/flow/results/asap7/lugger_ise/d2_eco3 NUM_CORES=12`` at commit d8f5166 ran the same clock steps (the same lines as the trial), then repaired and routed in one session: 34 min 3 s in all, 33.8 GB at its peak, 14 clock buffers (9 shift buffers, 5 taps), 25 hold buffers, 176 cells placed and 347 nets routed again with no violation left.

::

    timing clock_taps slow setup: worst -17.8 ps, total -88.7 ps
    timing clock_taps fast hold: worst -4.0 ps, total -42.3 ps
    [INFO RSZ-0032] Inserted 25 hold buffers.
    timing repair slow setup: worst 5.6 ps, total 0.0 ps
    timing repair fast hold: worst 10.0 ps, total 0.0 ps
    eco: 0 routing violations after the detailed route

Its sign-off (``signoff run signoff/lugger_ise.toml -D variant=d2_eco4 -j 8 --out build/signoff/lugger_ise_d2_eco4``) was stopped after 28 minutes, once its slack check had failed, to free the machine for the fifth pass; the routing and clocks checks did not run, and nothing was recorded. The checks that ended passed, but for slack:

::

    PASS  equiv        6 of 6 items passed, 168 s
    PASS  rtl          6 of 6 items passed, 467 s
    PASS  electrical   13 of 13 items passed, 1032 s
    FAIL  slack        38 of 42 items passed, 1039 s
            fail hold/func/TT: -0.001941 ns (at least 0), completion.compare[0].entry_register.slice[0].value[14]$_DFF_P_/QN to keys.result_base[57]$_DFF_P_/SI; 2 of 52658 endpoints miss, by 0.002618 ns i
            fail hold/func/FF: -0.004396 ns (at least 0), lanes[0].element_lane.select_register.slice[4].value[14]$_SDFF_PP0_/QN to lanes[0].element_lane.address_register.slice[5].value[14]$_DFF_P_/D; 35 
    PASS  drc          3 of 3 items passed, 1628 s
    PASS  ir           2 of 2 items passed, 1669 s

Setup at SS is +10.1 ps at 1041.6 ps (csr.counters[7].event_count[2] into csr.counters[7].value[18]). From the timing tables that the run wrote before it was stopped (the sink arrivals of timing/func/CORNER, with d2_eco3's port-register list, the logic being the same), clk_core's port registers span -48.2 to +48.7 ps about the mean at SS, -40.0 to +44.6 at TT and -37.9 to +41.4 at FF, none beyond 50.0 ps; the worst clock-pin slew at TT is 49.7 ps (channels[1].channel.track.memory/rclk). These are read from the tables, not the clocks check's verdict, which did not run.

The 35 hold misses at FF are nearly all payload.main_register.slice[3] into the lanes' select registers, under the subtree that the shift buffers delayed: the pass had repaired them to +10.0 ps on its estimates, in which the parent nets of the new buffers keep their SPEF with the old pin (STA-1651) and the new nets are placement estimates.

A fifth pass with the clock tree left alone (d2_eco5)
-----------------------------------------------------

``make a0-finish FLOW_VARIANT=d2 A0_VARIANT=d2_eco5 A0_FINISH_FROM=build/flow/results/asap7/lugger_ise/d2_eco4 A0_FINISH_CLOCK=0 NUM_CORES=7`` repairs design rules, setup and hold on d2_eco4's extracted parasitics, with the clock steps off, so that its repair times the tree as routed. A first start with the clock steps on was stopped at its repair: its shift step had put a buffer ahead of clkbuf_1_1_0_clk_core, half of the tree (2,271 port registers), which moved the mean by 11.4 ps and took setup at 1000 ps from -30.2 to -48.6 ps, for a tree that d2_eco4's tables already showed within the limits. make a0-eco now ends with such a pass (A0_PASSES = 5, clock steps in the first A0_CLOCK_PASSES = 4).

::

    timing before fast hold: worst -4.4 ps, total -62.9 ps
    [INFO RSZ-0032] Inserted 27 hold buffers.
    timing repair slow setup: worst 10.3 ps, total 0.0 ps
    timing repair fast hold: worst 10.1 ps, total 0.0 ps
    eco: 157 cells placed, 302 nets to reroute
    eco: detailed route not run, 23 GB available and 25 GB needed

The memory guard stopped its detailed route, since d2_eco4's sign-off was running beside it; it was routed from a fresh session (``make eco-route-again ECO_DIR=build/flow/results/asap7/lugger_ise/d2_eco5 NUM_CORES=12``).

``make eco-route-again`` routed d2_eco5 in 17 min 39 s at 12 threads (25.8 GB, 5 violations after the first iteration, 0 at the end). In a session on the routed d2_eco5 with its extracted parasitics, the worst hold at FF is still the worst endpoint of d2_eco4:

::

    timing before fast hold: worst -4.2 ps, total -4.2 ps
    Endpoint: lanes[0].element_lane.address_register.slice[5].value[14]$_DFF_P_
      -4.2   slack (VIOLATED)

The fifth pass had not touched it (its cell _081484_ and nets are as in d2_eco4), though its own report after the hold repair read every endpoint at FF at +10.1 ps or more; a session that reads d2_eco5 as the round does and runs the same hold repair finds 5 endpoints under the 10 ps margin, this one among them, and mends it with one HB4xp67 (+51.8 ps). Why the fifth pass's repair passed it by was not found. d2_eco5's sign-off was started (``--out build/signoff/lugger_ise_d2_eco5``) and stopped after 17 minutes, its slack check not yet reached, to make room for a sixth pass; and the B0 round on d2_eco5 stopped in its design-rule repair after hold with RSZ-0074 (a net split by a hold buffer had no global route to build its tree from), which the round now meets by running that repair again on placement estimates (commit aa84962).

A sixth pass (d2_eco6)
----------------------

``make a0-finish FLOW_VARIANT=d2 A0_VARIANT=d2_eco6 A0_FINISH_FROM=build/flow/results/asap7/lugger_ise/d2_eco5 A0_FINISH_CLOCK=0 NUM_CORES=12`` at commit aa84962:

::

    timing before fast hold: worst -4.2 ps, total -4.2 ps
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: design-rule repair after hold stopped (RSZ-0074); again on placement estimates
    timing repair slow setup: worst 10.3 ps, total 0.0 ps
    timing repair fast hold: worst 8.8 ps, total 0.0 ps
    eco: 4 cells placed, 8 nets to reroute
    eco: 0 routing violations after the detailed route

29 min 40 s in all, 31.3 GB at its peak (39 violations after the first iteration of the detailed route, 0 after the second). d2_eco6 is the A0 database of record: it was made pass by pass as this record gives, d2_eco/pass1 and d2_eco at commits 99cd10a and 56af4b1, d2_eco3 at c350b4f, d2_eco4 at d8f5166, d2_eco5 at 5ec0211 and d2_eco6 at aa84962. make a0-eco at 1db6ac5 or later runs the same six passes on one flow run with the current scripts (the clock steps in the first four, and the subtree delay in each of them), which no run has yet done end to end.

A first sign-off of d2_eco6 (``signoff run signoff/lugger_ise.toml -D variant=d2_eco6 -j 8 --out build/signoff/lugger_ise_d2_eco6 --record``) was stopped after 21 minutes, its slack check passed, to start it again with the pending row lugger_ise:clocks removed: its timing tables read the port registers within the limit at every corner (the same spans as d2_eco4's, -48.2 to +48.7 ps at SS), and a row that matches no failure fails the run. Its --record output was not kept.

The B0 round on d2_eco6
-----------------------

``ECO_ROUTE_GB=18 make eco FLOW_VARIANT=d2 ECO_FROM=d2_eco6 ECO_VARIANT=b0_eco6 ECO_ROUNDS=1 ECO_THREADS=6`` at commit 1db6ac5 (38 min 13 s, 29.9 GB, beside the A0 sign-off):

::

    timing before slow setup: worst 10.3 ps, total 0.0 ps
    timing before fast hold: worst 8.8 ps, total 0.0 ps
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    eco: design-rule repair after hold stopped (RSZ-0074); again on placement estimates
    eco: 0 cells placed, 0 nets to reroute
    eco: 0 routing violations after the detailed route
    timing after slow setup: worst 10.3 ps, total 0.0 ps
    timing after fast hold: worst 8.9 ps, total 0.0 ps
    eco_touched: 0 of 135778 A0 instances touched (0.000%), limit 4%

The A0 passes repair setup against 1000 ps, so the round found setup met at 1000 ps on d2_eco6 and changed nothing; the one endpoint under its 10 ps hold margin (8.8 ps at FF) got no buffer. The round still routed the whole block again, with no net changed, and wrote its database, netlist, SPEF and GDS (b0_eco6/round1).

A0 sign-off of d2_eco6: SIGNOFF PASS
------------------------------------

``signoff run signoff/lugger_ise.toml -D variant=d2_eco6 -j 8 --out build/signoff/lugger_ise_d2_eco6 --record`` at commit cf30b9c (1 h 26 min, beside the B0 round and its sign-off; excerpt in runs/excerpts/d2_eco6_signoff.txt, drop map in runs/excerpts/d2_eco6_ir_map.txt, figures in runs/signoff.csv):

::

    PASS  slack        42 of 42 items passed, 1350 s
    PASS  clocks       22 of 22 items passed, 5176 s
    SIGNOFF PASS lugger_ise: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - d2_eco (the previous A0 database)
     - d2_eco6
   * - clk_core port skew, SS / TT / FF (at most 52.1 ps)
     - 62.2 / 57.2 / 53.2 ps (35, 5, 2 over)
     - 48.7 / 44.6 / 41.4 ps (0 over); the farthest unpacker.window[2].block_register.slice[4].value[23], late
   * - clock-pin slew at TT
     - 49.5 ps
     - 49.5 ps (keys.way_valid[101][1])
   * - setup at 1041.6 ps, SS / TT / FF
     - +0.2 / +125.2 / +188.8 ps
     - +31.2 / +139.2 / +188.8 ps; at SS wr1_wready into channels[1].channel.w_skid_register.slice[2]'s gate
   * - hold, SS / TT / FF
     - +10.4 / +5.1 / +2.6 ps
     - +16.3 / +11.2 / +8.0 ps
   * - clk_core register mean at SS / TT / FF
     - 372.2 / 279.3 / 229.6 ps
     - 377.7 / 283.1 / 232.4 ps
   * - static drop VDD / VSS, power at TT
     - 2.530% / 1.691%, 209.7 mW
     - 2.530% / 1.691%, 209.9 mW
   * - cells, wire, router violations
     - 135,373, 1,544,970 um, 0
     - 135,756, 1,546,512 um, 0

The project's own checks on d2_eco6 (``make -k own-checks FLOW_VARIANT=d2 FINAL_RESULTS=... GATE_ODB=... SLVT_ODB=... FLOORPLAN_ODB=...`` with the d2_eco6 database): floorplan 0 failures (54.7% placed), SLVT 3.6% of 135,756 cells, scan shift PASS through all 64 chains (459 shift cycles), four-state reset PASS, and clock insertion 590 failures at SS and 561 at FF against its 30 ps window (1,201 and 1,099 on d2_eco), which stays a row of signoff/pending.

B0 sign-off of b0_eco6/round1: SIGNOFF PASS
-------------------------------------------

``signoff run signoff/lugger_ise_b0.toml -D a0=d2_eco6 -D variant=b0_eco6 -D round=round1 -j 6 --out build/signoff/lugger_ise_b0_eco6 --record`` at commit cf30b9c, with the pending rows lugger_ise_b0:slack and lugger_ise_b0:clocks removed before it started (1 h 25 min beside the A0 sign-off; excerpt in runs/excerpts/b0_eco6_signoff.txt, figures in runs/signoff.csv):

::

    PASS  frozen       9 of 9 items passed, 608 s
    PASS  slack        42 of 42 items passed, 1050 s
    PASS  clocks       22 of 22 items passed, 4992 s
    SIGNOFF PASS lugger_ise_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

At 1000 ps setup is +11.6 ps at SS (wr1_wready into channels[1].channel.w_skid_register.slice[2]'s gate, the A0 worst path), +119.6 ps at TT and +177.6 ps at FF; hold +16.3, +11.2 and +8.0 ps; clk_core's port registers within 48.7, 44.6 and 41.4 ps of the mean against 50.0 ps, 1.3 ps of margin at SS; clock-pin slew 49.5 ps at TT; no data pin over the slew or capacitance limit; 216.4 mW at TT on the workload at 1000 ps; static drop 2.616% on VDD and 1.734% on VSS; the frozen logic, clock tree, pins, pin order, outline and supply layers with 0 changes. B0's SLVT share is 3.6% of 135,756 cells (``openroad -python -exit scripts/slvt_share.py .../b0_eco6/round1/6_final.odb 32``).

The B0 database is A0's, routed again: the A0 passes already repair setup against 1000 ps, so the round's timing at 1000 ps found nothing to mend, and the 4% budget of touched instances is unspent.
