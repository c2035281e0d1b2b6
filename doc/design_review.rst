Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it. Each row below is a fault that was shown with a failing case, the fix that the plan took, and the test or run that covers it. The second table holds the cases of a later review, taken against the interface specification as written. Results are those of the testbench and model runs at the commit that the README names, and of the runs listed in runs/.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by, result
   * - DR-01
     - high
     - Lanes in lockstep with one register a channel take as many cycles a group as the busiest channel: 1.9 elements a cycle with random indices, and five lanes never beat two cycles a group.
     - Per-channel queues of four entries, filled in element order as room allows, with room from flip-flops so that the stall still closes in one cycle.
     - test=workload passes at 64.0 bytes a cycle (goal 60) and test=random_index at 50.5 (floor 48). The stall loop is not among the failing paths of the first placement (runs, first_placement).
   * - DR-02
     - high
     - Completion counters in one two-port register file need two read-modify-writes a cycle on one row when four responses and four issues meet for one put.
     - No per-response counting in RAM. Each channel numbers its writes and counts responses in order, and a put records the four write numbers at its last group.
     - pipeline model passes; test=workload and test=backpressure (four responses of one put in one cycle) pass.
   * - DR-03
     - high
     - One AW and W register a channel with a captured ready reloads every other cycle, and using the live ready in the grant leaves about 470 ps for the arbiter and its fan-out.
     - The channel queue ends in the AW and W registers, and awready and wready pop it locally.
     - test=workload passes. At placement wready and awready ran eleven levels into the channel's room flops (-128 ps at A0); the room is now registered for each of their values, and both ports end in a flop (runs, first_placement).
   * - DR-04
     - medium
     - A key miss stalled the header unit and the index fetch waited for the key, idling the payload about 900 cycles a miss at 1 us of read latency.
     - The index fetch starts from the header, up to four refills are outstanding with hits under misses, and only the missing put's first group waits for its key.
     - message model passes; test=keys passes.
   * - DR-05
     - medium
     - 32 outstanding bursts of one block hold only 2 KB in flight, 41 bytes a cycle at 200 cycles of latency.
     - Bursts of up to eight blocks, never across 4 KB, so 32 bursts cover the whole 16 KB. The specification states the cover of smaller index arrays.
     - test=workload (200 cycles of read latency) and test=latency (960 cycles, 1 us) both pass at 64.0 bytes a cycle.
   * - DR-06
     - high
     - A core reset alone in mid-put, with the header and payload sources not reset, pairs the old put's payload tail with the next header.
     - rst_core_n resets every clk_core neighbour and the AXI port, and DRAIN and IDLE let software quiesce before a core reset alone.
     - test=resets passes (core reset in mid-traffic with the bench's models reset together, drain then idle then reset).
   * - DR-07
     - high
     - A key refill or index block that returns an error response with junk data was installed or used.
     - An errored refill is never installed and the put takes the missing-key path. An errored index block is poisoned and its elements dropped and counted.
     - message model passes; test=errors passes.
   * - DR-08
     - high
     - Completion on "last beat consumed and issued equals responded" completes a one-beat put before its writes issue, and a put of count 0 never completes.
     - Completion waits for the put's last group to enter the queues or be dropped, then for the write numbers. Count 0 completes in order after its header. A count and tlast mismatch is an error that realigns on tlast.
     - pipeline model passes; test=formats passes (one beat, count 0, early and missing tlast).
   * - DR-09
     - high
     - Key-cache tags and permissions in macros survive a core reset and a scan shift, and no invalidate exists, so a re-registered key hits the old row.
     - Valid and LRU bits in flip-flops cleared by the core reset, an invalidate register for one key or all keys, and the macros' enables held off in shift.
     - test=resets (re-registered key after a core reset and after a shift sequence, first header after reset) and test=keys (invalidate) pass.
   * - DR-10
     - medium
     - With synchronous resets, a ready stays high on the edge after reset assertion, and a core reset can shorten the register acknowledge below one register-clock period.
     - Ready and valid outputs gated by the asynchronously asserted reset, register handshake flops on the register-port reset, and an access waits for the core to leave reset.
     - test=resets passes (transfer on the reset edge, register access across a core reset). The four-state reset simulation (make reset-x) passes on the clock tree database of run a0, with its 19 control outputs known after each reset (runs, first_full_pass).
   * - DR-11
     - high
     - The pass-through band held macros, leaving about 518 horizontal tracks beside them for a 577-bit bus.
     - No macros in the band, its height from track counts, and the edge pins split over M4 and M6.
     - The floorplan check in CI holds the band free of macros. Global routing of run a0 did not converge, and its overflow was not mapped against the band (runs, first_full_pass).
   * - DR-12
     - medium
     - The cell area left out the scan flip-flops, so the die came out about 5% small.
     - The die is sized from the scan-mapped synthesized area, and bands from tracks.
     - Synthesis: 16,537 um2 of scan-mapped cells (plan 8,000), die 328.7 x 206.3 um at 48%, 49.3% after placement (runs, first_placement).
   * - DR-13
     - medium
     - Thirty core chains for about 12,190 core flops give 406 flops a chain, over the 400 limit.
     - Each domain's chain count is its flop count over 400, rounded up.
     - 64 chains of 73 to 395 flops in run a1 (58 core, 5 fabric, 1 register port), after the prefetch read registers by half removed 512 flops; the floorplan check in CI holds the limit. The scan shift simulation (make scan-shift) passes through all 64 chains and 24,696 scan flops on the clock tree database of run a1, as it passed through 65 chains on run a0 (runs, first_full_pass).
   * - DR-14
     - medium
     - A six-point SLVT reserve for B0 cannot be used, since B0 may touch only 4% of instances.
     - A0 cap of 28% SLVT, and B0's budget stated as an instance count.
     - scripts/slvt_share.py in CI: 3.4% of placed cells at A0 (plan 28%). Not yet measured after routing or on a B0 round.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by, result
   * - RV-01
     - high
     - Write numbers of 12 bits wrap while an older put waits for a slow response: a younger put retires 3,000 writes on another channel, the modulo compare reads the older put's number as not reached, and every later completion is blocked.
     - Once the oldest put has recorded, a channel stops taking entries while its write number is 2,047 or more ahead of that put's record. The specification's section Completion and write numbering derives why this never deadlocks.
     - pipeline model (2-bit numbers) passes; test=wrap passes (wr1 stops 2,047 writes past the held put, every put completes after release).
   * - RV-02
     - high
     - A key refill in flight during an invalidate returns OKAY and installs the revoked entry, so later puts write into revoked memory.
     - An invalidate marks matching outstanding refills, which are then not installed, and INVALIDATE_BUSY stays set until every put accepted before the invalidate has completed.
     - message model passes; test=keys passes.
   * - RV-03
     - high
     - Write-error status kept in the completion record is overwritten when the put records its write numbers, so a failed write is reported as success.
     - Write-error status in flip-flops, one byte a context, cleared at allocation and set in the same edge as the response count advances.
     - pipeline model passes; test=errors passes.
   * - RV-04
     - medium
     - A region base that is not a multiple of the element size puts an element across two 32-byte write beats, and half of it is lost with good status.
     - The base must be a multiple of the element size. A put that breaks this is dropped with the ALIGN status bit and counted.
     - test=errors passes.
   * - RV-05
     - medium
     - A put's index fetch starts at its header, so it can read an index array before an earlier put's writes to it have completed.
     - The order is free by specification. Index and key-table reads are not ordered after earlier puts' writes, and software waits for the earlier completion. The reference model accepts either value.
     - test=formats passes, accepting either value before the earlier completion.

Clock tree review
-----------------

The clock distribution was reviewed against the requirements and the plan after its first full run (run b2), by working its cases through the scripts and the run's reports. Results are those of run b2 (runs/b2.rst) and of runs c1 to c3 (runs/c1.rst), which take a new synthesis of the frozen RTL through the current tree to global routing.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by, result
   * - CT-01
     - high
     - With global-route parasitics the south-west registers, the header and completion port registers among them, arrive 53 to 63 ps after the die's median at FF (run b2), beyond the 5% window of port skew, and the 0 ps minimum input delay counted from the mean then fails hold at every such port.
     - Gates balanced on a global route of the tree (CT-03), with gates cloned by location (CT-02).
     - scripts/clock_bins.tcl with global-route parasitics: run c1's bins at 0,0 and 40,0 were 54 to 56 ps after the die's median at FF; run c3's 42 to 44 ps at FF and 40 ps at SS (runs/c1.rst). Open until the sign-off clocks check runs on a routed database.
   * - CT-02
     - high
     - 62 of 294 gates have registers spread over more than 100 um; a key-queue leaf net crosses the array and the pass-through's middle stage spans 281 um, so no single gate position serves them.
     - Gates split by location into parts of at most 64 registers within 100 um, each further part with a clone of the gate (181 clones).
     - run c1's clock tree step: 181 clones (FLW-0945).
   * - CT-03
     - high
     - The balance step read placement parasitics, which the global route does not keep, and could only move late gates.
     - The balance reads a global route of the tree in the clock tree step, and moves early gates as well.
     - run c3: 46 gate clock pins moved; the balance cannot reach a region whose nets are all late (run c1's south-west), which CT-11 answers.
   * - CT-04
     - medium
     - Five gates clock a single register and have no subtree (CTS-0041), so their registers are early by the subtree's depth.
     - Early gates move down onto a net of a nearby ungated group's subtree.
     - run c3: the earliest estimated registers went from -91.0 to -54.3 ps against their clock's median (FLW-0953/0954).
   * - CT-05
     - medium
     - The pass-through's middle gate clocks 576 registers over 281 um, so the clk_fabric ports of the east and west columns cannot both be near their mean.
     - Cloning by location (CT-02).
     - run c1: the stage is cloned with the other gates; the clk_fabric port registers' spread is not yet measured.
   * - CT-06
     - medium
     - wr3_wready reaches the enable of channels[3].channel.w_skid_register's gates, whose clock pins stand about 130 ps before the register mean from which the port budget counts, so about 370 ps of the 521 ps remain (-21.7 ps at 1000 ps after the tree in run b2).
     - The gates at their registers, LVT gates of four times the drive, and repair at global route. The RTL stays frozen.
     - run b2 at global route after repair: setup +0.2 ps at 1000 ps on every endpoint; run c3 at global route after repair: +0.1 ps at 1000 ps on every endpoint (2,266 failing before repair)
   * - CT-07
     - medium
     - Insertion at SS is 409 ps at the median with global-route parasitics (aim about 350), and 5% on-chip variation on the non-common path then costs about 20 ps a side of every hold check at SS.
     - Open. The tree has three to four buffer levels above the gates and two below, and fewer levels above need larger clusters of gates.
     - run b2: 409.3 ps at SS, 256.7 ps at FF (runs/excerpts/b2_grt_clock.txt); run c3: 392.6 ps at SS, 234.6 ps at FF (runs/excerpts/c3_grt_clock.txt)
   * - CT-08
     - low
     - Recursive halving gave ungated groups of 40 or 41 registers, not 64, and one group of about 72 by 88 um.
     - Groups split by location with the gates' own limits (64 registers, 100 um).
     - run c1: 131 groups
   * - CT-09
     - low
     - The leaf derivation counted flop clock pins only, but the upper tree's sinks are gate clock pins of 2.3 fF, and a full cluster of 32 would reach 65 ps at TT.
     - The derivation in the specification names the limit; the built leaves hold at most 22 gates.
     - run b2's clock tree step: largest leaf fanout 22
   * - CT-10
     - high
     - The builder gives each tree's root net a double-spaced non-default rule, and the incremental global route of timing repair stopped on one (GRT-0183, run c1), so no database of the tree could be repaired at global routing.
     - The tree is built with -apply_ndr none.
     - run c3: repair at global routing ran through setup and into hold.
   * - CT-11
     - high
     - With buffers up to 100 um apart, the branch nets whose pins lie in the array's channels were routed up to 2.4 times their Steiner length, and the south-west quadrant's third-level buffers took their input 45 to 75 ps after the other six (run c1).
     - Buffers at most 50 um apart.
     - run c3: the south-west bins 40 to 44 ps after the median (from 54 to 78), the latest register at FF 311.5 ps (from 382.2).

Clock distribution review
-------------------------

The clock distribution as built (flow/cts_pre.tcl, flow/cts_post.tcl, flow/clock_balance.tcl, flow/sram_clock.tcl, flow/grt_hold.tcl and the finishing round's eco/clock_ports.tcl) was read against the plan's Clock distribution section and the specification's clocking and timing targets by a reader who had no part in it. The reading ran no tool and quoted the run records. Each row gives the point read, the finding, the action taken after it and the result.

.. list-table::
   :header-rows: 1
   :widths: 6 16 30 24 24

   * - id
     - point
     - finding
     - action
     - result
   * - CK-01
     - clock nets on M5 to M7 and estimated there
     - Not met as written: the clock nets route on M4 to M7 and are estimated on M5 and M6, a change made because M5 to M7 alone overflowed (runs b1 and b3 against b2).
     - None. The specification's clocking section gives the layers used and the reason.
     - runs/b2.rst
   * - CK-02
     - buffers only in rows, never over a macro
     - Partly met: rows under the macros are removed, so every legal clock cell stands in a row, but nothing steers the trunk into the array's channels.
     - None.
     - not measured
   * - CK-03
     - clustering from the register density
     - Met: 32 sinks within 30 um follow from the pin and wire loads derived in the specification; the 50 um buffer distance comes from measured detours.
     - None.
     - run c3: south-west bins 40 to 44 ps over the median, from 54 to 78
   * - CK-04
     - gates at their registers, balanced, no delay chain at the root
     - Partly met. The early-gate move of the balance took any ungated group's net within reach and never compared clocks, so a clk_fabric gate could have been hung on a clk_core net, and a macro's own clock net was a candidate too. Ungated groups exist only on clk_core.
     - The balance now skips a net of another clock port and every macro clock net (commit de016ac).
     - run d1: no clock pin changed its port between placement and global route (probe of 25,028 pins)
   * - CK-05
     - SRAM clock pins on the nearest register leaf
     - Partly met: each macro now has its own BUFx12f fed from the nearest leaf, so it is clocked one buffer after that leaf's registers, and no run had measured it.
     - None beyond the record.
     - run d1: SRAM-input hold buffers 1,852 (run c6: 963)
   * - CK-06
     - arrivals and hold on global-route parasitics
     - Met: the balance, the scan reorder and the hold repair read global routes of the whole design.
     - None.
     - runs/c4.rst
   * - CK-07
     - port registers within 5% of the period at every corner
     - Partly met: the finishing round moves outlying port registers to a nearby leaf of the same port and gate at the slow corner only, and had not run.
     - Run in run d1's finishing round. Later: the finishing passes counted the skew from the port registers' own mean, 14.2 ps before sign-off's mean of all the clock's registers on d2_eco3, and now count from the latter and delay early subtrees at their root (eco/clock_shift.tcl, commit d8f5166).
     - run d1_eco: clk_fabric 87.0 ps at SS (3 registers, no later ungated leaf within reach); clk_core 70.6 ps (48 registers). Run d2_eco6: clk_core within 48.7 ps at SS, 44.6 at TT and 41.4 at FF against 52.1; the sign-off clocks check passes (runs/d2.rst)
   * - CK-08
     - clock-pin slew at most 60 ps at TT
     - Not met in run c6 (86 pins, worst 125.8 ps); the SRAM clock buffers were not yet measured.
     - None beyond the SRAM buffers.
     - run d1_eco: 12 pins over at TT, worst 107.2 ps (run c6: 86, 125.8 ps); run d2_eco6: 0 over, worst 49.5 ps
   * - CK-09
     - insertion about 350 ps at SS
     - Not met: every tree measured at global route has a median 38 to 46 ps above the aim.
     - None.
     - run d1: median 387.8 ps at SS with global-route parasitics; run d2_eco6: register mean 377.7 ps at SS at sign-off
   * - CK-10
     - hold buffers under about 5,000
     - Not met.
     - None.
     - run d1: 10,661 after the global-route stage (ports 3,531, scan 3,268, SRAM 1,852, registers 2,008); run d2 with its six A0 passes (d2_eco6): 7,574 inserted in all

The reading also found the documents behind the flow: the specification still named the BUFx2 group buffer and hung the SRAM pins directly on a leaf, two errors shared message FLW 946, and the finishing round's clock step and run d1's record were not yet committed. The specification and the message numbers were corrected, and the files committed (commit de016ac).
