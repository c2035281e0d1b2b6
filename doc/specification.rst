Lugger-ISE specification
========================

Lugger-ISE is the receive-side indexed scatter engine of a 400 Gb/s RDMA NIC. The NIC has two of them, one for each port. A put request names a region key, an index array in target memory and a count of elements. The block reads the index array ahead of the payload, takes the elements from the payload stream, and writes element k to the region's base plus index[k] times the element size, after checking the address against the region's bound and write permission. Writes leave on four 256-bit AXI4 write masters interleaved by 256-byte address, and the put's completion is returned once every write has been answered.

The block is one flat level, ``lugger_ise``, in ASAP7, of about 50,000 standard cells and 22 SRAM macros. It is signed off at a 960 MHz core clock in the A0 stepping and raised to 1.0 GHz in the B0 stepping by timing ECO rounds on the routed A0 database. The ports, registers and every outcome that a user can see are given in the interface specification. This document gives the structure behind them, with its sizes and margins.

Data flow
---------

A header is registered at its pins on the south edge and carried north to the header unit, which checks it, allocates a put context and starts two things at once: the index fetch on the read master and the key lookup in the key cache. Index data returns into the prefetch buffer, a ring of 256 blocks of 64 bytes. When the key lookup ends, the put's descriptor (base, length, format and any whole-put error) passes in header order to the datapath.

The payload distributor registers each payload beat and splits it into groups of up to NUM_LANES consecutive elements, one element a lane. The index unpacker reads the put's blocks from the ring in order and gives each lane its index. Each lane forms the element's address, checks it, and aligns the element into a 32-byte write beat with its strobes. The crossbar moves each group's elements into per-channel queues in element order, and each write channel sends them on its AXI4 write master. Each channel numbers its writes and counts the responses. When a put's last group has entered the queues, the put records every channel's write number, and the completion unit returns the completion once every channel's response count has reached the recorded number.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - function
   * - header unit
     - hdr_unit
     - header checks against the registers, context allocation in order, index fetch start, key lookup, descriptors in header order, invalidate ordering, idle
   * - key cache
     - key_cache
     - two ways of 128 sets, valid and LRU bits in flip-flops, up to four refills outstanding, hits under misses
   * - put contexts
     - put_ctx
     - per-put base, length and format, tag and key, for 64 puts in flight
   * - fetch unit
     - fetch_unit
     - index bursts on the read master, read IDs, reorder descriptors and in-order retirement, read data routing
   * - prefetch buffer
     - index_buf
     - 256 blocks of 64 bytes in four banks, poison flags, the ring read port
   * - index unpacker
     - index_unpack
     - one 32- or 64-bit index a lane a group, from a two-block window
   * - payload distributor
     - pld_unit
     - payload skid buffer, framing by count and tlast, element groups
   * - lane (NUM_LANES copies)
     - lane
     - address, bound, permission and poison, alignment into a 32-byte write beat
   * - crossbar
     - xbar
     - per-channel queue entry in element order, the group stall, the put's write-number record
   * - write channel (four copies)
     - wr_chan
     - four-entry queue ending in the AW and W registers, write numbering, tracking FIFO, response count
   * - completion unit
     - cpl_unit
     - completion records, status, in-order completion test, the completion port
   * - register unit
     - csr_unit
     - request and acknowledge handshake into the core domain, registers, error counters
   * - pass-through
     - tx_pipe
     - three register stages of the transmit bus on clk_fabric

SRAMs, clock gates, synchronizers and reset synchronizers are used only through wrappers (``index_ram``, ``key_ram``, ``context_ram``, ``track_ram``, ``clock_gate``, ``sync_2ff``, ``reset_sync``). The kit's macros have no usable simulation model, so the project has its own under ``models/``.

Payload pipeline
----------------

A beat whose index block is already in the ring reaches its first ``awvalid`` at most six core cycles after its handshake. The stages are:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - payload register at the pins (skid buffer)
   * - 2
     - element select for each lane, with its index from the unpacker's window
   * - 3
     - address add (base + index * size) and the bound compare's operands
   * - 4
     - bound and permission check, alignment into the 32-byte beat, channel select
   * - 5
     - queue entry in the write channel
   * - 6
     - AW and W output registers (``awvalid`` and ``wvalid`` high)

