# Lugger-ISE

Lugger-ISE is the receive-side indexed scatter engine of a 400 Gb/s RDMA NIC. It takes put requests (a region key, an index array and a count), reads the index array ahead of the payload over a 512-bit AXI4 read master, checks every element's address against the region's bound and write permission, and writes the elements from the 512-bit payload stream to base plus index times size over four 256-bit AXI4 write masters. A completion is returned for every put, in order, once all its writes have been answered. The block is one flat level, `lugger_ise`, in ASAP7, with 22 SRAM macros, a core clock of 960 MHz (A0) and 1.0 GHz after timing ECO (B0).

![routed layout of run a1 (before RTL freeze), signal wiring on M5 (green), M6 (orange) and M7 (cyan)](runs/images/routed.png)

The design is **not signed off**. The frozen RTL of `83af870` has now been routed (run c6, flow of `11dbf2b`: detailed route to 3 violations in about 1 h 5 min at 12 threads, peak 26.2 GB; runs/c4.rst) and signed off once in both modes: `SIGNOFF FAIL lugger_ise (not signed off): 18 passed; failed: gatesim, ir, lvs; open: equiv, rtl, routing, drc, slack, clocks, electrical` (runs/excerpts/c6_signoff.txt, figures in `runs/signoff.csv`). Setup passes at every corner and mode, and static IR drop passes with the current grid (its pending row, which now failed as stale, is removed). Hold misses by up to 50.9 ps at FF on scan links; one register bit differs from the synthesized netlist (lanes[1].element_lane.write_register.slice[5].value[27]) and the gate-level bench fails on a write strobe bit of wr2 and wr1 that matches it, so the routed netlist is functionally wrong at that bit and its cause is not yet found; drc and lvs did not run because the finish stage wrote no merged GDS (6_final.gds); the clock check fails on clk_fabric port skew (92.9 ps at SS against 47.6) and 86 clock pins over the 60 ps slew limit at TT; 178 pins over the data slew limit at SS; 3 M4 spacing violations at macro pins remain in routing. The own checks scan-shift and reset-x stopped at their start: the ICGx4 gate cell that the tree now uses has no model in the gate-level simulation. Earlier, run a1 (RTL and flow of `62ccaef`, before RTL freeze) ended in `SIGNOFF FAIL` with 8 failing checks (runs/first_full_pass.rst). RTL freeze is at commit `83af870` (runs/a2.rst).

## Targets and measured results

