# Lugger-ISE

Lugger-ISE is the receive-side indexed scatter engine of a 400 Gb/s RDMA NIC. It takes put requests (a region key, an index array and a count), reads the index array ahead of the payload over a 512-bit AXI4 read master, checks every element's address against the region's bound and write permission, and writes the elements from the 512-bit payload stream to base plus index times size over four 256-bit AXI4 write masters. A completion is returned for every put, in order, once all its writes have been answered. The block is one flat level, `lugger_ise`, in ASAP7, with 22 SRAM macros, a core clock of 960 MHz (A0) and 1.0 GHz after timing ECO (B0).

![routed layout of run e3's A0 database c1_eco (the mended RTL, its third A0 pass), signal wiring on M5 (green), M6 (orange) and M7 (cyan); drawn by flow/layout_image.py from its DEF](runs/images/routed.png)

**The design at this commit is not yet signed off.** Three defects were mended after the layout of record below was made (runs/e1.rst): the index ring now passes the blocks of a dropped or early-ended put only as they arrive, the completion's tag and key are written as the key lookup leaves, and the register handshake sees both resets through copies registered on clk_core. The shift-mode constraints now leave scan_en free, and the register port's crossing exceptions start at clk_core's registers rather than at the clock, so sign-off times scan_en's setup and hold into all three domains in shift mode (`make scan-en-timing`, in CI). The testbench has twelve runs, whose new cases fail on the RTL of `83af870` and pass on the mended RTL. Run e3 (runs/e3.rst) made the layout of the mended RTL from synthesis in a clean clone (`make layout`, then `make signoff`, NUM_CORES=12): the flow repeated run e2's (runs/e2.rst) to the last printed figure in 1 h 31 min, with 4 end-of-line keep-outs on M4 at one SRAM's pin edge left by its router; the first A0 pass routed the block again with no violation, and the fourth found its input, the third pass's database, met at the flow's 1000 ps (setup +10.3 ps at SS, hold +5.1 ps at FF on extracted parasitics) and stopped, so A0 is `c1_eco`, made in 2 h 15 min of passes. Sign-off of `c1_eco` at 960 MHz, with the sign-off configuration of then: the A0 sign-off that make signoff started (`signoff run signoff/lugger_ise.toml -D variant=c1_eco -j 12 --record`) failed its crossings check: with scan_en free in the shift constraints, sign-off searches the shift mode for crossings too, and found the three resets' synchronizers unlisted there (8 crossings). They are now listed for the shift mode (commit `8a44e54`), and `signoff run ... --only crossings` on `c1_eco` then passed 14 of 14 items. That run ended `SIGNOFF FAIL lugger_ise (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record`: every other check passed, among them slack (42 items; in sign-off's own tables setup +30.3 ps at SS at 1041.6 ps, wr2_wready into channels[2]'s w_skid_register clock gate, and hold +15.5 ps at SS, +13.7 at TT and +5.1 at FF), drc, lvs, routing, ir, electrical and gatesim. The whole A0 sign-off again with the crossings listed had started and not finished. The B0 round on `c1_eco` (`make eco`, 42 min) touched no instance (0 of 131,537). Its sign-off at 1.0 GHz had started and not finished. Neither A0 nor B0 of the mended RTL has a SIGNOFF PASS at this commit. Every figure in the targets table below still comes from the RTL of `83af870` (run d2).

**On the RTL of `83af870`, A0 and B0 each reach SIGNOFF PASS on their databases of record.** Release 1.0 has not been made: no `make signoff` has yet run end to end from a clean checkout of one commit, and the databases below were made stage by stage, each pass by the commit named. The figures come from run d2 (the frozen RTL of `83af870` through the flow to GDS at commit `37ac773`, every stage at 12 threads), its six A0 finishing passes (runs/d2.rst: d2_eco/pass1 at `99cd10a`, d2_eco at `56af4b1`, d2_eco3 at `c350b4f`, d2_eco4 at `d8f5166`, d2_eco5 at `5ec0211`, d2_eco6 at `aa84962`; d2_eco6 is the A0 database), and the B0 timing round b0_eco6/round1 on d2_eco6 (commit `1db6ac5`):

- A0, `signoff run signoff/lugger_ise.toml -D variant=d2_eco6 --record` (at commit `cf30b9c`): `SIGNOFF PASS lugger_ise: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`. Setup +31.2 ps at SS, hold +8.0 ps at FF, clk_core's port registers within 48.7 ps of the mean at SS (limit 52.1), clock-pin slew 49.5 ps at TT, no router or drc violation, 2.530% of static drop on VDD (runs/excerpts/d2_eco6_signoff.txt, `runs/signoff.csv`).
- B0, `signoff run signoff/lugger_ise_b0.toml -D a0=d2_eco6 -D variant=b0_eco6 -D round=round1 --record` (at commit `cf30b9c`): `SIGNOFF PASS lugger_ise_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`. Setup +11.6 ps at SS at 1000 ps, hold as A0's, clk_core's port registers within 48.7 ps of the mean at SS against B0's 50.0, the frozen-database checks (logic, clock tree, pins, pin order, outline, supply layers above M7) with 0 changes, 2.616% of static drop on VDD; the round touched no instance (runs/excerpts/b0_eco6_signoff.txt).

What is still open: the project's own clock-insertion check (a 30 ps window, stricter than sign-off's 5%: 590 misses at SS and 561 at FF on d2_eco6, a row of `signoff/pending`), the aims of clk_core insertion (377.7 ps at SS against about 350) and hold buffers (7,574 inserted over the flow and the six passes, against about 5,000), one `make signoff` from a clean checkout, and release 1.0.

