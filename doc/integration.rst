Integration notes
=================

Lugger-ISE is delivered as one hard block, ``lugger_ise``, with its GDS, LEF, Liberty for each corner, netlist, SPEF and SDC. The NIC instantiates two, one for each port. This note lists what the chip must provide around the block. The ports and their behaviour are given in the interface specification.

Clocks and resets
-----------------

clk_core, clk_fabric and clk_csr come from their own sources and have no phase relation. The block's SDC declares them on its ports. Each reset is an active-low level that may be asserted at any time and is released synchronously inside the block.

rst_core_n must also reset every clk_core neighbour: the header and payload sources, the completion sink and the AXI interconnect ports of the read and write masters (their ARESETn). The block drops every put in flight on a core reset, and a neighbour that is not reset with it would resume in the middle of a put. To reset the core alone without losing data, software sets DRAIN, waits until IDLE reads 1, and then asserts rst_core_n.

rst_fabric_n resets only the pass-through's valid bits, and rst_csr_n only the register port's handshake.

Ports tied at integration
-------------------------

The AXI4 masters leave out the signals that never change. The interconnect's inputs for them are tied as follows.

.. list-table::
   :header-rows: 1

   * - master
     - signal
     - tie
   * - rd\_
     - ARBURST, ARLOCK, ARCACHE, ARPROT, ARQOS
     - INCR (01), 0, 0011, 000, 0000
   * - wr0\_ to wr3\_
     - AWID, BID
     - one ID for each master, any value
   * - wr0\_ to wr3\_
     - AWLEN, AWBURST, WLAST
     - 0, INCR (01), 1
   * - wr0\_ to wr3\_
     - AWLOCK, AWCACHE, AWPROT, AWQOS
     - 0, 0011, 000, 0000

Each write master issues single-beat writes of 8, 16 or 32 bytes with one ID, so its responses must return in order, as AXI4 requires for one ID. Up to 32 writes are outstanding on each master and up to 36 reads on the read master (32 index bursts, IDs 0 to 31, and 4 key-table reads, IDs 32 to 35). The interconnect may return reads with different IDs in any order.

Pins and floorplan
------------------

The read and write masters are on the north edge (rd\_ in the west part, then wr0\_ to wr3\_ eastward), the header, completion, register and scan ports on the south edge under the west part, and the payload on the south edge under the east part. The pass-through enters on the west edge and leaves on the east edge, inside a 30 um band along the south edge, on M4 and M6. Port delays in the block's SDC are the budgets of the interface: 40% of the period outside the block for the header, payload, completion and pass-through, and 50% for the masters and the register port. Each port is modelled with a BUFx4 driver and a 4 fF load.

Power
-----

The block's supply straps are on M8 (horizontal) and M9 (vertical), and its VDD and VSS are reached from the chip's grid on M9. The block's own static drop limit is 3% of the supply, so the chip's grid above it must leave room for that share within the chip's total drop budget, because the drops of the two levels add. The block's sign-off feeds each rail at bump sites 50 um apart, as points on the M9 straps under each pad.

Scan
----

Scan is stitched inside the block by location. Each chain holds flip-flops of one clock domain only and at most 400 of them. scan_in[i] and scan_out[i] are the ends of chain i. The chains of each domain are numbered from 0 in the order core, fabric, register port, and the chain count of each domain follows from its flop count. SDFH scan flip-flops have only an inverted output, so a chain inverts data by the parity of its length, and the test program must allow for it. In shift mode scan_en and scan_mode are held at 1 and each clock runs at 10 ns from its own port.

Sign-off configuration
----------------------

Sign-off lists every clock-domain crossing of the block with its scheme, and checks that the netlist has that scheme's structure. Only the register port crosses between clocks. The pass-through is the only logic on clk_fabric, and it has no path to or from clk_core or clk_csr.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - csr.request (clk_csr)
     - csr.request_synchronizer (clk_core)
     - two-flop synchronizer
   * - csr.core_ack (clk_core)
     - csr.ack_synchronizer (clk_csr)
     - two-flop synchronizer
   * - csr.request_write, csr.request_address, csr.request_data (clk_csr)
     - csr.command_write, csr.command_address, csr.command_data (clk_core)
     - qualified by the synchronized request
   * - csr.core_read_data (clk_core)
     - csr.csr_rdata (clk_csr)
     - qualified by the synchronized acknowledge
   * - rst_core_n
     - core_reset
     - reset synchronizer
   * - rst_fabric_n
     - tx.fabric_reset
     - reset synchronizer
   * - rst_csr_n
     - csr.csr_reset (clk_csr) and csr.handshake_reset (clk_core)
     - reset synchronizer

The qualified words are stable whenever they are loaded, because the host holds the command while its request is high and the block holds the read data from the access until the next request. Sign-off judges only the structure, so this stability is left to the testbench. The resets are judged in func mode. The shift mode only shifts the chains and is not searched for crossings.

For the static drop, each rail is fed as the package bumps would feed it. The VDD sites lie on a 50 um grid, and the VSS sites on a second 50 um grid offset from the first by 25 um in x and in y, so the two rails alternate diagonally. The combined 25 um grid is centred on the die with every 16 um pad wholly over the block, which gives 28 VDD and 24 VSS sites. A site feeds each M9 strap of its rail that lies wholly under its pad (two or three straps, since each rail repeats every 5.4 um), at three points 6 um apart along the strap. The chip's bump grid has not been aligned to the block, so these sites stand in for it, and a grid that is shifted against the straps will give a somewhat different drop.

Power for the drop comes from the testbench's workload run, taken between its first and last payload beats so that the reset and the idle tail do not dilute it. The macro powers and the limit are those of the specification's section Power grid.
