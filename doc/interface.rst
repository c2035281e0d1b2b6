Lugger-ISE interface
====================

Lugger-ISE receives put requests from one receive port of the NIC. A put names a region key, an index array in target memory and a count of elements. The block reads the index array over its AXI4 read master, takes the elements in order from the payload stream, and writes element k to the region's base plus index[k] times the element size over four AXI4 write masters. When every write of the put has been answered, it returns one completion. This document states what is seen at the ports and registers, fully enough to verify the block from it.

Byte order is little endian everywhere. Addresses are byte addresses. Bit 0 of a bus is its least significant bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - clk_core
     - in
     - core clock, 960 MHz (A0) or 1.0 GHz (B0); clocks every port except tx\_ and csr\_
   * - clk_fabric
     - in
     - fabric clock, 1.05 GHz; clocks the tx\_ ports
   * - clk_csr
     - in
     - register-port clock, 100 MHz; clocks the csr\_ ports
   * - rst_core_n
     - in
     - core reset, active low, asserted asynchronously and released synchronously inside the block
   * - rst_fabric_n
     - in
     - fabric reset, active low
   * - rst_csr_n
     - in
     - register-port reset, active low

The three clocks are asynchronous to each other. Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain, so the block leaves reset two or three cycles of its clock after the reset pin rises.

Every ready and valid output falls as soon as its domain's reset is asserted, without waiting for a clock edge, and stays low until the synchronized reset is released. No transfer is accepted or offered on a clock edge at which the domain's reset is asserted. The first cycle after the synchronized reset is released is an ordinary cycle, and a transfer offered in it is accepted under the usual rules.

Put header
----------

The header port is a valid/ready stream on clk_core. A header is transferred on a rising edge at which hdr_valid and hdr_ready are both high.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - hdr_valid
     - in
     - 1
     - a header is offered
   * - hdr_ready
     - out
     - 1
     - the block can accept a header
   * - hdr_data
     - in
     - 128
     - the header, below

.. list-table:: Header fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - key
     - region key
   * - 95:32
     - index_address
     - byte address of the index array in target memory
   * - 111:96
     - count
     - number of elements, 0 to 65535
   * - 112
     - index_wide
     - 0 for 32-bit indices, 1 for 64-bit indices
   * - 114:113
     - size_code
     - element size: 0 is 8 bytes, 1 is 16 bytes, 2 is 32 bytes, 3 is a header error
   * - 119:115
     - reserved
     - must be 0, else a header error
   * - 127:120
     - tag
     - returned unchanged in the completion

A header is in error when size_code is 3, a reserved bit is set, count is greater than the MAX_COUNT register, or index_address is not a multiple of the index width (4 or 8 bytes). A header in error reads no index and no key. Its payload, if count is not 0, is discarded through the beat that carries tlast, and its completion reports the header error with every element dropped.

hdr_ready is low while the DRAIN bit is set, while 64 puts are in flight, while a key invalidate is waiting for earlier headers to finish their key lookup, while the index fetch or the key lookup cannot take the next header, and in reset. Headers are accepted strictly in order, and each one starts a put.

Payload
-------

The payload port is an AXI4-Stream slave on clk_core.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - pld_tvalid
     - in
     - 1
     - a beat is offered
   * - pld_tready
     - out
     - 1
     - the block can accept a beat
   * - pld_tdata
     - in
     - 512
     - 64 bytes of elements
   * - pld_tkeep
     - in
     - 64
     - one bit a byte, used as the write strobes of that byte
   * - pld_tlast
     - in
     - 1
     - last beat of the put

The payload of a put follows the order of the headers. It carries the put's elements packed in order, element 0 in the lowest bytes of the first beat, and a put's elements always start on a new beat. A beat holds 8 elements of 8 bytes, 4 of 16 bytes or 2 of 32 bytes. A put of count N and element size S has ceil(N * S / 64) beats, and tlast must be set on the last of them and on no other. A put with count 0 has no beat.

The tkeep bits of an element's bytes become the write strobes of those bytes. An element whose tkeep bits are all 0 is still written, with no strobe set. tkeep bits of bytes beyond the put's last element are ignored.

