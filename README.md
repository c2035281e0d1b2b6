# Lugger-ISE

Lugger-ISE is the receive-side indexed scatter engine of a 400 Gb/s RDMA NIC. It takes put requests (a region key, an index array and a count), reads the index array ahead of the payload over a 512-bit AXI4 read master, checks every element's address against the region's bound and write permission, and writes the elements from the 512-bit payload stream to base plus index times size over four 256-bit AXI4 write masters. A completion is returned for every put, in order, once all its writes have been answered. The block is one flat level, `lugger_ise`, in ASAP7, with 22 SRAM macros, a core clock of 960 MHz (A0) and 1.0 GHz after timing ECO (B0).

![routed layout of run d1_eco (the A0 database), signal wiring on M5 (green), M6 (orange) and M7 (cyan); drawn by flow/layout_image.py from its DEF](runs/images/routed.png)

The design is **not signed off**, and release 1.0 has not been made: no `make signoff` has yet run end to end from a clean checkout of one commit. The figures below come from run d1 (the frozen RTL of `83af870` through the flow to GDS at commits `2c0aadd` and `a10c193`, every stage at 12 threads), its second A0 finishing round d1_eco (commit `6aee2a9`, the A0 database) and the B0 timing round b0/round1 on it (commit `6aee2a9`), each signed off in both modes (runs/d1.rst):

- A0, `signoff run signoff/lugger_ise.toml -D variant=d1_eco`: `SIGNOFF FAIL lugger_ise (not signed off): 22 passed; failed: drc, lvs, record; open: routing, slack, clocks, electrical`. drc and lvs pass on every item and failed only on their pending rows, now removed; record failed on the cell area, recorded again from the same database (runs/excerpts/d1_eco_signoff.txt, `runs/signoff.csv`).
- B0, `signoff run signoff/lugger_ise_b0.toml -D a0=d1_eco -D round=round1`: `SIGNOFF FAIL lugger_ise_b0 (not signed off): 24 passed; failed: routing, power, ir, clocks, electrical`. Slack, frozen, equivalence, RTL correspondence, the gate-level bench, drc and lvs pass. routing, clocks and electrical failed for want of B0 rows in `signoff/pending`, now added; power and ir failed because the B0 configuration ran the bench's workload at the A0 period, which it now passes the B0 period (`+period_ns=1.0`), and they were run again: `signoff run signoff/lugger_ise_b0.toml -D a0=d1_eco -D round=round1 --only power,ir --record` passes both (214.9 mW; static drop 2.997% on VDD, 1.749% on VSS). (runs/excerpts/b0_round1_signoff.txt).

