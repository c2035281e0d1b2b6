# Lugger-ISE

Lugger-ISE is the receive-side indexed scatter engine of a 400 Gb/s RDMA NIC. It takes put requests (a region key, an index array and a count), reads the index array ahead of the payload over a 512-bit AXI4 read master, checks every element's address against the region's bound and write permission, and writes the elements from the 512-bit payload stream to base plus index times size over four 256-bit AXI4 write masters. A completion is returned for every put, in order, once all its writes have been answered. The block is one flat level, `lugger_ise`, in ASAP7, with 22 SRAM macros, a core clock of 960 MHz (A0) and 1.0 GHz after timing ECO (B0).

![routed layout of run d2_eco (the A0 database), signal wiring on M5 (green), M6 (orange) and M7 (cyan); drawn by flow/layout_image.py from its DEF](runs/images/routed.png)

The design is **not signed off**, and release 1.0 has not been made: no `make signoff` has yet run end to end from a clean checkout of one commit. The figures below come from run d2 (the frozen RTL of `83af870` through the flow to GDS at commit `37ac773`, every stage at 12 threads), its two A0 finishing passes d2_eco/pass1 (commit `99cd10a`, routed again from a fresh session at `3fb99b3`) and d2_eco (commit `56af4b1`, routed again from a fresh session; the A0 database), and the B0 timing round b0/round1 on d2_eco (commit `56af4b1`, routed from a fresh session at `5d8a4e1`), each signed off in both modes (runs/d2.rst):

- A0, `signoff run signoff/lugger_ise.toml -D variant=d2_eco`: `SIGNOFF FAIL lugger_ise (not signed off): 24 passed; failed: routing, slack, electrical; open: clocks`. Routing, slack and electrical pass every item and failed only on their pending rows, which matched nothing and are removed; setup is met at every corner (+0.2 ps at SS), hold too (+2.6 ps at FF), with no router violation, no slew pin over its limit and 2.530% of static drop on VDD. What is left is clk_core's port skew, 62.2 ps at SS against 52.1 (35 of 3,458 port registers over), the latest being the first flop of scan chain 17 (runs/excerpts/d2_eco_signoff.txt, `runs/signoff.csv`).
- B0, `signoff run signoff/lugger_ise_b0.toml -D a0=d2_eco -D round=round1`: `SIGNOFF FAIL lugger_ise_b0 (not signed off): 27 passed; failed: slack; open: clocks`. Hold, data slew, routing (no violation), power (216.2 mW), static drop (2.616% on VDD) and the frozen-database checks pass, and the round touched 0.028% of the instances. Setup misses by 19.4 ps at SS on 3 endpoints, all wr3_awready into a clock gate's enable, which the round timed at +10.8 ps (below), and clk_core's port skew of the frozen tree is over the B0 limit of 50.0 ps at every corner (runs/excerpts/b0_d2_eco_signoff.txt).

Two causes were found on these databases after they were made, and the scripts are corrected, but no database of record has been made with the corrections yet. d2_eco and b0/round1 were made by the commits named above, each stage from the previous one's database (a clean `make signoff` at `56af4b1` or later would also place the SRAM clock buffers in the first pass, which run d2's first pass at `99cd10a` did not). The finishing passes' port-register trace left the scan ports out, so they never saw the scan-chain heads and tails that sign-off counts (commit `565ac92`). And every ECO round read its SDC before the SPEF, so its port budgets counted from a register that arrived about 33 ps earlier than sign-off's reference, and it timed the port paths optimistically (commit `c350b4f`). B0's setup miss is of the second kind. A third A0 pass with both corrections (d2_eco3, a trial outside `make signoff`'s two passes) brought clk_core's port skew within the limit at TT and FF (60.9 ps at SS) but left one hold miss of 6.4 ps at FF and three clock pins over the slew limit, and the B0 round on it met setup at every corner at 1000 ps (runs/d2.rst). Neither trial is a database of record.

What keeps each level from SIGNOFF PASS (the rows of `signoff/pending`): at A0, clk_core's port skew (62.2 ps at SS, 57.2 at TT, 53.2 at FF, against 52.1); at B0, setup at SS (-19.4 ps, 3 endpoints) and clk_core's port skew (62.2 ps at SS against 50.0, 261 of 3,458 over). Equivalence, RTL correspondence, the gate-level bench, drc, lvs, crossings, routing, ir, power and the frozen-database checks pass at both levels.