Framing errors are detected by comparing the count with tlast:

- tlast on an earlier beat than the count gives: the put ends at that beat. Elements that the count called for and the payload did not carry are dropped and counted as dropped, and the put reports a framing error.
- no tlast on the beat that the count gives as last: that beat is used, the put reports a framing error, and the following beats are discarded through the next beat that carries tlast. Those discarded beats belong to no put.

Completion
----------

The completion port is a valid/ready stream on clk_core. Completions leave in the order of the headers, one for each header, including headers in error and puts with count 0.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - cpl_valid
     - out
     - 1
     - a completion is offered
   * - cpl_ready
     - in
     - 1
     - the receiver accepts it
   * - cpl_data
     - out
     - 64
     - the completion, below

.. list-table:: Completion fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - tag
     - the header's tag
   * - 15:8
     - status
     - one bit for each kind of error, below; 0 means every element was written and answered OKAY
   * - 31:16
     - dropped
     - elements that were not written, 0 to 65535
   * - 63:32
     - key
     - the header's key

.. list-table:: Status bits
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - HEADER
     - the header was in error; every element is dropped
   * - 1
     - KEY_MISSING
     - key is at or above KEY_LIMIT, the key-table entry is not valid, or its read returned an error response; every element is dropped
   * - 2
     - PERMISSION
     - the key-table entry has no write permission; every element is dropped
   * - 3
     - ALIGN
     - the region base is not a multiple of the element size; every element is dropped
   * - 4
     - BOUND
     - at least one element lay outside the region and was dropped
   * - 5
     - INDEX
     - at least one element's index came from a block whose read returned an error response, and was dropped; such an element is not checked against the bound
   * - 6
     - WRITE
     - at least one write of the put was answered SLVERR or DECERR
   * - 7
     - FRAMING
     - the payload's tlast did not match the count

When several whole-put errors apply, only the first in the order HEADER, KEY_MISSING, PERMISSION, ALIGN is reported. BOUND, INDEX, WRITE and FRAMING can be reported together. FRAMING can also be set together with KEY_MISSING, PERMISSION or ALIGN, but never with HEADER, because the payload of a header in error is discarded through tlast without a count. A dropped element is never written. A put's completion is offered only after every write of the put has been answered on its write master, and after every earlier put's completion has been accepted.

Key table
---------

Each key names a region through a 16-byte entry in target memory at KEY_TABLE_BASE + key * 16. The block reads an entry with one 16-byte AXI4 read (ARLEN 0, ARSIZE 4) and keeps it in its key cache.

.. list-table:: Key-table entry
   :header-rows: 1

   * - bytes
     - bits
     - field
   * - 0 to 7
     - 63:0
     - base, the region's first byte address
   * - 8 to 11
     - 95:64
     - length of the region in bytes
   * - 12
     - 96
     - valid
   * - 12
     - 97
     - write permission
   * - 12 to 15
     - 127:98
     - ignored

A key at or above KEY_LIMIT is missing without a read. Element k of a put is in bound when index[k] * S + S is at most length, computed without overflow, so a 64-bit index of 2^32 or more with any nonzero S is out of bound. Its address is base + index[k] * S, and base must be a multiple of S.

The key cache holds 256 entries (two ways of 128 sets, set = key[6:0]). An entry that is cached is used until it is invalidated through the register port or the core is reset. An entry whose valid bit is 0 is not cached, so each lookup of its key reads the table again. Software that changes a key-table entry must invalidate the key afterwards.

Ordering against target memory
------------------------------

Index and key-table reads are not ordered after the writes of earlier puts. A put may read an index array or key-table entry before an earlier put's writes to the same bytes have completed, and then uses the old values. Software that writes an index array or key-table entry through a put must wait for that put's completion before sending a header that reads it.

AXI4 read master
----------------