Lanes advance in lockstep, one group at a time, and a group never spans two beats or two puts. A group holds min(NUM_LANES, elements left in the beat) elements: two groups a beat for 8-byte elements, one for 16-byte elements, and one group of two for 32-byte elements. The group's elements enter the queues of their channels in element order as room allows, and the group holds every lane until its last element has entered. Room comes from flip-flops, so this grant and stall loop closes in one core cycle. It drives the enables of the lanes' clock gates (a few hundred gates) rather than the enables of thousands of flip-flops.

Each channel's queue is a FIFO that ends in the AW and W output registers, with a skid register behind them so that a slot being emptied counts as room in the same cycle. Without it four entries give 2.91 elements a cycle with random indices, under the floor of 48 bytes a cycle. Two elements that address the same bytes map to the same channel (bits 9:8 of the address), so a repeated index is written in element order. The port's ``awready`` and ``wready`` pop the queue locally and reach no other logic.

Throughput
----------

Four lanes of 16-byte elements retire 64 bytes a cycle, which is 491 Gb/s at 960 MHz and covers the 400 Gb/s line rate. Three lanes would give 48 bytes a cycle, below the line rate, so NUM_LANES is never below 4. Five lanes cannot retire more than four elements a cycle into four channels. With 8-byte elements the lanes bound the rate at 32 bytes a cycle.

When each group's elements go to four different channels, four elements retire every cycle. With uniformly random indices, a lockstep group without queues takes as long as its busiest channel, which gives 1.9 elements a cycle. With four-entry queues the expected rate is about 3.1 elements a cycle (50 bytes a cycle of 16-byte elements). The testbench's workload run measures the first case against a goal of 60 bytes a cycle, and its random-index run the second against a floor of 48 bytes a cycle.

Each write master allows 32 outstanding writes, tracked in its FIFO. At one write a cycle on each channel, write responses that return within 29 cycles of their writes' handshakes leave the rate unchanged, and a latency L above that limits each channel to 32 / (L + 3) writes a cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organization
   * - index prefetch
     - fakeram7_64x256
     - 8
     - four banks of two macros (low and high 256 bits of a block); block slot s in bank s mod 4 at row s div 4
   * - key cache
     - fakeram7_128x64
     - 4
     - for each way, one macro for the base and one for the tag (key[31:7]), length and write permission
   * - put contexts
     - fakeregfile_64x64
     - 4
     - three for the put's base, length and format, tag and key; one for the completion record
   * - fetch reorder
     - fakeregfile_32x46
     - 2
     - the descriptor of each outstanding index burst by read ID, and the in-order retire queue
   * - write tracking
     - fakeregfile_32x46
     - 4
     - one for each write master, the context of each of 32 outstanding writes

The prefetch buffer holds 16 KB. At the highest index rate (four 64-bit indices a cycle, 32 bytes a cycle) this is 512 cycles of payload, 0.53 us at 960 MHz, and 1.07 us with 32-bit indices. Keeping the whole buffer in flight needs 32 bursts of 512 bytes, which is why index bursts are up to eight 64-byte beats and 32 may be outstanding.

The latency that the buffer covers depends on how far the headers run ahead of their payloads. A put with a count above 0 takes ceil((first offset + count * W) / 64) blocks and at least one burst, so a put whose index array is under 512 bytes takes one burst. Up to min(256 / blocks, 32 / bursts, 64) puts can have their indices in flight together. The workload's puts (256 elements of 16 bytes, 32-bit indices) take 16 blocks and two bursts each, so 16 puts, or 1,024 payload cycles, cover a read latency of about 1 us. Puts of one beat take one block and one burst, so 32 puts, or 32 payload cycles, are in flight, and a read latency above 32 cycles then limits the rate of such puts to 32 beats for each read latency.

The fakeram and fakeregfile views have typical timing only, so their timing carries a 10% derate, and every figure that rests on them is an estimate.

Completion and write numbering
------------------------------

