Gate-level checks
=================

Two simulations of the gate netlist stand beside the sign-off tool, which neither shifts data through the scan chains nor simulates a reset in four states. ``make scan-shift`` shifts a pattern through every chain with Verilator, and ``make reset-x`` resets the block in Icarus Verilog and watches its control outputs for X and Z. Both read the netlist that OpenROAD writes from one database, the placed database of the flow variant by default.

.. list-table:: Make variables
   :header-rows: 1

   * - variable
     - default
     - use
   * - GATE_ODB
     - 3_place.odb of FLOW_VARIANT
     - database whose netlist is simulated (6_final.odb once the block is routed)
   * - SCAN_REPORT
     - scan_chains.txt in the reports of FLOW_VARIANT
     - the scan stitch's list of chains, compared with the netlist's chains
   * - FLOW_VARIANT
     - base
     - flow variant of both defaults

Netlist and cell models
-----------------------

The netlist is written by ``write_verilog`` after ``read_db``. The scan stitch names each scan-enable buffer after the net that it drives, and Verilog keeps instances and nets in one namespace, so such instances are renamed in memory (with a ``_cell`` suffix) before the netlist is written. The database itself is not changed.

Every combinational cell that the netlist uses is modelled from the ``function`` attributes of the kit's TT Liberty of the LVT, RVT and SLVT libraries, as continuous assignments. Flip-flops, scan flip-flops, the reset synchronizer's flip-flop with asynchronous reset and the clock gate have their own hand-written models, which are copied under each threshold suffix, and their ports are compared with the Liberty pins. No flip-flop, latch or memory starts with a value, so in Icarus every one starts at X. Cells without pins (taps, fill) get empty modules, and the SRAM macros use the project's behavioural models. A cell that has neither a Liberty function nor a model stops both checks.

Scan shift
----------

The chains are first traced in the netlist. Each chain is followed back from ``scan_out[i]`` through buffers and inverters, and through each scan flip-flop from QN to SI, until it reaches ``scan_in[i]``. The trace gives the chain's length and its number of inversions, one for each SDFH flip-flop (which has only QN) and one for each inverter. The clock of each flip-flop is traced to a clock port through buffers, inverters and clock gates. The trace must meet these rules:

- there are as many chains as scan ports, each from ``scan_in[i]`` to ``scan_out[i]``
- every scan flip-flop is on exactly one chain
- a chain holds flip-flops of one clock only, and at most 400 of them
- chains are numbered core first, then fabric, then register port
- the number of chains of each domain is its flop count over 400, rounded up
- each chain's clock, length, first and last flip-flop are those of the stitch report

The simulation holds scan_en and scan_mode at 1 and every reset inactive, and pulses clk_core, clk_fabric and clk_csr together at 10 ns. In every cycle each scan_in takes a pseudo-random bit, for as many cycles as the longest traced chain plus 64. scan_out is sampled before the clock edge that takes the new bit. A chain of L flip-flops must then show, in every cycle from cycle L on, the scan_in bit of L cycles before, inverted when its inversions are odd. A chain that fails is searched for any delay and polarity that it does follow, and the report names them.

Verilator has only two states. The same build therefore runs twice, once with every variable starting at 0 and once at 1, with the same pattern. A scan_out bit that differs between the two runs after its chain is flushed is reported as X.

The check exits with 1 on any broken rule or mismatch, on an X, on a missing netlist, Liberty, model or stitch report, on a failed build, and on a simulation that does not write its last line within its time-out. It writes the traced and observed length and polarity of every chain to ``build/gatesim/scan_shift/chains.txt``.

``make test-scan-shift`` runs the check on a copy of the netlist in which the SI pin of the middle flip-flop of chain 12 is left open and the SE pin of the middle flip-flop of chain 40 is tied to 0. It passes only if the check exits with 1, reports chain 12 as cut and reports that scan_out[40] does not follow scan_in[40].

Four-state reset
----------------

The reset simulation runs in Icarus Verilog on the same placed netlist, not on the synthesized one, so that the scan multiplexers and the stitched scan-enable and scan-mode buffers are part of it. scan_en, scan_mode and every input other than clocks and resets are held at 0. The clocks run at their A0 periods (clk_core at 1,042 ps, clk_fabric at 952 ps, clk_csr at 10 ns) with unrelated phases.