The read master fetches index arrays and key-table entries on clk_core.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - rd_arvalid
     - out
     - 1
     - read address valid
   * - rd_arready
     - in
     - 1
     - read address ready
   * - rd_araddr
     - out
     - 64
     - read address
   * - rd_arid
     - out
     - 6
     - read ID
   * - rd_arlen
     - out
     - 8
     - beats minus one, 0 to 7
   * - rd_arsize
     - out
     - 3
     - 6 (64 bytes) for index reads, 4 (16 bytes) for key-table reads
   * - rd_rvalid
     - in
     - 1
     - read data valid
   * - rd_rready
     - out
     - 1
     - read data ready
   * - rd_rdata
     - in
     - 512
     - read data
   * - rd_rid
     - in
     - 6
     - read ID
   * - rd_rresp
     - in
     - 2
     - OKAY or EXOKAY is a good beat, SLVERR or DECERR an error
   * - rd_rlast
     - in
     - 1
     - last beat of the burst

The port has no ARBURST, ARLOCK, ARCACHE, ARPROT or ARQOS output. Every burst is INCR, and the interconnect's inputs for the others are tied to their AXI4 defaults (INCR, normal, 0011, 000, 0).

Index arrays are read in bursts of up to 8 beats of 64 bytes, aligned to 64 bytes, that never cross a 4 KB boundary. A put's index bursts are issued in ascending address order, after those of every earlier put. IDs 0 to 31 are index bursts and IDs 32 to 35 are key-table reads. At most 32 index bursts and 4 key-table reads are outstanding. Responses with different IDs may return in any order and interleave at beat boundaries, as AXI4 allows. rd_rready is high whenever the block is out of reset, because the prefetch buffer reserves room for a burst before issuing it.

An index read of count N with width W covers the bytes from index_address to index_address + N * W - 1, rounded out to 64-byte blocks. A put with count 0 reads no index. An index read can be issued as soon as the header is accepted, before the key lookup ends, and at most 16 KB of index data is held at once. A beat with an error response poisons its 64-byte block, and every element whose index lies in that block is dropped.

AXI4 write masters
------------------

Four write masters, wr0\_ to wr3\_, each with the ports below on clk_core. Write master c carries every element whose address has bits 9:8 equal to c, so the channels interleave by 256 bytes.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - wrC_awvalid
     - out
     - 1
     - write address valid
   * - wrC_awready
     - in
     - 1
     - write address ready
   * - wrC_awaddr
     - out
     - 64
     - the element's address
   * - wrC_awsize
     - out
     - 3
     - 3, 4 or 5 for 8, 16 or 32 bytes
   * - wrC_wvalid
     - out
     - 1
     - write data valid
   * - wrC_wready
     - in
     - 1
     - write data ready
   * - wrC_wdata
     - out
     - 256
     - the element on byte lanes awaddr[4:0] to awaddr[4:0] + S - 1; other lanes are 0
   * - wrC_wstrb
     - out
     - 32
     - the element's tkeep bits on the same lanes; other strobes are 0
   * - wrC_bvalid
     - in
     - 1
     - write response valid
   * - wrC_bready
     - out
     - 1
     - write response ready
   * - wrC_bresp
     - in
     - 2
     - OKAY or EXOKAY is success, SLVERR or DECERR an error

Each master numbers its writes modulo 4,096, and a put is complete when every master's count of responses has reached the number of the put's last write on it. So that this compare never wraps, a master takes no new write while it has issued 2,047 or more writes after the last write, on that master, of the oldest put that has not yet completed. A response that is held back on one master therefore stops the other masters after at most 2,047 further writes each, and they resume once it is answered.

The port has no AWID, AWLEN, AWBURST, WLAST or BID. Every write is one beat (AWLEN 0, WLAST 1) of INCR with the same ID, so responses return in order. The interconnect's inputs are tied accordingly. AW and W of one write are offered in the same order on their channels, and neither waits for the other. At most 32 writes are outstanding on each master. wrC_bready is high whenever the block is out of reset.

Two elements that address the same bytes use the same write master, so they are written in element order, and the later one (within a put, or the later put) is the value left in memory. Element order is kept only within one write master. Writes on different masters have no order between them.

Pass-through
------------