Each write channel numbers its writes with a 12-bit counter and counts its write responses with another. The responses of one master return in order, because it uses one AWID, so its tracking memory is a FIFO and its response count tells exactly which writes are done. When a put's last group has entered the queues, or the put's payload has been dropped, the put records the four write numbers and its dropped count in its completion record (48 + 16 bits, one 64-bit word). The put is complete when, for every channel, the response count minus the recorded number, taken as a signed 12-bit value, is zero or more. Completions leave in put order.

A modulo compare is only right while the counts stay within half the counter's range of the recorded number. Once the oldest put in flight has recorded its numbers, a channel therefore stops taking queue entries while its write number is 2,047 or more ahead of that put's recorded number. The completion unit sends each channel the oldest record as a registered reference, and the channel folds the limit into the room that it offers the crossbar, so up to four entries a cycle never pass it. The oldest put's completion depends only on writes that it has already issued, so the stall always ends. Every younger put recorded a number between the oldest put's number and the current write number, so its compare is right as well. Before the oldest put records, it is still issuing and no recorded number can be overtaken.

Write-error status is held in flip-flops, eight bits for each of the 64 contexts, cleared when the put's completion is loaded into the completion register and set by any channel's error response in the same clock edge at which that channel's response count advances. The completion test reads registered counts and registered status, so an error on a put's last response is never lost, and four errors for four puts in one cycle set four status bytes.

Errors
------

Errors drop elements and never the put's completion. An out-of-bound element is not written. A missing key, a missing write permission, or a region base that is not a multiple of the element size drops the whole put's payload, because an element at a misaligned base would span two 32-byte write beats. A key-table read that returns an error response is never installed, and the put takes the missing-key path. An index block that returns an error response is poisoned, and every element indexed from it is dropped. A write error response sets the put's status. A put with count 0 has no payload beat. It records its write numbers when it reaches the crossbar in payload order, after the previous put has recorded, and completes in order. Each kind of error is counted in a register.

Protocol rules
--------------

Two Murphi models (``model/``, run by ``make model``) check the ordering protocol at the smallest sizes at which requests collide: a message model of the read bursts by ID, key refills with hits under misses and invalidates, write numbering and put-ordered completions, and a cycle-by-cycle model of the path from queue entry to completion. Their sizes, checks and omissions are given in the models' own reference text. They fixed the following rules.

- A put records its write numbers in payload order, at the crossbar, including a put with count 0 and a put whose payload is dropped. A record taken at the header would be older than the writes of earlier puts still issuing, and the wrap stall would not protect it.
- The oldest uncompleted put, for the wrap stall, is the oldest put that has not yet passed the completion compare. A completion waiting at a stalled completion port does not hold the stall.
- The writes outstanding on one master (queue entries and tracked writes, 36) stay below 2^11, or the oldest put's compare would be wrong while its own writes are outstanding.
- The completion compare uses registered response counts only, so the status flop already holds any error of that response.
- The compare and the wrap stall see a record from the cycle after it is written. Where the record is read later from the completion-record RAM, the stall keeps the previous oldest put's record until the new one has been read.
- The fetch unit takes puts in header order from its own queue, and a completion never lets a context be reused before the fetch unit has passed it.
- A put whose payload is dropped for a whole-put error still takes its index blocks from the ring as they arrive, so a block is never freed before its data has arrived. Its completion may leave before its blocks arrive, because the unpacker and the fetch unit keep their own queues of puts and never look a put up by its context.
- Every lookup that waits on a refill takes that refill's result. An error response gives each of them KEY_MISSING, with no second read.
- After an invalidate, a lookup never waits on a cancelled refill and issues its own read, so two refills of one key can be outstanding, at most one of them not cancelled.
- A miss that finds every refill ID in use holds the lookup, and the headers behind it, until a refill returns.
- INVALIDATE_BUSY counts the puts in flight when the invalidate acts, less each completion, so it clears exactly when the last put accepted before the invalidate completes.

Key cache and invalidate
------------------------

The key cache holds two ways of 128 sets, indexed by key[6:0]. Valid and LRU bits are flip-flops, cleared by the core reset, so no macro content survives a reset, a power-up or a scan shift. Up to four refills are outstanding. A hit is served while refills are outstanding, and a second miss on a key that is being refilled waits for that refill, unless an invalidate that covers the key acts in between. An invalidate acts behind every header already accepted. It clears the matching valid bits and marks matching outstanding refills so that they are not installed when they return, and the STATUS register shows it busy until every put accepted before it has completed.

