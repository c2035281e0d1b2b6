# Lugger-ISE

Lugger-ISE is the receive-side indexed scatter engine of a 400 Gb/s RDMA NIC. It takes put requests (a region key, an index array and a count), reads the index array ahead of the payload over a 512-bit AXI4 read master, checks every element's address against the region's bound and write permission, and writes the elements from the 512-bit payload stream to base plus index times size over four 256-bit AXI4 write masters. A completion is returned for every put, in order, once all its writes have been answered. The block is one flat level, `lugger_ise`, in ASAP7, with 22 SRAM macros, a core clock of 960 MHz (A0) and 1.0 GHz after timing ECO (B0).

![routed layout of run d1_eco, signal wiring on M5 (green), M6 (orange) and M7 (cyan); drawn by flow/layout_image.py from its DEF](runs/images/routed.png)

The design is **not signed off**. The figures below come from run d1 (the frozen RTL of `83af870`, flow to GDS at commit `a10c193`) and its A0 finishing round d1_eco (commit `e065cd9`), signed off once in both modes: `SIGNOFF FAIL lugger_ise (not signed off): 20 passed; failed: equiv, rtl, lvs; open: routing, drc, slack, clocks, electrical` (runs/d1.rst, runs/excerpts/d1_eco_signoff.txt, figures in `runs/signoff.csv`). Equivalence, RTL correspondence and the gate-level bench now pass: run c6's differing register bit came from the scan reorder moving a repair buffer that also fed logic, which is fixed (equiv and rtl failed only on their stale pending rows, now removed). Setup passes at every corner and mode, and static IR drop passes. Open: hold misses by 2.2 ps at FF on two scan links; 4 pins are over the data slew limit (worst 0.3262 ns against 0.32); clock port skew (clk_core 70.6 ps against 52.1 at SS, clk_fabric 87.0 against 47.6) and clock-pin slew at TT (12 pins, worst 107.2 ps against 60); routing, drc and lvs fail on wires whose patches the finishing round's extraction dropped before its database was written, which `eco/round.tcl` now avoids but no round has yet run with; 3 M4 spacing violations remain where the key-cache macros abut the prefetch macros. The committed flow differs from the one signed off in the finishing round's write order and its per-clock move limit (commits `c8dbe41` and later); `make signoff` on this commit has not been run end to end.

## Targets and measured results

Each figure names its run and where it was measured. Run d1 is the frozen RTL of `83af870` through the flow of `2c0aadd` (to placement) and `a10c193` (clock tree to GDS), every stage at 12 threads; run d1_eco is its A0 finishing round at `e065cd9` (runs/d1.rst). Run a1 figures come from the RTL and flow of `62ccaef` (runs/first_full_pass.rst), runs c1 to c6 from earlier flows (runs/c1.rst, runs/c4.rst). Bench, coverage and mutant figures come from `make function` at `83af870`. Sign-off figures are at the A0 period of 1041.6 ps; flow figures at the flow's 1000 ps.