The pass-through carries the transmit path's 576-bit bus from the west edge to the east edge on clk_fabric, with three register stages.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - tx_in_valid
     - in
     - 1
     - data valid
   * - tx_in_data
     - in
     - 576
     - data
   * - tx_out_valid
     - out
     - 1
     - tx_in_valid delayed by three clk_fabric cycles
   * - tx_out_data
     - out
     - 576
     - tx_in_data delayed by three clk_fabric cycles, defined while tx_out_valid is high

There is no back-pressure. A fabric reset clears the three valid bits, so tx_out_valid is low from the reset's assertion until three cycles after the first tx_in_valid that follows its release. The data bits are not reset, and each stage loads data only with a valid word, so tx_out_data is defined only while tx_out_valid is high. At other times it holds an earlier word.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on clk_csr. The host sets csr_write, csr_addr and csr_wdata and then raises csr_req. The block performs the access and raises csr_ack, with csr_rdata valid for a read. The host then lowers csr_req, and the block lowers csr_ack. The host must hold csr_write, csr_addr and csr_wdata stable while csr_req is high, and raise csr_req again only after csr_ack has fallen.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - csr_req
     - in
     - 1
     - request
   * - csr_ack
     - out
     - 1
     - acknowledge
   * - csr_write
     - in
     - 1
     - 1 for a write, 0 for a read
   * - csr_addr
     - in
     - 6
     - register word address
   * - csr_wdata
     - in
     - 32
     - write data
   * - csr_rdata
     - out
     - 32
     - read data, valid while csr_ack is high after a read

The registers live in the core domain. An access is acknowledged only when the core is out of reset, so an access made while the core is in reset waits until the core reset has been released and then completes. A register-port reset alone abandons an access in progress and leaves every register unchanged. A core reset returns every register to its default but does not cut an acknowledge short. Each reset reaches the core side of the handshake one clk_core edge after its assertion, so an access that the core performs at that edge is completed whole. A core reset then returns its register to the default, and after a register-port reset its write stands, although the host sees no acknowledge.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - default
     - description
   * - 0x00
     - CONTROL
     - RW
     - 0
     - bit 0 DRAIN: while set, no header is accepted
   * - 0x01
     - STATUS
     - RO
     - 1
     - bit 0 IDLE: every accepted header's completion accepted and its put's reads issued and answered, no write outstanding; bit 1 INVALIDATE_BUSY
   * - 0x02
     - KEY_TABLE_LOW
     - RW
     - 0
     - bits 31:4 of the key table's base address; bits 3:0 read as 0
   * - 0x03
     - KEY_TABLE_HIGH
     - RW
     - 0
     - bits 63:32 of the key table's base address
   * - 0x04
     - KEY_LIMIT
     - RW
     - 0
     - keys at or above this value are missing
   * - 0x05
     - MAX_COUNT
     - RW
     - 0xFFFF
     - bits 15:0: the largest count that a header may give
   * - 0x06
     - INVALIDATE_KEY
     - RW
     - 0
     - the key that INVALIDATE acts on
   * - 0x07
     - INVALIDATE
     - WO
     - 
     - write bit 0 to invalidate INVALIDATE_KEY, bit 1 to invalidate every key; reads as 0
   * - 0x08
     - PUTS_DONE
     - RC
     - 0
     - completions accepted
   * - 0x09
     - ERR_HEADER
     - RC
     - 0
     - puts with a header error
   * - 0x0A
     - ERR_KEY_MISSING
     - RC
     - 0
     - puts with a missing key
   * - 0x0B
     - ERR_PERMISSION
     - RC
     - 0
     - puts without write permission
   * - 0x0C
     - ERR_ALIGN
     - RC
     - 0
     - puts whose region base is not a multiple of the element size
   * - 0x0D
     - ERR_BOUND
     - RC
     - 0
     - elements dropped out of bound
   * - 0x0E
     - ERR_INDEX
     - RC
     - 0
     - elements dropped for a poisoned index block
   * - 0x0F
     - ERR_WRITE
     - RC
     - 0
     - write responses SLVERR or DECERR
   * - 0x10
     - ERR_FRAMING
     - RC
     - 0
     - puts whose tlast did not match the count
   * - 0x11
     - ERR_READ
     - RC
     - 0
     - read responses SLVERR or DECERR, index and key-table reads together