The cache's flip-flops are reset from a registered copy of the core reset, which keeps the core reset's buffer tree out of the valid bits' update logic. The cache therefore enters and leaves reset one cycle after the other units. A header accepted in the first cycle after the release reaches the cache three cycles later, when the cache has been out of reset for two cycles, so the later release is not seen at the ports.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - A0 period
     - B0 period
     - domain
   * - clk_core
     - 1.0416 ns (960 MHz)
     - 1.000 ns
     - every unit but the two below, and every port but tx\_ and csr\_
   * - clk_fabric
     - 0.9523 ns (1.05 GHz)
     - 0.9523 ns
     - the pass-through
   * - clk_csr
     - 10 ns
     - 10 ns
     - the register port's own side

The three clocks are asynchronous to each other. Each has its own active-low reset, asserted asynchronously and released through a two-flop reset synchronizer in its domain. Flip-flops use a synchronous reset from that synchronizer, because ASAP7's scan flip-flops have no asynchronous reset, and only the synchronizers' own flip-flops reset asynchronously. Every ready and valid output is gated by its domain's synchronized reset, which asserts asynchronously, so it falls as the reset is asserted and no handshake completes on the reset's first edge.

rst_core_n is the reset of everything on clk_core, the neighbours included. The header, payload and completion neighbours and the AXI interconnect port take the same reset, as AXI4 and AXI4-Stream require of ARESETn, so neither stream resumes in the middle of a put. A core reset ends every put in flight without a completion. Before a core reset alone, software sets DRAIN and waits for IDLE. The register handshake's core-side flip-flops are reset by rst_csr_n synchronized into clk_core, so a core reset never cuts an acknowledge short, and an access waits until the core is out of reset. A register-port reset alone abandons a half-done handshake and leaves the registers as they are. A fabric reset clears the pass-through's valid bits.

There are two modes. In ``func`` scan_en and scan_mode are 0. In ``shift`` scan_mode is 1, scan_en is 1 while the chains shift and 0 for a capture, and all three clocks run at 10 ns from their own ports. Sign-off leaves scan_en free in ``shift``, so its paths into every domain are timed for setup and hold against the shift clocks. scan_mode holds every synchronized reset inactive and every macro's enables off, and scan_en opens every clock gate through its test enable. Chains hold at most 400 flip-flops and never mix clock domains, so no lockup latch is needed. The chain count of each domain is its flop count over 400, rounded up.

Clock distribution
------------------

clk_core reaches 22,914 registers, 291 clock gates and the 22 macros' 32 clock pins over the whole die. About 80% of its registers sit behind a clock gate, each gate clocking one 64-bit slice of a register, a median of 64 flip-flops over about 40 by 18 um. The tree is built so that every register has the same structure above it: one tree from the clock pin to a gate-level cell, the cell, and the cell's own small tree.