## Targets and measured results

Each figure names its run. Run d2 is the frozen RTL of `83af870` through the flow of `37ac773`, every stage at 12 threads; d2_eco is its second A0 finishing pass at `56af4b1` (12 threads; its detailed route again from a fresh session at 14), on the first pass d2_eco/pass1 at `99cd10a`; b0/round1 is the B0 timing round on d2_eco at `56af4b1` (6 threads) (runs/d2.rst). Bench, coverage and mutant figures come from the sign-off runs and agree with `make function` at `83af870`. A0 sign-off figures are at 1041.6 ps, B0 at 1000 ps; flow figures at the flow's 1000 ps. The A0 and B0 databases of run d1 (d1_eco and the B0 round on it) rebuild from a checkout of `6aee2a9` and are recorded in runs/d1.rst. Since `56af4b1` the rounds count the scan ports as port registers (`565ac92`), read the SDC after the SPEF (`c350b4f`), and route from a fresh session a round that stopped for memory (`5d8a4e1`, which routed the B0 round); the first two have not yet given a signed-off database.

| target | specification | A0 (run d2_eco) | B0 (b0/round1 on d2_eco) |
|---|---|---|---|
| core clock | A0 960 MHz (1.0416 ns), B0 1.0 GHz, setup at SS with 5% OCV and 3% uncertainty | sign-off: +0.2 ps at SS (wr3_awready into channels[3].channel.aw_skid_register.slice[0]'s clock-gate clone), +125.2 ps at TT, +188.8 ps at FF; met in func and shift | sign-off at 1000 ps: -19.4 ps at SS on 3 endpoints (wr3_awready into the same gate clone), +106.4 ps at TT, +170.7 ps at FF; shift met |
| fabric and register-port clocks | 1.05 GHz, 100 MHz | sign-off: met | sign-off: met |
| hold at SS and FF | 10 ps uncertainty | sign-off: +10.4 ps at SS, +5.1 at TT, +2.6 at FF (scan links in the header), met; hold buffers 2,601 in run d2's global-route stage, 4,850 in the first A0 pass and 52 in the second (aim about 5,000) | sign-off: +24.2 ps at SS, +16.2 at TT, +8.8 at FF, met; the round added 33 hold cells |
| port registers against their mean | within 5% of the period at every corner (sign-off clocks check) | clk_core 62.2 ps at SS (35 of 3,458 over 52.1), 57.2 at TT (5), 53.2 at FF (2); unpacker.window[1].block_register.slice[4].value[30], chain 17's first flop, the latest; clk_fabric (29.3 ps against 47.6) and clk_csr met | clk_core 62.2 ps at SS against 50.0 (261 of 3,458 over), 57.2 at TT (5), 53.2 at FF (6); the tree is A0's and frozen |
| clock-pin slew | at most 60 ps at TT | 49.5 ps, met | 49.5 ps, met |
| clock insertion, clk_core | plan: about 350 ps at SS | sign-off: mean 372.2 ps at SS, 279.3 at TT, 229.6 at FF at the port registers; 310.3 to 488.5 ps over all its registers at SS | unchanged (the tree is frozen) |
| data slew and capacitance | 0.32 ns at SS | 0 pins over; worst 0.2926 ns, 16.89 fF | 0 pins over; worst 0.2872 ns, 17.3 fF |
| instances touched by the B0 rounds | at most 4% of A0's | | 38 of 135,395 (0.028%): 33 added, 5 resized (`make eco-touched`) |
| payload rate, spread indices | at least 60 bytes a cycle | 64.0 (bench test=workload) | same RTL |
| payload rate, random indices | at least 48 bytes a cycle | 50.5 (bench test=random_index) | same RTL |
| beat to first awvalid | at most 6 core cycles | 6 (bench test=formats) | same RTL |
| standard cells | requirements: about 50,000; plan (corrected): about 100,000 synthesized at NUM_LANES 4 | 100,908 synthesized, 135,373 placed with taps, tree and repair buffers (sign-off) | 135,406 |
| macros | 22 | 22 | 22 |
| outline | rectangle 1.6:1 at 48% starting utilization; fixed at RTL freeze, at most 67,300 um2 | 327.348 x 205.470 um (67,260 um2, 1.59:1), 47.97% at the start, 54.7% placed (macros included, fill and decap not) | frozen |
| SLVT share | at most 32% (plan 28% at A0) | 3.6% of 135,373 cells | 3.6% of 135,406 |
| scan chains | at most 400 flops, one domain each | 64 chains, 24,690 flops, at most 395 a chain; shift through every chain passes at gate level | same netlist but for buffers |
| signal layers | M1 to M7, power on M8 and M9 | 1,544,970 um of wire, no router violation; run d2's detailed route 47 min 39 s at 12 threads, 26.5 GB | 1,544,988 um, no router violation; routed from a fresh session (34 min 11 s at 6 threads, 24.8 GB) |
| power | | 209.7 mW at TT on the bench workload, 130.5 mW of it in the macros (Liberty only, an estimate) | 216.2 mW at TT on the bench workload at 1000 ps, 134.0 mW of it in the macros (an estimate) |
| static IR drop | 3% per rail | 2.530% (VDD), 1.691% (VSS); map in runs/excerpts/d2_eco_ir_map.txt | 2.616% (VDD), 1.734% (VSS) |
| RTL coverage | 90% of lines and branches | 99.68% of lines, 99.42% of branches | same RTL |
| mutants | 85% of all, 70% in control | 28 of 30 (93%), 19 of 20 in control (95%); survivors 14, 22 and 92 listed below | same RTL |
| clock insertion at port registers and macros | within 30 ps of each clock's register mean (own check) | 1,201 misses at SS, 1,099 at FF | unchanged |

## Status

Closed: the specification, interface specification, integration notes and design review table; two Murphi models of the ordering protocol, which pass (`make model`); the full RTL, frozen at `83af870`; the testbench with eleven runs, which all pass on the RTL with coverage and mutants above the bars; the mutant proofs for survivors 22 and 92 (`make mutant-proofs`, below); the constraints for both modes; the flow from synthesis to GDS with the outline fixed at the RTL-freeze dimensions, routed with no violation in run d2; the clock distribution of the specification's Clock distribution section, judged at global routing in runs b2, c1 to c6 and d1 and read by an independent review (doc/design_review.rst, Clock distribution review); the A0 finishing passes (`make a0-eco`: port-register clock moves and taps, clock-pin slew buffers, the SRAM clock buffers onto the grid's VDD straps, design rules, setup and hold at 1000 ps, touched nets routed again, and a route from a fresh session where the router stops at a pin without access); the B0 timing round (`make eco`) and its instance count; A0 slack, data slew, routing and static IR drop, which pass at sign-off on d2_eco; equivalence, RTL correspondence, the gate-level bench, drc, lvs, crossings, power and static IR drop on the routed A0 and B0 databases; the project's scan-shift, four-state reset, SLVT share and floorplan checks, which pass on the A0 database; the views of A0 and B0 (`make views`); the integration notes' clock and port tables (`make integration-tables`).