.. list-table:: Reset sequence
   :header-rows: 1

   * - time
     - event
     - phase
   * - 0
     - resets inactive, every flip-flop at X
     - power (not checked)
   * - 3.0 ns
     - rst_core_n, rst_fabric_n and rst_csr_n asserted together, between clock edges
     - reset1
   * - 43.0 ns
     - all three released
     - run1
   * - 100 clk_core cycles later, plus 200 ps
     - all three asserted again
     - reset2
   * - 40 ns later
     - all three released, and 100 clk_core cycles run
     - run2

The control outputs are the top's outputs whose names end in valid, ready, ack, req or irq. The port list gives 19 of them: cpl_valid, csr_ack, hdr_ready, pld_tready, rd_arvalid, rd_rready, tx_out_valid, and wrC_awvalid, wrC_wvalid and wrC_bready for each write master. They are sampled at every falling edge of clk_core and 1 ps after each reset edge. From the first assertion on, every control output must be 0 or 1 in every sample. While the resets are asserted, every ready and valid output must also be 0, as the interface specification requires in its section Clocks and resets. The sample 1 ps after the second assertion, taken before any clock edge, shows that ready outputs which were high fall without a clock.

The check exits with 1 on an X or Z, on a ready or valid output that is high in reset, on a listed output missing from the simulation's log, on a phase without samples, on a pattern that matches no output, and on a simulation that does not finish within its time-out.

``make test-reset-x`` runs the check on a copy of the netlist in which wr2_bready has no driver and cpl_valid is driven from a toggling flip-flop without reset. It passes only if the check exits with 1 and reports wr2_bready as z and cpl_valid as x.

Results
-------

The checks were run on the placed database of flow variant base (3_place.odb, with 108,321 standard cells, 22 macros and 25,221 flip-flops, 25,209 of them scan flip-flops) with Verilator 5.046 and Icarus Verilog 13.0. Run times are wall-clock times of each make target on a shared machine, with the Verilator build on four jobs.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - run time
   * - scan-shift
     - Passes. The netlist has 65 chains, as in the stitch report: 59 on clk_core of 396 and 397 flip-flops, 5 on clk_fabric of 346 and 347 and one on clk_csr of 73. No chain has an inverter, so chains of even length shift true and chains of odd length inverted. Every scan_out follows its scan_in after exactly its traced length, with that polarity, over 461 shift cycles in both runs.
     - 3 min 15 s (Verilator build 187 s, two runs 0.2 s)
   * - scan-shift, run a1 (4_cts.odb)
     - Passes. The netlist has 64 chains: 58 on clk_core of 394 and 395 flip-flops, 5 on clk_fabric of 346 and 347 and one on clk_csr of 73, 24,696 scan flip-flops in all. Every scan_out follows its scan_in after its traced length and polarity over 459 shift cycles.
     - 2 min 29 s (build 144 s)
   * - reset-x, run a1 (4_cts.odb)
     - Passes on the same 19 control outputs and 280 samples over two resets.
     - 26 s
   * - test-scan-shift
     - Passes. The check exits with 1 and reports chain 12 cut, 397 scan flip-flops on no chain, 58 clk_core chains where 59 are needed, and scan_out[12] and scan_out[40] not following their scan_in.
     - 3 min 45 s
   * - reset-x
     - Passes. All 19 control outputs are known in the 280 samples from the first assertion on, and every ready and valid output is 0 in both reset phases. After each release hdr_ready, pld_tready, rd_rready and the four wrC_bready go to 1, and the other outputs stay at 0.
     - 27 s (compilation 11 s, simulation 9 s)
   * - test-reset-x
     - Passes. The check exits with 1 and reports wr2_bready as z and cpl_valid as x in every phase.
     - 34 s

Neither check has been run on a routed database, because none exists yet. Both simulations have zero delay, and the scan shift does not simulate capture cycles. Verilator can show an X only as a difference between the two starting values. The reset simulation asserts the three resets together with every input idle, so a reset of one domain alone, a reset in the middle of traffic and the register handshake across a core reset are left to the testbench's resets run on the RTL.