.. list-table::
   :header-rows: 1

   * - step
     - what is done
     - reason
   * - gate sizing
     - every clock gate becomes ICGx4_ASAP7_75t_L
     - a gate's clock pin stands earlier than its registers by the gate and its subtree, and its enable is timed to that edge; the LVT gate takes about 30 ps at SS into its subtree against 50 ps for the RTL's ICGx1_ASAP7_75t_R
   * - gate cloning
     - a gate whose registers number over 64 or spread over more than 100 um (width plus height) is split by location, and each further part gets a clone on the same clock, enable and test enable
     - 62 of the 294 gates spread over more than 100 um (a lane's select register, the key queue across the array, the pass-through's middle stage of 576 flip-flops over 281 um); 181 clones result
   * - gate placement
     - each gate and clone stands at the centre of its registers
     - placement leaves a gate a median 22 um from its registers, beside its enable logic
   * - ungated groups
     - the 5,182 ungated clk_core registers are split by location as the gates' registers are (131 groups), each driven by a BUFx4f_ASAP7_75t_L at its centre (the gates' drive and threshold; a BUFx2_ASAP7_75t_R took 147 ps at SS into a subtree 39 um away in run c3)
     - the groups give ungated registers the structure of gated ones, so one tree serves both and no delay chain stands at the root
   * - one tree
     - the builder's sinks are the gate-level cells (606 on clk_core), clusters of up to 32 sinks within 30 um, buffers at most 50 um apart, and each cell gets its own subtree
     - see below
   * - SRAM clock pins
     - off the tree while it is built, then behind a BUFx12f_ASAP7_75t_L of their own, fed from the nearest leaf of an ungated group
     - each macro is clocked with its registers and never through a gate; a macro clock pin loads 25 fF, about forty flops' pins, which on a register leaf put its registers over the clock-pin slew limit (run c6)
   * - balance
     - on a global route of the tree, each gate whose registers arrive more than 20 ps from their clock's median at SS moves its clock pin: up its branch when late, onto a net of a nearby ungated group's subtree when early (clock gates only), onto a net that has a pin within 25 um and takes no other moved pin
     - placement parasitics see the straight distance only; a gate of a few registers has no subtree and is early
   * - subtree delay
     - on the routed database, walking each clock's tree from its port down, a buffer or clock gate whose port registers all arrive more than 4.5% of the period before the mean of all the clock's registers at SS, and would all stay within 4.5% of it once delayed, takes a BUFx2_ASAP7_75t_L ahead of its input, each addition measured, in up to three passes (eco/clock_shift.tcl)
     - a whole subtree early by the same time is an imbalance of the tree, which a delay at its root mends: on d2_eco3, 2,662 registers under one branch arrived 5 to 63 ps before the mean at SS, and 287 of its port registers more than 50 ps before it
   * - port registers
     - on the routed database, a port register more than 4.5% of the period from the mean of all its clock's registers at SS moves its clock pin to a leaf of the same clock and gate within 30 um, whose driver is within 30 um of it, and whose registers arrive nearer the mean (at most two moved pins a leaf, 40 a round)
     - the port budgets allow 5% of the period; a small ungated group, as on clk_fabric, stands early
   * - clock taps
     - in the same round, late port registers that no leaf within reach serves take a BUFx4f_ASAP7_75t_L near them (at most 12 registers each, 64 a clock a pass) fed from the tree net of the same clock and gate whose arrival plus about 22 ps comes nearest the mean (at most two taps a net); early port registers take such buffers in series on their own pin, one at a time and each measured, up to four; register clock pins over 58 ps at SS take one at their centre. The A0 round runs in up to six passes, each on the previous pass's extracted parasitics; the last two leave the tree alone and repair setup and hold on the tree as routed, and a pass whose input already meets setup and hold at 0 ps, with no slew or capacitance violation and nothing for its clock steps to change, is not run, so that its input is A0
     - the read-data registers of fetch sit in ungated groups whose subtrees end about 70 ps after the mean, with no earlier leaf within 30 um; clk_fabric's valid and reset-synchronizer registers hang on 110 um branch nets of its tree, early and at 74 to 107 ps of clock-pin transition at TT (run d1). A pass places its new clock nets on placement estimates: on run d1_eco's extracted parasitics 327 clk_core port registers stood beyond the aim where that round's estimate had left 261
   * - hold
     - repaired at global routing, on global-route parasitics
     - the tree's arrivals at global routing differ from the placement estimate by tens of picoseconds in the congested south-west