Open (each failing sign-off check is a row of `signoff/pending`):
- A0 clocks: clk_core port skew 62.2 ps at SS against 52.1 (35 of 3,458 over; 57.2 ps at TT, 53.2 at FF). Attempts: the tree redesign of run d1, the leaf moves and taps of d1_eco's two rounds (70.6 and 69.5 ps), and the two passes on run d2 (62.0 and 62.2 ps). The latest register at every corner is a scan-chain head that the passes did not count as a port register; the trace now counts the scan ports, and a trial of the clock steps on d2_eco with it leaves 21 registers beyond its 45 ps aim, the worst at 49.3 ps in its own estimate (runs/d2.rst). No routed database has the change yet. clk_core insertion is 372.2 ps at SS (aim about 350), and hold buffers number 7,503 in all (aim about 5,000).
- B0: setup -19.4 ps at SS on 3 endpoints (wr3_awready into channels[3].channel.aw_skid_register.slice[0]'s clock-gate clone), which the round repaired against a port budget counted from an earlier register than sign-off's (the SDC read before the SPEF, now corrected); and clk_core's port skew of the frozen A0 tree (62.2 ps at SS against 50.0 at the B0 period, 261 of 3,458 over). The B0 round on d1_eco is recorded in runs/d1.rst.
- The own clock-insertion check (30 ps window, stricter than sign-off's 5%): 1,201 misses at SS, 1,099 at FF on d2_eco.
- Release 1.0: needs one `make signoff` from a clean checkout (about 8 hours, below); not run.
- The design has about twice the requirements' estimate of 50,000 cells; the plan's corrected size is about 100,000 at NUM_LANES 4 (runs/first_placement.rst).
- Mutant survivors without a test: 14 (index_ram's chip enable ignoring scan_mode, seen only in shift mode, whose memory contents no output reads back), 22 and 92 (index_unpack's group numbering, which four lanes never distinguish). `make mutant-proofs` proves 22 and 92 equivalent to index_unpack by k-induction (SymbiYosys, depth 6), under the assumptions written in tests/formal/mutant.sby: reset in the first cycle, scan_en low, no push while put_room is low, and the clock gate replaced by an enable flop. It covers index_unpack alone, and runs outside CI (about five minutes); `make test-mutant-proofs` shows the proof failing on mutant 1.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks, the reference model's tests, the flow from synthesis through placement on the full design, the sign-off tool's early check on the placed database, and the floorplan and SLVT share checks, each with a case that must fail. It takes about 25 minutes on 8 cores, most of it in placement of the full design.

Other targets: `make model` runs the two Murphi models of the ordering protocol (about four minutes, outside CI). `make synth`, `make floorplan`, `make place`, `make cts`, `make route` and `make finish` run the flow stage by stage into `build/flow/`, and `make layout` builds whatever is missing up to GDS. `make mutant-proofs` and `make test-mutant-proofs` run the proofs of the mutant survivors (outside CI).

`make signoff` rebuilds A0 and B0 from a clean checkout and signs both off: the flow to GDS (flow variant `c1` unless FLOW_VARIANT says otherwise; run d2 took about 3 hours at NUM_CORES=12, with the clock tree 24 minutes, the global-route stage with its repair 84 and detailed route 48), the two A0 finishing passes on the routed database (`make a0-eco`, variant `c1_eco`; on run d2 the first pass took 78 minutes with its retries and the second 38, and each then needed a route from a fresh session of 21 to 27 minutes, which the recipe now runs by itself; the two passes have not yet run end to end in one call), the A0 sign-off with `--record` (about 90 minutes at 8 cores), the project's own checks on the A0 database (floorplan, SLVT share, clock insertion, scan shift, reset; about 10 minutes, each with a `test-` target that must fail), the B0 round (`make eco`, variant `b0`; about 45 minutes at ECO_THREADS=6 with its route, 25 to 29 GB) with its instance count, the B0 sign-off with `--record` (about 90 minutes at 6 cores) and B0's SLVT share: about 8 hours in all. `make eco` runs the B0 rounds alone on an existing A0 database, and `make eco-touched` / `make test-eco-touched` count the instances that the rounds touched against the 4% limit. A round stops before its detailed route unless 25 GB are free (ECO_ROUTE_GB); `make eco-route-again ECO_DIR=...` then routes it from a fresh session.

`make views` writes the integration views of A0 (`build/views/a0`) and B0 (`build/views/b0`): GDS, abstract LEF, a Liberty view for each of the slow, typical and fast corners, each in a session of its own, netlist, SPEF and the SDC of each mode, without the SDC's port driver (20 min 36 s for both levels on d2_eco and b0/round1 on it). `make integration-tables` gives the clock arrival and port slack tables of doc/integration.rst from a sign-off run. `make clock-bins` gives the clock tree's arrivals in 40 um bins with global-route parasitics.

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
| `eco/` | the ECO round on a routed database: the A0 finishing passes (with their clock moves and taps and the SRAM clock buffers' placement on the supply straps) and the B0 timing rounds, the slew fix on routed parasitics, and the detailed route of a round run again from a fresh session |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks: floorplan, SLVT share, clock insertion, gate-level scan shift and reset, power source points, ECO instance count; clock arrival bins, hold-buffer classes, IR map and integration tables |
| `runs/` | table of runs and a record of each run that decided something |