## Targets and measured results

Each figure names its run. Run d2 is the frozen RTL of `83af870` through the flow of `37ac773`, every stage at 12 threads; d2_eco6 is its sixth A0 finishing pass (commit `aa84962`, 12 threads), the A0 database; b0_eco6/round1 is the B0 timing round on d2_eco6 (commit `1db6ac5`, 6 threads) (runs/d2.rst). Sign-off figures come from the two sign-off runs above, both at commit `cf30b9c` and recorded in `runs/signoff.csv`. Bench figures come from them too, and `make function` on the mended RTL and twelve runs gives the same rates and latency; its coverage and mutant figures are in the table. A0 sign-off figures are at 1041.6 ps, B0 at 1000 ps.

| target | specification | A0 (d2_eco6) | B0 (b0_eco6/round1 on d2_eco6) |
|---|---|---|---|
| core clock | A0 960 MHz (1.0416 ns), B0 1.0 GHz, setup at SS with 5% OCV and 3% uncertainty | sign-off: +31.2 ps at SS (wr1_wready into channels[1].channel.w_skid_register.slice[2]'s clock gate), +139.2 ps at TT, +188.8 ps at FF; met in func and shift (with the shift constraints of then, which held scan_en at 1) | sign-off at 1000 ps: +11.6 ps at SS (the same wr1_wready gate path), +119.6 ps at TT, +177.6 ps at FF; met in func and shift (scan_en held at 1) |
| fabric and register-port clocks | 1.05 GHz, 100 MHz | sign-off: met | sign-off: met |
| hold at SS and FF | 10 ps uncertainty | sign-off: +16.3 ps at SS, +11.2 at TT, +8.0 at FF, met; 7,574 hold buffers inserted over the flow (2,601) and the six passes (4,850, 52, 17, 25, 27 and 2) (aim about 5,000) | sign-off: +16.3 ps at SS, +11.2 at TT, +8.0 at FF, met; the round added none |
| port registers against their mean | within 5% of the period at every corner (sign-off clocks check) | clk_core within 48.7 ps at SS, 44.6 at TT, 41.4 at FF (limit 52.1; the farthest unpacker.window[2].block_register.slice[4].value[23]); clk_fabric 29.3 ps (limit 47.6), clk_csr 2.1 ps; met | clk_core within 48.7 ps at SS, 44.6 at TT, 41.4 at FF against 50.0; clk_fabric and clk_csr as A0; met on the frozen tree |
| clock-pin slew | at most 60 ps at TT | 49.5 ps, met | 49.5 ps, met |
| clock insertion, clk_core | plan: about 350 ps at SS | sign-off: mean 377.7 ps at SS, 283.1 at TT, 232.4 at FF over its registers; 316.9 to 489.4 ps at SS | unchanged (the tree is frozen) |
| data slew and capacitance | 0.32 ns at SS | 0 pins over; worst 0.2872 ns, 17.12 fF | 0 pins over; worst 0.2872 ns, 17.12 fF |
| instances touched by the B0 rounds | at most 4% of A0's | | 0 of 135,778 (0.000%) (`make eco-touched`): the A0 passes repair setup against 1000 ps, and the round found nothing to mend |
| payload rate, spread indices | at least 60 bytes a cycle | 64.0 (bench test=workload) | same RTL |
| payload rate, random indices | at least 48 bytes a cycle | 50.5 (bench test=random_index) | same RTL |
| beat to first awvalid | at most 6 core cycles | 6 (bench test=formats) | same RTL |
| standard cells | requirements: about 50,000; plan (corrected): about 100,000 synthesized at NUM_LANES 4 | 100,908 synthesized, 135,756 placed with taps, tree and repair buffers (sign-off) | 135,756 |
| macros | 22 | 22 | 22 |
| outline | rectangle 1.6:1 at 48% starting utilization; fixed at RTL freeze, at most 67,300 um2 | 327.348 x 205.470 um (67,260 um2, 1.59:1), 47.97% at the start, 54.7% placed (macros included, fill and decap not) | frozen |
| SLVT share | at most 32% (plan 28% at A0) | 3.6% of 135,756 cells | 3.6% of 135,756 cells (limit 32%) |
| scan chains | at most 400 flops, one domain each | 64 chains, 24,690 flops, at most 395 a chain; shift through every chain passes at gate level on d2_eco6 | same netlist |
| signal layers | M1 to M7, power on M8 and M9 | 1,546,512 um of wire, no router violation; run d2's detailed route 47 min 39 s at 12 threads, 26.5 GB; the sixth pass's route 29 min 40 s with its repair, 31.3 GB | 1,546,512 um, no router violation; the round routed the block again in 38 min 13 s with its repair, 29.9 GB at 6 threads |
| power | | 209.9 mW at TT on the bench workload, 130.5 mW of it in the macros (Liberty only, an estimate) | 216.4 mW at TT on the bench workload at 1000 ps, 134.0 mW of it in the macros (an estimate) |
| static IR drop | 3% per rail | 2.530% (VDD), 1.691% (VSS); map in runs/excerpts/d2_eco6_ir_map.txt | 2.616% (VDD), 1.734% (VSS) |
| RTL coverage | 90% of lines and branches | 99.68% of lines, 99.42% of branches (RTL of `83af870`); mended RTL: 99.69%, 99.23% (`make function`) | same RTL |
| mutants | 85% of all, 70% in control | 28 of 30 (93%), 19 of 20 in control (95%); survivors 14, 22 and 92 listed below; the same on the mended RTL | same RTL |
| clock insertion at port registers and macros | within 30 ps of each clock's register mean (own check) | 590 misses at SS, 561 at FF | unchanged |

## Status

Closed: the specification, interface specification, integration notes and design review table; two Murphi models of the ordering protocol, which pass (`make model`); the full RTL, frozen at `83af870` and mended in the index unpacker, the header unit and the register unit; the testbench with twelve runs, which all pass on the mended RTL with coverage and mutants above the bars; the mutant proofs for survivors 22 and 92 (`make mutant-proofs`, below); the constraints for both modes; the flow from synthesis to GDS with the outline fixed at the RTL-freeze dimensions, routed with no violation in run d2; the clock distribution of the specification's Clock distribution section, judged at global routing in runs b2, c1 to c6 and d1 and read by an independent review (doc/design_review.rst, Clock distribution review); the A0 finishing passes (`make a0-eco`: subtree delays, port-register clock moves and taps, clock-pin slew buffers, the SRAM clock buffers onto the grid's VDD straps, design rules, setup and hold at 1000 ps, touched nets routed again, a route from a fresh session where the router stops at a pin without access, and two last passes with the tree left alone); A0 sign-off, SIGNOFF PASS on d2_eco6; the B0 timing round (`make eco`) and its instance count; B0 sign-off, SIGNOFF PASS on b0_eco6/round1; the project's scan-shift, four-state reset, SLVT share and floorplan checks, which pass on d2_eco6; the views of A0 and B0 (`make views`); the integration notes' clock and port tables (`make integration-tables`, from d2_eco6's sign-off).

Open:
- Sign-off of the mended RTL and of the shift-mode constraints that time scan_en into clk_csr (runs e1 to e3): at this commit the design is not signed off, and the layout figures in the targets table are those of the RTL of `83af870`, on which A0 and B0 passed with the constraints of then. Run e3 made A0 (`c1_eco`) and the B0 round on it; A0's sign-off failed only on the shift-mode reset crossings (27 checks passed), which are now listed, and the A0 sign-off again and the B0 sign-off had not finished (runs/e3.rst gives the run's last state). In that sign-off's shift-mode tables at SS and FF, scan_en's setup and hold are timed at 25,177 endpoints, the 73 flip-flops of clk_csr among them (worst at SS: setup +3.883 ns at csr.csr_rdata[0], hold +0.603 ns at csr.request_write); clk_csr has no clock gate among them. On `c1_eco` the own floorplan, SLVT share (3.2%), scan-shift and reset checks pass, and the own clock-insertion check misses 571 pins at SS and 71 at FF (its pending row). Hold buffers: 7,466 and 6 delay cells in `c1_eco`, again above the plan's aim of about 5,000.
- The testbench's read slave starts a burst that lands in a just-freed slot without its latency, so the read latencies that the workload, random-index and latency runs state are upper bounds (in the workload run 46 of 94 bursts started early). The figures were not measured again with that corrected.
- A reset that changes within the setup and hold window of the edge performing a register access cannot be shown in zero-delay simulation; the resets run checks the outcome of a reset asserted in the cycle that ends at that edge, whose perform edge the bench finds from DRAIN's effect on hdr_ready one edge later.
- ring_freed's clamp at ring_filled in index_unpack is no longer reachable after the index ring's mend (the one uncovered branch of that unit), and was left in place.
- The own clock-insertion check (30 ps window, stricter than sign-off's 5%): 590 misses at SS and 561 at FF on d2_eco6 (from 1,201 and 1,099 on d2_eco), a row of `signoff/pending`. clk_core insertion is 377.7 ps at SS against the plan's aim of about 350, and 7,574 hold buffers against about 5,000.
- Release 1.0: needs one `make signoff` from a clean checkout (run e3: the flow and its four A0 passes 3 h 46 min, then two sign-offs of about 90 minutes each and the B0 round; about seven hours, near the length of one working session on this machine); not finished. `make a0-eco` at `1db6ac5` or later runs the six passes of the A0 database of record with the current scripts, where the record's passes ran with the scripts of their own commits.
- The fifth pass's hold repair left one endpoint at -4.2 ps at FF that its own timing read at +10.1 ps or more, and the cause was not found; the sixth pass mended it (runs/d2.rst).
- The design has about twice the requirements' estimate of 50,000 cells; the plan's corrected size is about 100,000 at NUM_LANES 4 (runs/first_placement.rst).
- Mutant survivors without a test: 14 (index_ram's chip enable ignoring scan_mode, seen only in shift mode, whose memory contents no output reads back), 22 and 92 (index_unpack's group numbering, which four lanes never distinguish). `make mutant-proofs` proves 22 and 92 equivalent to the current index_unpack by k-induction (SymbiYosys, depth 6), under the assumptions written in tests/formal/mutant.sby: reset in the first cycle, scan_en low, no push while put_room is low, and the clock gate replaced by an enable flop. It covers index_unpack alone, and runs outside CI (about 16 minutes); `make test-mutant-proofs` shows the proof failing on mutant 1.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks, the reference model's tests, the flow from synthesis through placement on the full design, the sign-off tool's early check on the placed database, and the floorplan, SLVT share and shift-mode scan_en timing checks, each with a case that must fail. It takes about 25 minutes on 8 cores, most of it in placement of the full design.

Other targets: `make model` runs the two Murphi models of the ordering protocol (about four minutes, outside CI). `make synth`, `make floorplan`, `make place`, `make cts`, `make route` and `make finish` run the flow stage by stage into `build/flow/`, and `make layout` builds whatever is missing up to GDS. `make mutant-proofs` and `make test-mutant-proofs` run the proofs of the mutant survivors (outside CI).

`make signoff` rebuilds A0 and B0 from a clean checkout and signs both off: the flow to GDS (flow variant `c1` unless FLOW_VARIANT says otherwise; run e3 took 1 h 31 min at NUM_CORES=12 alone on the machine, with the clock tree 11 minutes, the global-route stage with its repair 19 and detailed route 40), up to six A0 finishing passes on the routed database (`make a0-eco`, variant `c1_eco`; A0_PASSES = 6, the clock steps in the first A0_CLOCK_PASSES = 4; a finishing pass whose input already meets setup and hold at 0 ps, with no slew or capacitance violation and nothing for its clock steps to change, writes met.txt and stops, and its input is A0; on run d2 a pass took 30 to 78 minutes with its route, and a pass whose router stops at a pin without access, or for want of memory, is routed again from a fresh session (18 to 28 minutes on run d2, 52 on run e2); the passes have not yet run end to end in one call), the A0 sign-off with `--record` (about 90 minutes at 8 cores), the project's own checks on the A0 database (floorplan, SLVT share, clock insertion, scan shift, reset; about 10 minutes, each with a `test-` target that must fail), the B0 round (`make eco`, variant `b0`; about 40 minutes at ECO_THREADS=6 with its route, 25 to 30 GB) with its instance count, the B0 sign-off with `--record` (about 90 minutes at 6 cores) and B0's SLVT share: seven to ten hours in all, longer than one working session on this machine. Started again after a stop, it keeps the flow's finished stages, every A0 pass and B0 round that finished on the same inputs (its `pass.done`, `inputs.md5` and `round.md5`), and goes on from there. `make eco` runs the B0 rounds alone on an existing A0 database, and `make eco-touched` / `make test-eco-touched` count the instances that the rounds touched against the 4% limit. A round stops before its detailed route unless 25 GB are free (ECO_ROUTE_GB); `make eco-route-again ECO_DIR=...` then routes it from a fresh session. `make signoff-excerpt SIGNOFF_LOG=... SIGNOFF_OUT=...` writes a sign-off run's short excerpt for runs/excerpts.

`make views` writes the integration views of A0 (`build/views/a0`) and B0 (`build/views/b0`): GDS, abstract LEF, a Liberty view for each of the slow, typical and fast corners, each in a session of its own, netlist, SPEF and the SDC of each mode, without the SDC's port driver (about 22 minutes for both levels on d2_eco6 and b0_eco6/round1, with `make views FLOW_VARIANT=d2 A0_VARIANT=d2_eco6 ECO_VARIANT=b0_eco6`). `make integration-tables` gives the clock arrival and port slack tables of doc/integration.rst from a sign-off run. `make clock-bins` gives the clock tree's arrivals in 40 um bins with global-route parasitics.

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
| `eco/` | the ECO round on a routed database: the A0 finishing passes (with their subtree delays, clock moves and taps, and the SRAM clock buffers' placement on the supply straps) and the B0 timing rounds, the slew fix on routed parasitics, and the detailed route of a round run again from a fresh session |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks: floorplan, SLVT share, shift-mode scan_en timing, clock insertion, gate-level scan shift and reset, power source points, ECO instance count; clock arrival bins, hold-buffer classes, IR map, integration tables and sign-off excerpts |
| `runs/` | table of runs and a record of each run that decided something |