The clustering follows from the clock pins and the register density. An SDFH clock pin is 0.48 to 0.65 fF, so a leaf of 32 registers carries about 19 fF of pins. There are 22,914 clk_core registers on about 50,500 um2 of rows, 0.45 a square micron on average, so 32 registers cover about 70 um2 where they are dense, and a 30 um cluster holds under 100 um of wire (17 fF on M5 and M6) where they are sparse. A BUFx12f_ASAP7_75t_L driving 36 fF has a transition of about 30 ps at TT, half of the 60 ps clock-pin limit, which leaves room for the wire's own delay to the farthest pin. A gate's clock pin is 2.3 fF, four times a flop's, so a leaf of the upper tree with 32 gates would carry 85 fF and reach 65 ps. The builder's leaves there hold at most 22 sinks (about 50 ps), and a smaller cluster size for the upper tree is the fix if that grows. Buffers in the upper tree stand at most 50 um apart. A straight 100 um of M5 (1.9 kohm, 17 fF) would add about 16 ps at its far end, but branch nets whose pins lie in the prefetch array's channels are routed up and round over the macros, up to 2.4 times their Steiner length (run c1: 238 um of route for about 115 um, 43 to 58 ps), so 100 um spacing left the south-west quadrant 45 to 75 ps late at SS. At 50 um a net detoured by a factor of two stays near 100 um. The builder adds no non-default rule to the clock nets, because the incremental global route of timing repair stops on the double-spaced root nets (GRT-0183, run c1).

The tree is estimated with the RC of M5 and M6, where most of it runs, because the platform's clock estimate (51 ohm/um) is 2.7 times M5's resistance. Clock nets route on M4 to M7. Held to M5 to M7, above the macros' obstruction, their horizontal runs had only M6, which the array's crossing data also takes, and global routing overflowed round the array (runs b1 and b3).

The aims are clk_core insertion of about 350 ps at SS, port registers within 5% of the period of their mean at every corner, a clock-pin transition of at most 60 ps at TT, and fewer than about 5,000 hold buffers. The measured figures of each run are in its run record.

Clock-domain crossings
----------------------

Only the register port crosses domains. The request is synchronized into clk_core by a two-flop synchronizer, and the address, write flag and write data are held stable by the handshake, so they are captured in clk_core once the synchronized request is seen. The acknowledge is a level synchronized back into clk_csr, and the read data is held in a clk_core register while the acknowledge is high and captured into clk_csr once the synchronized acknowledge arrives. Every crossing path is bounded in the constraints by a maximum delay of one destination period, without clock latency, and has no hold check.

Floorplan
---------

The die is a rectangle of aspect 1.6, long east to west. Its area comes from a starting utilization of 48% over the scan-mapped synthesized cells (SDFH scan flip-flops and ICGs at their own area) plus the macros. The plan's estimate is 8,000 um2 of cells and 15,442 um2 of macros (8 x 1,556 + 4 x 361 + 4 x 234 + 6 x 102), which gives 48,800 um2, or 279 by 175 um. The flow computes the die from the synthesized netlist of each run. Standard cells then fill only about a quarter of the area outside the macros, so the floorplan is set by wires and tracks, and every band below is sized from track counts.

Data flows from the south edge (headers, payload) to the north edge (read and write masters). The prefetch array takes the middle of the west, the read side lies above it, the datapath takes the east, and the pass-through runs along the south.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - pass-through band
     - south edge, whole width, about 30 um
     - the tx\_ bus and its three stage columns, the south pins' input and output registers, no macros
   * - prefetch array
     - west, above the band
     - two rows of four fakeram7_64x256; columns face in pairs across two 24 um channels, with a 9.6 um street between the rows; the west channel holds the low halves of all four banks and the east channel the high halves
   * - read side
     - north-west, above the array
     - rd\_ pins, fetch unit, fetch-reorder and key-cache macros, header unit
   * - control
     - east of the array, south half
     - put-context macros, index unpacker, completion unit
   * - lanes
     - east, middle
     - the lanes side by side, payload distributor at their south end, crossbar at their north end
   * - write channels
     - north, east of the read side
     - channel queues, AW and W registers, tracking macros

In the array the first and third columns face east (MY) and the second and fourth face west (R0). The low macros of the four banks face the west channel and the high macros the east channel, so each channel takes 256 fill bits and gives 256 read bits; bank b sits in row b mod 2. Read data is registered once a half in its channel, from all four banks, and again at the unpacker east of the array, and the west channel's data crosses the two middle macros on M5 to M7. (With each bank's two macros facing one channel, each channel carried all 512 fill and 512 read bits, and global routing did not converge across the array: runs, first_full_pass.) The key-cache macros stand in facing pairs across a channel of their own. The read-side macros stand two M4 pitches (96 nm) above the array: abutting it, the key-cache macros' rd_out[0] pin, on M4 48 nm above their lower edge, lay 48 nm from the array's M4 obstruction, where the technology's M4 spacing table wants 72 nm beside a wide shape, and the router left three spacing violations there (runs a1, c6 and d1). Macros keep their pin edges east or west, so their M4 pins are reached along M4. Rows beside a macro are at least 14 um wide or blocked, so every row has taps.