Since those runs the floorplan has changed: the read-side macros now stand 96 nm above the prefetch array (commit `37ac773`), and run d2, the frozen RTL through the whole flow at that commit (12 threads), routed with no violation, where runs a1, c6 and d1 each left the same three at the macro abutment; sign-off's routing check passes every item on run d2's flow database (`--only routing`, runs/excerpts/d2_routing_signoff.txt; runs/d2.rst). The A0 finishing round on run d2 has not given a usable database: its first pass (commit `99cd10a`) brought clk_core's port registers within the aim in its own estimate (6 of 3,412 just beyond 45 ps, from 314) and closed hold before routing, but its detailed route, retried twice in the same session after DRT-1231 stops, ended with 8,825 violations. Routed again from a fresh session on its global-route database (`make eco-route-again`, commit `3fb99b3`), it has no violation. Its sign-off (`signoff run signoff/lugger_ise.toml -D variant=d2_eco/pass1`, runs/d2.rst) passes routing and electrical on every item (the three abutment violations and d1_eco's 8 slew pins are gone), and drc, lvs, equivalence, RTL correspondence, the gate-level bench, crossings and power; hold is met at every corner (+0.6 ps at FF); setup misses by 12.3 ps at SS on 2 endpoints (wr0_awready into a clock gate's enable), the static drop on VDD is 3.105% against 3%; and clk_core's port skew is 62.0 ps at SS, 57.0 at TT and 53.0 at FF against 52.1 (49, 5 and 2 registers over; d1_eco: 69.5, 65.6, 62.5 with 48, 73 and 112): `SIGNOFF FAIL lugger_ise (not signed off): 23 passed; failed: routing, ir, electrical; open: slack, clocks`, routing and electrical failing only on pending rows that match nothing there (runs/excerpts/d2_pass1_signoff.txt). The second pass, which would repair both on extracted parasitics, was not run. The own checks on it pass, except clock insertion (1,206 misses at SS). The A0 and B0 figures below are therefore still those of d1_eco and b0/round1.

What keeps each level from SIGNOFF PASS (the rows of `signoff/pending`): 3 M4 spacing violations where the key-cache macros abut the prefetch macros in d1_eco (fixed in the flow by the gap, and routed clean in run d2, whose finishing round is not done); clk_core port registers up to 69.5 ps from their mean at SS against 52.1 ps (48 of 3,465); at A0, setup -4.5 ps and hold -7.2 ps on two endpoints each, and 8 pins over the data slew limit (worst 0.3995 ns); at B0, 7 pins over the data slew limit (worst 0.3282 ns); B0 meets slack at 1000 ps at every corner and mode. Equivalence, RTL correspondence, the gate-level bench, drc, lvs, crossings, ir and the frozen-database checks pass.

## Targets and measured results

Each figure names its run. Run d1 is the frozen RTL of `83af870` through the flow of `2c0aadd` (to placement) and `a10c193` (clock tree to GDS), every stage at 12 threads; run d1_eco is its second A0 finishing round at `6aee2a9` (12 threads), and b0/round1 the B0 timing round on it at `6aee2a9` (6 threads) (runs/d1.rst). Bench, coverage and mutant figures come from `make function` at `83af870` and agree with the sign-off runs. A0 sign-off figures are at 1041.6 ps, B0 at 1000 ps; flow figures at the flow's 1000 ps. Since `6aee2a9` the rounds share two procedures where the clock-tap step had copies (a trial of the clock steps on run d1 gave the same 55 buffers and taps); the floorplan check leaves fill and decap out of its utilization (and was run so on d1_eco), and the B0 configuration passes the bench the B0 period (its power and ir were run so). Since `37ac773` the read-side macros stand 96 nm higher, so the flow at this commit gives run d2's floorplan, not run d1's (d1, d1_eco and b0/round1 rebuild from a checkout of `6aee2a9`); the rounds fix slew on routed parasitics (eco/slew_fix.tcl), the A0 round runs in two passes with a hold cap of 4% and up to 64 taps a clock a pass, and the detailed route of a round can be run again from a fresh session (`make eco-route-again`). None of these changes has yet given a signed-off database.

| target | specification | A0 (run d1_eco) | B0 (b0/round1) |
|---|---|---|---|
| core clock | A0 960 MHz (1.0416 ns), B0 1.0 GHz, setup at SS with 5% OCV and 3% uncertainty | sign-off: -4.5 ps at SS on 2 of 52,652 endpoints (hdr_valid into header.invalidate_remaining[5]); +135.0 ps at TT, +182.2 ps at FF | sign-off at 1000 ps: +4.4 ps at SS, +116.7 at TT, +162.7 at FF, every mode met |
| fabric and register-port clocks | 1.05 GHz, 100 MHz | sign-off: met (the only setup misses are on clk_core) | sign-off: met |
| hold at SS and FF | 10 ps uncertainty | sign-off: +8.5 ps at SS, -7.2 ps at FF on 2 endpoints (prefetch.g_bank[2].poison[10] into read_poison); 10,661 hold buffers after run d1's global-route stage (aim about 5,000), 2,622 more in the finishing round | sign-off: +7.1 ps at SS, +7.6 at TT, +1.1 at FF, met; the round added 238 hold cells |
| port registers against their mean | within 5% of the period at every corner (sign-off clocks check) | clk_core 69.5 ps at SS (48 of 3,465 over 52.1), 65.6 at TT, 62.5 at FF; clk_fabric and clk_csr met | unchanged (the tree is frozen) |
| clock-pin slew | at most 60 ps at TT | 53.0 ps, met | 53.2 ps, met |
| clock insertion, clk_core | plan: about 350 ps at SS | sign-off: mean 367.0 ps at SS, 275.2 at TT, 225.7 at FF at the registers (run d1 at global route: median 387.8 ps at SS) | unchanged |
| data slew | 0.32 ns at SS | 8 pins over, worst 0.3995 ns | 7 pins over, worst 0.3282 ns (input2360/A) |
| instances touched by the B0 rounds | at most 4% of A0's | | 293 of 134,796 (0.217%): 243 added, 50 resized (`make eco-touched`) |
| payload rate, spread indices | at least 60 bytes a cycle | 64.0 (bench test=workload) | same RTL |
| payload rate, random indices | at least 48 bytes a cycle | 50.5 (bench test=random_index) | same RTL |
| beat to first awvalid | at most 6 core cycles | 6 (bench test=formats) | same RTL |
| standard cells | requirements: about 50,000; plan (corrected): about 100,000 synthesized at NUM_LANES 4 | 100,908 synthesized, 134,774 placed with taps, tree and repair buffers (sign-off) | 135,017 |
| macros | 22 | 22 | 22 |
| outline | rectangle 1.6:1 at 48% starting utilization; fixed at RTL freeze, at most 67,300 um2 | 327.348 x 205.470 um (67,260 um2, 1.59:1), 47.97% at the start, 54.6% placed (macros included, fill and decap not) | frozen |
| SLVT share | at most 32% (plan 28% at A0) | 3.2% of 134,774 cells | 3.2% of 135,017 |
| scan chains | at most 400 flops, one domain each | 64 chains, 24,690 flops, at most 395 a chain; shift through every chain passes at gate level | same netlist but for buffers |
| signal layers | M1 to M7, power on M8 and M9 | 1,564,553 um of wire; 3 router violations at the macro abutment; run d1's detailed route 50 min 33 s at 12 threads, 26.7 GB | 1,566,060 um; 3 router violations (as A0); ECO route of 502 nets |
| power | | 208.3 mW at TT on the bench workload, 130.5 mW of it in the macros (Liberty only, an estimate) | 214.9 mW at TT on the bench workload at 1000 ps, 134.0 mW of it in the macros (an estimate) |
| static IR drop | 3% per rail | 2.89% (VDD), 1.71% (VSS); map in runs/excerpts/d1_eco_ir_map.txt | 2.997% (VDD, 0.003 points under the limit), 1.749% (VSS) |
| RTL coverage | 90% of lines and branches | 99.68% of lines, 99.42% of branches | same RTL |
| mutants | 85% of all, 70% in control | 28 of 30 (93%), 19 of 20 in control (95%); survivors 14, 22 and 92 listed below | same RTL |
| clock insertion at port registers and macros | within 30 ps of each clock's register mean (own check) | 1,040 misses at SS, 733 at FF | unchanged |

## Status

Closed: the specification, interface specification, integration notes and design review table; two Murphi models of the ordering protocol, which pass (`make model`); the full RTL, frozen at `83af870`; the testbench with eleven runs, which all pass on the RTL with coverage and mutants above the bars; the mutant proofs for survivors 22 and 92 (`make mutant-proofs`, below); the constraints for both modes; the flow from synthesis to GDS with the outline fixed at the RTL-freeze dimensions; the clock distribution of the specification's Clock distribution section, judged at global routing in runs b2, c1 to c6 and d1 and read by an independent review (doc/design_review.rst, Clock distribution review); the A0 finishing rounds (`make a0-eco`: port-register clock moves and taps, clock-pin slew buffers, design rules, setup and hold at 1000 ps, touched nets routed again); the B0 timing round (`make eco`) and its instance count; equivalence, RTL correspondence, the gate-level bench, drc, lvs, crossings and static IR drop on the routed A0 and B0 databases; the project's scan-shift, four-state reset, SLVT share and floorplan checks, which pass on the A0 database; the views of A0 and B0 (`make views`); the integration notes' clock and port tables (`make integration-tables`).

Open (each failing sign-off check is a row of `signoff/pending`):
- Routing: 3 M4 spacing violations at rd_out[0] of three key-cache macros in d1_eco, 48 nm above the edge they share with the prefetch macros. The gap is now in flow/macros.tcl (96 nm), and run d2's flow route has no violation; the A0 database of record is still d1_eco.
- The A0 finishing round on run d2 (runs/d2.rst): its first pass routed with 8,825 violations after two same-session retries of the detailed route, which are now off by default, and with none when routed again from a fresh session (`make eco-route-again`), which `make a0-eco` does not yet call by itself; the second pass, the own checks and the B0 round on run d2 were not run. The round's slew fix on routed parasitics was tried before routing on d1_eco (it found the 8 sign-off pins and resized or buffered 20 nets) but has no routed, signed-off result.
- Clocks: clk_core port skew 69.5 ps at SS (aim 52.1). Three attempts: the tree redesign of run d1, the leaf moves of the first finishing round (70.6 ps), and the taps of the second (69.5 ps; 48, 73 and 112 registers over at SS, TT and FF, from 48, 127 and 153). The round aims from the flow's SPEF, whose mean lies 19 ps above sign-off's, and its tap limit went to fetch's groups; the unpacker's window registers that sign-off finds latest were inside the round's aim. clk_core insertion is 367.0 ps at SS (aim about 350); hold buffers are 10,661 after run d1's global-route stage (aim about 5,000: ports 3,531, scan 3,268, SRAM inputs 1,852, registers 2,008), and 2,622 more in the finishing round.
- A0 slack and data slew: setup -4.5 ps (a port path into a register that a tap made earlier) and hold -7.2 ps, two endpoints each; 8 pins over the slew limit, on nets that the finishing round's hold buffers lengthened and that its design-rule repair, on routed parasitics, did not change. The B0 round, which starts from the extracted database, met slack.
- The own clock-insertion check (30 ps window, stricter than sign-off's 5%): 1,040 misses at SS.
- B0: the B0 round meets slack at 1000 ps at every corner and mode and touches 0.217% of the instances; it keeps A0's 3 routing violations and clk_core's port skew (69.4 ps against 50.0 ps at the B0 period, 85 registers over at SS), and leaves 7 data-slew pins (worst 0.3282 ns).
- Release 1.0: needs one `make signoff` from a clean checkout (about 7 hours at 12 threads, below); not run.
- The design has about twice the requirements' estimate of 50,000 cells; the plan's corrected size is about 100,000 at NUM_LANES 4 (runs/first_placement.rst).
- Mutant survivors without a test: 14 (index_ram's chip enable ignoring scan_mode, seen only in shift mode, whose memory contents no output reads back), 22 and 92 (index_unpack's group numbering, which four lanes never distinguish). `make mutant-proofs` proves 22 and 92 equivalent to index_unpack by k-induction (SymbiYosys, depth 6), under the assumptions written in tests/formal/mutant.sby: reset in the first cycle, scan_en low, no push while put_room is low, and the clock gate replaced by an enable flop. It covers index_unpack alone, and runs outside CI (about five minutes); `make test-mutant-proofs` shows the proof failing on mutant 1.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks, the reference model's tests, the flow from synthesis through placement on the full design, the sign-off tool's early check on the placed database, and the floorplan and SLVT share checks, each with a case that must fail. It takes about 25 minutes on 8 cores, most of it in placement of the full design.

Other targets: `make model` runs the two Murphi models of the ordering protocol (about four minutes, outside CI). `make synth`, `make floorplan`, `make place`, `make cts`, `make route` and `make finish` run the flow stage by stage into `build/flow/`, and `make layout` builds whatever is missing up to GDS. `make mutant-proofs` and `make test-mutant-proofs` run the proofs of the mutant survivors (outside CI).

`make signoff` rebuilds A0 and B0 from a clean checkout and signs both off: the flow to GDS (flow variant `c1` unless FLOW_VARIANT says otherwise; run d1 took about 3 hours at NUM_CORES=12: synthesis and placement 11 minutes, clock tree 23, the global-route stage with its repair 82, detailed route 51, finishing 8), the A0 finishing round on the routed database in two passes (`make a0-eco`, variant `c1_eco`; one pass took 49 minutes and 33 GB on run d1, and 78 minutes on run d2 with its retries; the two passes have not yet run end to end), the A0 sign-off with `--record` (about 65 minutes at 8 cores), the project's own checks on the A0 database (floorplan, SLVT share, clock insertion, scan shift, reset; about 10 minutes, each with a `test-` target that must fail), the B0 round (`make eco`, variant `b0`; 59 minutes at ECO_THREADS=6, 29 GB) with its instance count, the B0 sign-off with `--record` (66 minutes at 6 cores) and B0's SLVT share: about 7 hours in all. `make eco` runs the B0 rounds alone on an existing A0 database, and `make eco-touched` / `make test-eco-touched` count the instances that the rounds touched against the 4% limit.

`make views` writes the integration views of A0 (`build/views/a0`) and B0 (`build/views/b0`): GDS, abstract LEF, a Liberty view for each of the slow, typical and fast corners, each in a session of its own, netlist, SPEF and the SDC of each mode, without the SDC's port driver (17 min 46 s for both levels on d1_eco and b0/round1). `make integration-tables` gives the clock arrival and port slack tables of doc/integration.rst from a sign-off run. `make clock-bins` gives the clock tree's arrivals in 40 um bins with global-route parasitics.

## Tools

The project needs the machine's `signoff` command (the sign-off tool, which judges every result), OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end), Verilator, Icarus Verilog, Rumur (Debian package rumur, `make model` only), SymbiYosys with Yices (`make mutant-proofs` only), Python 3 with pytest, KLayout's Python module for the layout pictures, and the ASAP7 kit as installed with the flow. Nothing of the kit is copied into the repository.

## Contents

| path | contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | behavioural models of the four SRAM macros |
| `model/` | Murphi models of the ordering protocol |
| `tb/`, `refmodel/`, `tests/` | testbench, Python reference model, generated cases and their generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow configuration and hook scripts (floorplan, macros, pins, power grid, scan, clock tree) |
| `eco/` | the ECO round on a routed database: the A0 finishing round (with its clock moves and taps) and the B0 timing rounds, the slew fix on routed parasitics, and the detailed route of a round run again from a fresh session |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks: floorplan, SLVT share, clock insertion, gate-level scan shift and reset, power source points, ECO instance count; clock arrival bins, hold-buffer classes, IR map and integration tables |
| `runs/` | table of runs and a record of each run that decided something |
