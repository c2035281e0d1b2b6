# Lugger-ISE

Lugger-ISE is the receive-side indexed scatter engine of a 400 Gb/s RDMA NIC. It takes put requests (a region key, an index array and a count), reads the index array ahead of the payload over a 512-bit AXI4 read master, checks every element's address against the region's bound and write permission, and writes the elements from the 512-bit payload stream to base plus index times size over four 256-bit AXI4 write masters. A completion is returned for every put, in order, once all its writes have been answered. The block is one flat level, `lugger_ise`, in ASAP7, with 22 SRAM macros, a core clock of 960 MHz (A0) and 1.0 GHz after timing ECO (B0).

![placed layout](runs/images/placed.png)

The design is **not signed off**. Run a0 took it through synthesis, placement with scan, the clock tree and global routing, which did not converge. Detailed routing, GDS and a whole sign-off run have not been made, and RTL freeze has not been declared.

## Targets and measured results

Placement figures come from commit `075adc4` as CI ran it (flow variant `ci`). Bench, coverage and mutant figures come from commit `fe515ab`, and clock tree and global route figures from run a0 (RTL of `14a636c`, flow of `df61064`, runs/first_full_pass.rst). Runs and their records are in `runs/`. Placed slack is this project's own timing of the placed database (`make placed-timing`: ideal clocks, placement parasitics, func SDC at the A0 period), not a sign-off figure.

| target | specification | measured | source |
|---|---|---|---|
| core clock, A0 | 960 MHz (1.0416 ns), setup at SS with 5% OCV and 3% uncertainty | worst setup slack -41.7 ps after placement (bar before RTL freeze: -52 ps), TNS -3,427 ps over 153 endpoints | CI run of 075adc4 |
| core clock, B0 | 1.0 GHz by timing ECO | not run | |
| fabric clock | 1.05 GHz | +186 ps after placement | CI run of 075adc4 |
| register-port clock | 100 MHz | +4.5 ns after placement | CI run of 075adc4 |
| hold at SS and FF | 10 ps uncertainty | not repaired: 8,191 endpoints to -121.7 ps at the clock tree (flow SDC, placement parasitics) | run a0 |
| payload rate, spread indices | at least 60 bytes a cycle | 64.0 | bench test=workload |
| payload rate, random indices | at least 48 bytes a cycle | 50.5 | bench test=random_index |
| beat to first awvalid | at most 6 core cycles | 6 | bench test=formats |
| standard cells | about 50,000 | 102,425 synthesized, 108,314 placed (NUM_LANES 4) | CI run, open item |
| macros | 22 | 22 | CI run |
| outline | rectangle 1.6:1 at 48% starting utilization | 328.7 x 206.3 um (1.59:1), 48.0% at the start, 49.3% placed | `make check-floorplan` |
| SLVT share | at most 32% (plan 28% at A0) | 3.4% of placed cells | `make slvt-share` |
| scan chains | at most 400 flops, one domain each | 65 chains (59 core, 5 fabric, 1 register port) of 73 to 397 flops | CI run |
| signal layers | M1 to M7, power on M8 and M9 | global route on M2 to M7 stopped at about 100 overflow over 86 GCells | run a0 |
| static IR drop | 3% per rail | not run | |
| RTL coverage | 90% of lines and branches | passes | `make function` |
| RTL coverage, measured | | 99.68% of lines, 99.42% of branches | `make function` at fe515ab |
| mutants | 85% of all, 70% in control | 27 of 30, 19 of 20 in control, survivors listed below | `make function` at fe515ab |
| clock insertion at port registers and macros | within 30 ps of each clock's register mean (own check) | 876 misses at the clock tree, slow corner | run a0, `scripts/clock_insertion.tcl` |

## Status

Closed: the specification, interface specification, integration notes and design review table; two Murphi models of the ordering protocol, which pass (`make model`); the full RTL; the testbench with eleven runs, which all pass on the RTL with coverage and mutants above the bars; the constraints for both modes; the flow through placement on the designed floorplan with scan stitched, which passes the sign-off tool's early check (constraints, exceptions, taps) and the project's floorplan and SLVT checks; the clock tree stage (SRAM clock pins on the register tree, SDC read again after the tree, scan chains reordered by clock leaf); the gate-level scan shift and four-state reset simulations, which pass on the clock tree database of run a0.

Open:
- The design has about twice the specification's planned 50,000 cells (`signoff/pending`). Four lanes is the nearest lane count, and the excess is in the write-channel queues, the index unpacker, the payload distributor and the key cache (runs/first_placement.rst).
- Detailed routing, GDS, IR drop, DRC, LVS, power, the views and a whole sign-off run in both modes have not been made, so nothing is signed off. RTL freeze waits for the fill-data change below.
- Global routing of run a0 stalls near 100 overflow across the prefetch array, on the fill data broadcast to its eight banks and their read data. A register stage for the fill data beside each pair of banks is the next RTL change (runs/first_full_pass.rst).
- The clock tree clocks registers behind clock gates about 130 ps before free-running ones, which gives 8,191 hold endpoints and 876 clock insertion misses. Hold repair is off in the flow until the tree is balanced (`CTS_REPAIR_HOLD = 0`).
- The worst placed paths run from the payload distributor's descriptor pointer into the index unpacker's block window (-41.7 ps at A0, about -83 ps against the flow's 1.0 ns repair period). The key cache's valid flops follow, with the core reset's buffer tree in their paths.
- The clock insertion check has been seen to fail on a real tree but not yet to pass. Its test target (`make test-clock-insertion`) and `make views` need the routed database and have not run.
- Mutant survivors without a test: 14 (index_ram's chip enable ignoring scan_mode, seen only in shift mode, whose memory contents are never read back), 23 and 92 (index_unpack's group numbering, which four lanes never distinguish), 24 (one of the four registered room candidates stuck at no room, which only delays a channel by a cycle and is not seen by the bench's functional checks).
- B0 has not been started.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks, the reference model's tests, the flow from synthesis through placement on the full design, the sign-off tool's early check on the placed database, and the floorplan and SLVT share checks, each with a case that must fail. It takes about 35 minutes on 8 cores, most of it in placement of the full design.

Other targets: `make model` runs the two Murphi models of the ordering protocol (about four minutes, outside CI). `make synth`, `make floorplan`, `make place`, `make cts`, `make route` and `make finish` run the flow stage by stage into `build/flow/`, and `make layout` builds whatever is missing up to GDS. `make signoff` runs the flow to GDS, the sign-off tool on the whole design with `--record`, and the project's own checks (floorplan, SLVT share, clock insertion, scan shift, reset), each of which also has a `test-` target that must fail. `make views` writes GDS, abstract LEF, a Liberty view for each corner in a session of its own, netlist, SPEF and SDC into `build/views/`.

## Tools

The project needs the machine's `signoff` command (the sign-off tool, which judges every result), OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end), Verilator, Icarus Verilog, Rumur (Debian package rumur, `make model` only), Python 3 with pytest, KLayout's Python module for the layout pictures, and the ASAP7 kit as installed with the flow. Nothing of the kit is copied into the repository.

## Contents

| path | contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | behavioural models of the four SRAM macros |
| `model/` | Murphi models of the ordering protocol |
| `tb/`, `refmodel/`, `tests/` | testbench, Python reference model, generated cases and their generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow configuration and hook scripts (floorplan, macros, pins, power grid, scan) |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks: floorplan, SLVT share, clock insertion, gate-level scan shift and reset, power source points |
| `runs/` | table of runs and a record of each run that decided something |