The pass-through band carries 577 wires on M4 and M6. M4 has a track every 48 nm and M6 every 64 nm, which gives 36.5 horizontal tracks a micrometre. At 75% use, with the rest left to the power grid's via stacks and to the south pins' nets, the bus takes 21 um, and the band is 30 um so that the stage columns and the south pins' registers fit beside it. The bus's pins on the west and east edges lie inside the band, split over M4 and M6. Its three stages are columns at the west edge, at mid-width and at the east edge, so each stage-to-stage hop is about 140 um, well inside a 952 ps period at the slow corner. Only the south pins' nets cross the band, on vertical layers.

The north edge carries about 2,060 pins (the read master 606, each write master 363) and the south edge about 850 plus scan. At a 48 nm M5 pitch the north edge has about 5,800 tracks, so the pins fit on alternate tracks of M5 with M7 as a second layer.

Power grid
----------

M1 and M2 carry followpin rails, which climb by via stacks to vertical M5 straps (0.12 um, one VDD and one VSS strap every 7.2 um). The M5 straps join a mesh of 1.6 um M8 (horizontal) and 1.2 um M9 (vertical) straps. Each register file has a macro grid of M5 straps at a 1.056 um pitch over its M4 supply pins, and the SRAMs join the core M5 straps from theirs. M3, M4, M6 and M7 carry no straps, only the stacks' landing pads. Signals route on M1 to M7. The supply is fed as the package's bumps would feed it: a VDD and a VSS bump site every 50 um each, each site as points on the M9 straps under its pad. A grid of stacks alone, from the rails and the macro pins to M8 and M9, dropped 16.8% (VDD) and 24.3% (VSS) at the register files against the 3% limit, which is why the M5 straps were added.

The static drop limit is 3% of the supply on each rail, with 3 mW for each fakeram7_64x256 and 1.5 mW for each other macro (24 mW and 21 mW, 45 mW in all), added to the cells' power from the testbench's workload.

Timing plan
-----------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation on cells and nets, 10% on the typical-only macros, setup uncertainty of 3% of each period and 10 ps of hold uncertainty. Port budgets are fractions of the port's clock period, counted from the mean clock arrival at all of the clock's registers (the SDC's reference pin is the register nearest that mean), with a BUFx4 driver and a 4 fF load on every port. The port registers are held within 5% of the period of that same mean at every corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
     - left inside at A0
   * - hdr\_, pld\_, cpl\_
     - clk_core
     - 40% (417 ps)
     - 625 ps
   * - rd\_, wr0\_ to wr3\_
     - clk_core
     - 50% (521 ps)
     - 521 ps
   * - tx\_
     - clk_fabric
     - 40% (381 ps)
     - 571 ps
   * - csr\_
     - clk_csr
     - 50% (5 ns)
     - 5 ns

Every port input is captured in a flip-flop near its pin and every output is driven from one, so the inside part of each budget holds only the pin's buffer and wire.

A0 is placed and repaired against a 1.0 ns core period, 41.6 ps inside its 960 MHz sign-off, because the B0 rounds may touch only 4% of the A0 database's instances: about 4,000 of the 100,690 cells of the synthesized netlist, a little more once the layout's tree and repair buffers are counted. A0 uses at most 28% SLVT cells, four points under the 32% limit, since B0 can add at most four points even if every touched instance becomes SLVT. The fakeram pins need about 50 ps of hold at every corner.

B0
--

After RTL freeze the A0 database is kept as routed. B0 is reached by timing ECO rounds on it (sizing, Vt swaps, buffers, moves) that touch at most 4% of the instances, add no flip-flop and change no logic. Floorplan, macros, pins, power grid and clock tree stay frozen, and the port budgets keep their fractions of the new period. Each round is a script on the routed database, proved equivalent to the frozen netlist and signed off with its own configuration.