Each figure names its run and where it was measured. Run a1 figures come from the RTL and flow of `62ccaef` (runs/first_full_pass.rst); its sign-off figures from the whole sign-off run at commit `a29e0e8` (the same design files, with patience 4). Runs c1 and c3 are the frozen RTL of `83af870` with the flow of `e51708f` (c1) and `51420e2` (c3, run c1's placement), runs/c1.rst; runs c4 to c6 start from c3's placement with the clock tree of `8cd23ca` and the global-route stage of `8cd23ca` (c4 without hold cells, c5) and `72917e8` (c6), runs/c4.rst. Bench, coverage and mutant figures come from `make function` at `83af870`. Flow slack figures are the flow's own (not sign-off), at the flow's 1000 ps; sign-off figures are at the A0 period of 1041.6 ps.

| target | specification | measured | source |
|---|---|---|---|
| core clock, A0 | 960 MHz (1.0416 ns), setup at SS with 5% OCV and 3% uncertainty | run c6: +0.2 ps at 1000 ps at global routing after repair (global-route parasitics; -141.8 ps on 374 endpoints before it); run a1 sign-off: -142.8 ps on 58 endpoints | runs c6 (flow), a1 (sign-off) |
| core clock, B0 | 1.0 GHz by timing ECO | not run: the rounds need a routed A0 database | |
| fabric clock | 1.05 GHz | +186 ps after placement | CI run of `075adc4` |
| register-port clock | 100 MHz | +4.5 ns after placement | CI run of `075adc4` |
| hold at SS and FF | 10 ps uncertainty | run c6 at global routing: repaired on a frozen route, then 1,001 endpoints (-116.4 ps, -9.5 ns) on the stage's own route, -61.2 ps and -0.44 ns left on scan inputs of one register, 8,371 hold buffers; run c3 (previous flow): 7,279 endpoints, -106.9 ns, not converging after 2 h 15 min; run a1 sign-off: not repaired, worst -169.9 ps | runs c6, c3 (runs/c4.rst, runs/c1.rst), a1 |
| clock insertion, clk_core | plan: about 350 ps at SS | run c4, global-route parasitics: median 396.3 ps at SS (337.7 to 535.5), 241.1 ps at FF (202.7 to 352.9) | run c4, runs/excerpts/c4_grt_clock.txt |
| port registers against their mean | within 5% of the period (sign-off clocks check, 52.1 ps) | run c4, global-route parasitics: the header and completion port registers' 40 um bins 25 to 30 ps after the die's median at SS and FF (run c3: 40 to 44); not yet measured by the sign-off check; run a1 sign-off: 106.7 ps | runs c4, a1 |
| payload rate, spread indices | at least 60 bytes a cycle | 64.0 | bench test=workload |
| payload rate, random indices | at least 48 bytes a cycle | 50.5 | bench test=random_index |
| beat to first awvalid | at most 6 core cycles | 6 | bench test=formats |
| standard cells | requirements: about 50,000; plan (corrected): about 100,000 synthesized at NUM_LANES 4 | 100,894 synthesized (run c1's synthesis report), 112,316 after the clock tree (run c1) | run c1 |
| macros | 22 | 22 | run c1 |
| outline | rectangle 1.6:1 at 48% starting utilization; fixed at RTL freeze, at most 67,300 um2 | 327.348 x 205.470 um (67,260 um2, 1.59:1), 47.97% at the start | run c1 (flow/die_size.tcl) |
| SLVT share | at most 32% (plan 28% at A0) | 2.3% of placed cells | run a1, `make slvt-share` |
| scan chains | at most 400 flops, one domain each | 64 chains of at most 400 flops, 24,690 flops | run c1 |
| signal layers | M1 to M7, power on M8 and M9 | run c3: global route without overflow (1,814,409 um); run a1: detailed route to 3 violations after 64 iterations (4 h 22 min, 48.9 GB) | runs c3, a1 |
| power | | 203.2 mW on the bench workload (sign-off, SRAM power from Liberty only) | run a1, sign-off |
| static IR drop | 3% per rail | run a1: 16.8% VDD, 24.3% VSS (runs/excerpts/a1_ir_map.txt); the current grid on run a1's wiring: 2.54% and 1.69% (sign-off ir check, runs/a2.rst); no routed run has the current grid | run a1 |
| RTL coverage | 90% of lines and branches | 99.68% of lines, 99.42% of branches | `make function` at `83af870` |
| mutants | 85% of all, 70% in control | 28 of 30 (93%), 19 of 20 in control (95%); survivors 14, 22 and 92 listed below | `make function` at `83af870` |
| clock insertion at port registers and macros | within 30 ps of each clock's register mean (own check) | run a1: 844 misses at the slow corner and 661 at the fast; not yet run on a database of the current tree | run a1 |

## Status

Closed: the specification, interface specification, integration notes and design review table; two Murphi models of the ordering protocol, which pass (`make model`); the full RTL, frozen at `83af870`; the testbench with eleven runs, which all pass on the RTL with coverage and mutants above the bars; the mutant proofs for survivors 22 and 92 (`make mutant-proofs`, below); the constraints for both modes; the flow from synthesis to GDS (run a1), with the outline now fixed at the RTL-freeze dimensions; the clock distribution of the specification's Clock distribution section (gates sized, cloned and placed at their registers, ungated groups behind LVT BUFx4f buffers, one tree, balance on a global route), judged at global routing in runs b2 and c1 to c6; hold repaired on a frozen global route before the stage's own repair (runs/c4.rst); a whole sign-off run in both modes on run a1; the gate-level scan shift and four-state reset simulations, which pass on run a1's routed database; the views of a routed block (`make views`).

Open (each failing sign-off check is a row of `signoff/pending`):
- No routed database of the frozen RTL. Run c6 reached detailed routing at the end of this record; run c5 (the flow before it) was stopped after its last incremental global route had run about 105 minutes. No sign-off or own check has run on the current flow. Detailed routing of run a1 took 4 h 22 min and 48.9 GB at 8 threads; the cause has not been measured on a run of the current flow, whose global route keeps more of M2 to M4 free.
- Clock tree: insertion at SS is 396.3 ps at the median in run c4 against the aim of about 350, and the south-west port registers 25 to 30 ps after the die's median (runs/c4.rst). Hold buffers: 8,371 in run c6 (6,795 of them HB4xp67 hold cells) against an aim of about 5,000: 2,441 on input ports, 3,125 on scan links, 963 on SRAM inputs, 1,841 between registers (run c4's BUFx2-only repair: 13,336). Ungated group 84 spans the array's channel and its last leaf wire takes 72.7 ps at FF; a shorter span for the groups is untried.
- Equivalence and RTL correspondence: run a1's failures (two header check registers; 452 registers behind merged names) are answered by repair without pin swaps and by the RTL of `83af870`, whose synthesized netlist the rtl check proves in full (runs/a2.rst); neither is proved on a routed database yet.
- Power grid and DRC: run a1's 16.8% and 24.3% drop and 798 M8.S.1 edges are answered by the current grid, which passes the ir check at 2.54% and 1.69% on run a1's wiring only.
- Electrical: 476 pins over the slew limit in run a1; the flow now repairs design rules after the scan reorder and at global routing.
- B0: the ECO round script, the instance-count check (`scripts/eco_touched.py`, seen to fail at 43.1% on run c1's tree against its placement) and the B0 sign-off configuration are written; no round has run.
- The design has about twice the requirements' estimate of 50,000 cells; the plan's corrected size is about 100,000 at NUM_LANES 4 (runs/first_placement.rst).
- Mutant survivors without a test: 14 (index_ram's chip enable ignoring scan_mode, seen only in shift mode, whose memory contents no output reads back), 22 and 92 (index_unpack's group numbering, which four lanes never distinguish). `make mutant-proofs` proves 22 and 92 equivalent to index_unpack by k-induction (SymbiYosys, depth 6), under the assumptions written in tests/formal/mutant.sby: reset in the first cycle, scan_en low, no push while put_room is low, and the clock gate replaced by an enable flop. It covers index_unpack alone, and runs outside CI (about five minutes); `make test-mutant-proofs` shows the proof failing on mutant 1.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks, the reference model's tests, the flow from synthesis through placement on the full design, the sign-off tool's early check on the placed database, and the floorplan and SLVT share checks, each with a case that must fail. It takes about 25 minutes on 8 cores, most of it in placement of the full design.

Other targets: `make model` runs the two Murphi models of the ordering protocol (about four minutes, outside CI). `make synth`, `make floorplan`, `make place`, `make cts`, `make route` and `make finish` run the flow stage by stage into `build/flow/`, and `make layout` builds whatever is missing up to GDS. `make signoff` runs the flow to GDS (flow variant `c1` unless FLOW_VARIANT says otherwise), the sign-off tool on the whole design with `--record`, and the project's own checks (floorplan, SLVT share, clock insertion, scan shift, reset), each of which also has a `test-` target that must fail; it then runs the B0 rounds (`make eco`) and signs off B0 with `signoff/lugger_ise_b0.toml`. `make eco` runs the timing-ECO rounds alone on an existing routed A0 database, and `make eco-touched` / `make test-eco-touched` count the instances that the rounds touched against the 4% limit. `make clock-bins` gives the clock tree's arrivals in 40 um bins with global-route parasitics. `make mutant-proofs` and `make test-mutant-proofs` run the proofs of the mutant survivors (outside CI). `make views` writes GDS, abstract LEF, a Liberty view for each corner in a session of its own, netlist, SPEF and SDC into `build/views/`.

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
| `eco/` | the B0 timing-ECO round |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks: floorplan, SLVT share, clock insertion, gate-level scan shift and reset, power source points, ECO instance count; clock arrival bins and hold-buffer classes |
| `runs/` | table of runs and a record of each run that decided something |