A read of an unlisted address returns 0, and a write to one is ignored. Bits that a register does not define read as 0, and writes to them are ignored. RC counters are 32 bits wide, saturate at 0xFFFFFFFF, and are cleared by any write, never by a read. A read returns the counter's value at one core clock edge: an event counted in that same cycle appears in the next read. A write that clears a counter in the cycle of an event leaves the counter at the count of that cycle's events, so no event is lost.

A put with several whole-put errors counts only under the one that its completion reports. ERR_READ counts each read response as it arrives, which for a put with a whole-put error can be after its completion. The other counters count a put's events between the acceptance of its header and of its completion, so a core reset can leave counts of puts that it ends.

A write to MAX_COUNT or KEY_LIMIT applies to headers accepted after the write is acknowledged. Headers accepted earlier keep the result of their own check.

Drain and idle
--------------

Software stops the block before a core reset alone by setting DRAIN, which stops header acceptance, and then polling STATUS until IDLE reads 1. IDLE is 1 when every accepted header's completion has been accepted, every index and key-table read of those puts has been issued and answered, and no write is outstanding. A header offered while DRAIN is set waits, and is accepted once DRAIN is cleared.

Key invalidate
--------------

A write to INVALIDATE removes from the key cache the key given by the last write to INVALIDATE_KEY before it, or every key. It acts behind every header already accepted: those puts use the entry as it was read for them, and every header accepted after the write's acknowledge reads the key table again. An INVALIDATE written while an earlier one still waits is merged with it into one invalidate of every key, unless both name the same key. A key-table read that is outstanding for an invalidated key is not installed in the cache when it returns. INVALIDATE_BUSY is set from the write until every put accepted before the write has completed, so that once it reads 0 no put writes with the old entry.

Requests that meet on one address or resource
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - repeated index within a put
     - both elements are written on the same master in element order; the later element's bytes remain
   * - writes to one address from two puts
     - the later put's bytes remain, because both writes use one master in put order
   * - key-table read outstanding and another lookup of the same key
     - the second lookup waits for the read and uses its result; no second read is issued unless an invalidate that covers the key acts between them
   * - key-table read outstanding and a lookup of another key in the same set
     - a hit is served at once; a miss issues its own read, up to four reads outstanding
   * - two reads for one set return
     - a refill fills an empty way of its set first; with both ways valid the least recently used way is replaced
   * - put context reuse
     - a context is reused only after its completion has been accepted; with 64 puts in flight headers wait
   * - several write responses for one put in one cycle
     - each master counts its own responses, so all are counted in that cycle
   * - several write errors for different puts in one cycle
     - each put's WRITE status bit is set
   * - write to MAX_COUNT or KEY_LIMIT with puts in flight
     - only headers accepted after the acknowledge see the new value
   * - counter read during an increment
     - the read returns the value before the increment
   * - counter cleared during an increment
     - the counter holds that cycle's increment
   * - DRAIN set while a header is offered
     - a header accepted before the write's acknowledge completes as usual; later ones wait
   * - INVALIDATE while headers are in flight
     - see Key invalidate
   * - index or key-table bytes written by an earlier put
     - the order is free; see Ordering against target memory

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - scan_en
     - in
     - 1
     - shift enable; 0 in functional mode
   * - scan_mode
     - in
     - 1
     - test mode; 0 in functional mode
   * - scan_in
     - in
     - SCAN_CHAINS
     - chain inputs
   * - scan_out
     - out
     - SCAN_CHAINS
     - chain outputs

In shift mode scan_en and scan_mode are both 1 and every clock runs at 10 ns from its own port. scan_mode holds every synchronized reset inactive and every memory disabled, and scan_en opens every clock gate. Chains never mix clock domains and hold at most 400 flip-flops. The chains of each domain and their order are listed in the integration notes.