| target | specification | measured | source |
|---|---|---|---|
| core clock, A0 | 960 MHz (1.0416 ns), setup at SS with 5% OCV and 3% uncertainty | run d1_eco sign-off: +15.8 ps, every corner and mode met | run d1_eco (sign-off) |
| core clock, B0 | 1.0 GHz by timing ECO | not run: the rounds need a routed A0 database | |
| fabric clock | 1.05 GHz | +186 ps after placement | CI run of `075adc4` |
| register-port clock | 100 MHz | +4.5 ns after placement | CI run of `075adc4` |
| hold at SS and FF | 10 ps uncertainty | run d1_eco sign-off: met at SS and TT, -2.2 ps at FF on 2 of 52,652 endpoints (scan links of fetch.refill_data); 10,661 hold buffers after the global-route stage (aim about 5,000) | run d1_eco, run d1 |
| clock insertion, clk_core | plan: about 350 ps at SS | run d1, global-route parasitics: median 387.8 ps at SS (291.6 to 463.6), 234.8 ps at FF (185.6 to 346.6) | run d1, runs/excerpts/d1_grt_clock.txt |
| port registers against their mean | within 5% of the period (sign-off clocks check) | run d1_eco sign-off: clk_core 70.6 ps at SS (48 of 3,465 over 52.1), clk_fabric 87.0 ps (3 of 1,158 over 47.6); clock-pin slew at TT 107.2 ps on 12 pins (limit 60) | run d1_eco |
| payload rate, spread indices | at least 60 bytes a cycle | 64.0 | bench test=workload |
| payload rate, random indices | at least 48 bytes a cycle | 50.5 | bench test=random_index |
| beat to first awvalid | at most 6 core cycles | 6 | bench test=formats |
| standard cells | requirements: about 50,000; plan (corrected): about 100,000 synthesized at NUM_LANES 4 | 100,894 synthesized (run c1's synthesis report), 112,316 after the clock tree (run c1) | run c1 |
| macros | 22 | 22 | run c1 |
| outline | rectangle 1.6:1 at 48% starting utilization; fixed at RTL freeze, at most 67,300 um2 | 327.348 x 205.470 um (67,260 um2, 1.59:1), 47.97% at the start | run c1 (flow/die_size.tcl) |
| SLVT share | at most 32% (plan 28% at A0) | 3.4% of 123,501 cells | run d1 (routed), `make slvt-share` |
| scan chains | at most 400 flops, one domain each | 64 chains of at most 400 flops, 24,690 flops | run c1 |
| signal layers | M1 to M7, power on M8 and M9 | run d1: global route without overflow (1,835,066 um), detailed route in 50 min 33 s at 12 threads, 26.7 GB, 3 violations left at abutting macros; run d1_eco: 13,697 corner-spacing markers at sign-off on wires whose patches were dropped (runs/d1.rst) | runs d1, d1_eco |
| power | | 207.4 mW on the bench workload (sign-off, SRAM power from Liberty only, an estimate) | run d1_eco, sign-off |
| static IR drop | 3% per rail | run d1_eco: sign-off ir check passes; the flow's own analysis on run d1: 2.17% (VDD), 1.35% (VSS) | runs d1, d1_eco |
| RTL coverage | 90% of lines and branches | 99.68% of lines, 99.42% of branches | `make function` at `83af870` |
| mutants | 85% of all, 70% in control | 28 of 30 (93%), 19 of 20 in control (95%); survivors 14, 22 and 92 listed below | `make function` at `83af870` |
| clock insertion at port registers and macros | within 30 ps of each clock's register mean (own check) | run d1 (before the finishing round): 1,112 misses at SS; not run on d1_eco | run d1 |

## Status

Closed: the specification, interface specification, integration notes and design review table; two Murphi models of the ordering protocol, which pass (`make model`); the full RTL, frozen at `83af870`; the testbench with eleven runs, which all pass on the RTL with coverage and mutants above the bars; the mutant proofs for survivors 22 and 92 (`make mutant-proofs`, below); the constraints for both modes; the flow from synthesis to GDS (run a1), with the outline now fixed at the RTL-freeze dimensions; the clock distribution of the specification's Clock distribution section (gates sized, cloned and placed at their registers, ungated groups behind LVT BUFx4f buffers, one tree, SRAM clock pins behind their own buffer, balance on a global route), judged at global routing in runs b2, c1 to c6 and d1, and read by an independent review (doc/design_review.rst, Clock distribution review); equivalence, RTL correspondence and the gate-level bench on the routed database (run d1_eco); the A0 finishing round (`make a0-eco`); hold repaired on a frozen global route before the stage's own repair (runs/c4.rst); whole sign-off runs in both modes on runs a1, c6 and d1_eco; the gate-level scan shift and four-state reset simulations, which pass on run d1's routed database; the views of a routed block (`make views`).

Open (each failing sign-off check is a row of `signoff/pending`):
- Routing, drc and lvs on run d1_eco: the finishing round wrote its database and DEF after extraction, which drops the router's patches; the round now writes them first, unproved by a run. The flow's own route leaves 3 M4 spacing violations where the key-cache macros abut the prefetch macros (rd_out[0] 48 nm above the shared edge); the fix is a gap between the two macro rows, a floorplan change not yet made.
- Clocks: port skew (clk_core 70.6 ps, clk_fabric 87.0 ps at SS) and 12 clock pins over 60 ps at TT. clk_fabric's ungated registers (tx.east_valid, tx.west_valid, the reset synchronizer) hang high on their tree because ungated groups are formed only on clk_core. Insertion is 387.8 ps at the median at SS (aim about 350). Hold buffers are 10,661 (aim about 5,000): ports 3,531, scan 3,268, SRAM inputs 1,852 (the SRAM clock buffers clock each macro one buffer later), registers 2,008.
- Hold at FF (-2.2 ps, 2 endpoints) and data slew (4 pins, 0.3262 ns worst) after the finishing round.
- The own clock-insertion check: 1,112 misses at SS on run d1; scan shift, reset, SLVT share and floorplan checks pass on run d1's routed database.
- B0: no round has run on an A0 database; the round script, the instance-count check and the B0 configuration are written.
- The design has about twice the requirements' estimate of 50,000 cells; the plan's corrected size is about 100,000 at NUM_LANES 4 (runs/first_placement.rst).
- Mutant survivors without a test: 14 (index_ram's chip enable ignoring scan_mode, seen only in shift mode, whose memory contents no output reads back), 22 and 92 (index_unpack's group numbering, which four lanes never distinguish). `make mutant-proofs` proves 22 and 92 equivalent to index_unpack by k-induction (SymbiYosys, depth 6), under the assumptions written in tests/formal/mutant.sby: reset in the first cycle, scan_en low, no push while put_room is low, and the clock gate replaced by an enable flop. It covers index_unpack alone, and runs outside CI (about five minutes); `make test-mutant-proofs` shows the proof failing on mutant 1.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks, the reference model's tests, the flow from synthesis through placement on the full design, the sign-off tool's early check on the placed database, and the floorplan and SLVT share checks, each with a case that must fail. It takes about 25 minutes on 8 cores, most of it in placement of the full design.

Other targets: `make model` runs the two Murphi models of the ordering protocol (about four minutes, outside CI). `make synth`, `make floorplan`, `make place`, `make cts`, `make route` and `make finish` run the flow stage by stage into `build/flow/`, and `make layout` builds whatever is missing up to GDS. `make signoff` runs the flow to GDS (flow variant `c1` unless FLOW_VARIANT says otherwise), the A0 finishing round on the routed database (`make a0-eco`, variant `c1_eco`: outlying port-register clock pins moved to nearby leaves, design rules, setup and hold at 1000 ps, touched nets routed again, GDS), the sign-off tool on that database with `--record`, and the project's own checks (floorplan, SLVT share, clock insertion, scan shift, reset), each of which also has a `test-` target that must fail; it then runs the B0 rounds (`make eco`) and signs off B0 with `signoff/lugger_ise_b0.toml`. `make eco` runs the timing-ECO rounds alone on an existing routed A0 database, and `make eco-touched` / `make test-eco-touched` count the instances that the rounds touched against the 4% limit. `make clock-bins` gives the clock tree's arrivals in 40 um bins with global-route parasitics. `make mutant-proofs` and `make test-mutant-proofs` run the proofs of the mutant survivors (outside CI). `make views` writes GDS, abstract LEF, a Liberty view for each corner in a session of its own, netlist, SPEF and SDC into `build/views/`.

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
| `eco/` | the ECO round on a routed database: the A0 finishing round and the B0 timing rounds |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks: floorplan, SLVT share, clock insertion, gate-level scan shift and reset, power source points, ECO instance count; clock arrival bins and hold-buffer classes |
| `runs/` | table of runs and a record of each run that decided something |
