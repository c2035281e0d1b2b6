Integration notes
=================

Lugger-ISE is delivered as one hard block, ``lugger_ise``, with its GDS, LEF, Liberty for each corner, netlist, SPEF and SDC. The NIC instantiates two, one for each port. This note lists what the chip must provide around the block. The ports and their behaviour are given in the interface specification.

Clocks and resets
-----------------

clk_core, clk_fabric and clk_csr come from their own sources and have no phase relation. The block's SDC declares them on its ports. Each reset is an active-low level that may be asserted at any time and is released synchronously inside the block.

rst_core_n must also reset every clk_core neighbour: the header and payload sources, the completion sink and the AXI interconnect ports of the read and write masters (their ARESETn). The block drops every put in flight on a core reset, and a neighbour that is not reset with it would resume in the middle of a put. To reset the core alone without losing data, software sets DRAIN, waits until IDLE reads 1, and then asserts rst_core_n.

rst_fabric_n resets only the pass-through's valid bits, and rst_csr_n only the register port's handshake.

Reset sequence, for each domain:

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - after the pin rises
     - what the chip must do
   * - rst_core_n
     - core_reset, on clk_core
     - the core leaves reset two or three clk_core cycles later; the key cache one cycle after the other units (specification, Key cache)
     - run clk_core during and after the reset; reset the header, payload and completion neighbours and the AXI interconnect ports with the same pin; before a core reset alone, set DRAIN and wait for IDLE
   * - rst_fabric_n
     - tx.fabric_reset, on clk_fabric
     - tx_out_valid stays low until three cycles after the first tx_in_valid that follows the release
     - run clk_fabric during and after the reset
   * - rst_csr_n
     - csr.csr_reset on clk_csr and csr.handshake_reset on clk_core
     - an access is acknowledged once both synchronizers are released and the core is out of reset; an access made before then waits
     - run clk_csr and clk_core; a register-port reset alone abandons a half-done access and keeps the registers

Every ready and valid output falls as soon as its domain's reset is asserted, without a clock edge, and stays low until the synchronized reset is released. The four-state reset of every output is simulated at gate level on the routed netlist (make reset-x).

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

On the A0 database (run d2_eco6, sign-off at TT on the bench's workload between its first and last payload beats), the block takes 209.9 mW, of which 130.5 mW is in the macros, whose power comes from their Liberty views only and is an estimate. Its static drop is 2.530% of the supply on VDD and 1.691% on VSS, so of a chip budget of 3% the block takes up to 2.530 points on VDD and leaves 0.47 points for the chip's grid and package above it. The worst VDD point is in channels[2]'s track memory macro, at (240.3, 196.1) um. An earlier worst point, at the SRAM clock buffer beside that macro, was removed by moving the SRAM clock buffers onto the core grid's M5 VDD straps (eco/supply_place.tcl). B0 (b0_eco6/round1) is the A0 database routed again with no cell changed, so its drop and the power of the workload at 1,000 ps are given in the README and runs/d2.rst. The A0 drop map is in runs/excerpts/d2_eco6_ir_map.txt.

Clocks at the pins
------------------

Each clock is built inside the block from its port, and the chip's tree balances to the block's insertion. The arrival at the registers' clock pins of the A0 database (run d2_eco6), from the port, with the extracted parasitics (sign-off's timing tables, func mode; make integration-tables):

.. list-table::
   :header-rows: 1

   * - clock
     - clock pins
     - SS min / median / max (ps)
     - TT min / median / max (ps)
     - FF min / median / max (ps)
   * - clk_core
     - 22,892
     - 316.9 / 375.4 / 489.4
     - 233.1 / 279.5 / 393.0
     - 188.3 / 227.8 / 341.6
   * - clk_csr
     - 77
     - 75.7 / 77.8 / 79.2
     - 52.9 / 54.9 / 56.3
     - 40.8 / 42.9 / 44.3
   * - clk_fabric
     - 1,733
     - 199.7 / 236.6 / 258.7
     - 152.5 / 182.3 / 202.3
     - 122.7 / 153.4 / 172.4

The ports' budgets (specification, Timing plan) count from the mean arrival at all of each clock's registers, which sign-off gives as 377.7 ps at SS, 283.1 ps at TT and 232.4 ps at FF for clk_core, 236.5, 181.2 and 151.5 ps for clk_fabric, and 77.8, 54.9 and 42.9 ps for clk_csr; the SDC's reference pin is the register nearest that mean. A top that clocks a neighbour at the block's mean arrival sees the budgets as written. The specification holds each clock's port registers within 5% of its period of that mean (52.1 ps for clk_core at A0, 50.0 ps at B0). All three clocks meet it at every corner: clk_core's 3,458 port registers stand within 48.7 ps at SS, 44.6 ps at TT and 41.4 ps at FF, the farthest being unpacker.window[2].block_register.slice[4].value[23], late; clk_fabric's within 29.3 ps and clk_csr's within 2.1 ps.

Port timing
-----------

Each port's budget is a fraction of its clock's period outside the block: 40% for the header, payload, completion and pass-through, 50% for the masters and the register port, with a BUFx4 driver and a 4 fF load on every port in the block's SDC. The worst slack of the port paths inside the block, by interface, at each corner of the A0 sign-off (run d2_eco6, 1041.6 ps), is the margin left to the block's side of each budget. Setup is met at every corner, with the least margin, +31.2 ps at SS, on wr1_wready into the enable of channels[1].channel.w_skid_register.slice[2]'s clock gate. Hold is met with +16.3 ps at SS, +11.2 ps at TT and +8.0 ps at FF (a scan link into payload.desc_entries[0] at SS and TT, and lanes[1]'s select register into its address register at FF), and every port meets hold at FF by at least 11.4 ps (wr2_wdata[56]):

.. list-table::
   :header-rows: 1

   * - interface
     - direction
     - setup SS (ps)
     - hold SS (ps)
     - setup TT (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - cpl
     - input
     - +40.7
     - +104.0
     - +187.7
     - +64.2
     - +41.4
   * - cpl
     - output
     - +253.6
     - +128.6
     - +359.2
     - +90.8
     - +66.8
   * - csr
     - input
     - +4435.5
     - +88.9
     - +4513.0
     - +55.7
     - +35.6
   * - csr
     - output
     - +4514.8
     - +93.8
     - +4573.4
     - +61.7
     - +43.1
   * - hdr
     - input
     - +92.4
     - +114.8
     - +264.6
     - +63.2
     - +32.5
   * - hdr
     - output
     - +245.7
     - +206.7
     - +358.7
     - +149.6
     - +112.7
   * - pld
     - input
     - +98.6
     - +70.1
     - +260.9
     - +43.8
     - +28.9
   * - pld
     - output
     - +197.5
     - +288.4
     - +324.0
     - +198.0
     - +141.9
   * - rd
     - input
     - +34.8
     - +124.6
     - +196.6
     - +67.3
     - +37.7
   * - rd
     - output
     - +104.7
     - +105.1
     - +195.6
     - +78.2
     - +60.8
   * - tx
     - input
     - +50.9
     - +51.9
     - +139.4
     - +41.4
     - +19.0
   * - tx
     - output
     - +253.2
     - +86.9
     - +339.8
     - +54.3
     - +34.1
   * - wr0
     - input
     - +34.8
     - +91.1
     - +165.8
     - +64.1
     - +39.8
   * - wr0
     - output
     - +96.3
     - +83.7
     - +202.0
     - +59.8
     - +45.1
   * - wr1
     - input
     - +31.2
     - +161.3
     - +155.8
     - +95.4
     - +59.0
   * - wr1
     - output
     - +105.6
     - +60.3
     - +220.3
     - +36.8
     - +22.7
   * - wr2
     - input
     - +42.0
     - +106.6
     - +174.6
     - +76.9
     - +52.1
   * - wr2
     - output
     - +80.0
     - +52.8
     - +202.7
     - +26.9
     - +11.4
   * - wr3
     - input
     - +32.0
     - +97.4
     - +139.2
     - +65.6
     - +46.1
   * - wr3
     - output
     - +78.1
     - +48.6
     - +195.1
     - +26.2
     - +12.6

At B0 (1,000 ps) the same budgets keep their fractions. The B0 database (b0_eco6/round1, the A0 database routed again with no cell changed) signs off with setup at +11.6 ps at SS on the same wr1_wready path, +119.6 ps at TT and +177.6 ps at FF, and hold as at A0; its port registers stand within 48.7 ps of the mean at SS against B0's 50.0 (runs/excerpts/b0_eco6_signoff.txt). On the workload at 1,000 ps it takes 216.4 mW at TT (134.0 mW in the macros, an estimate) and drops 2.616% on VDD and 1.734% on VSS.

Macro timing views
------------------

The kit's fakeram and fakeregfile macros have typical Liberty views only. Sign-off applies them at every corner with a 10% derate, and every figure that rests on them (read paths from the memories, paths into their inputs, their clock pins' arrival, their power) is an estimate, as sign-off itself notes.

Views and rebuilding
--------------------

``make views`` writes, for A0 (``build/views/a0``) and B0 (``build/views/b0``): the GDS, an abstract LEF, a Liberty timing view for each of the slow, typical and fast corners, each written in a session of its own (with several corners loaded, the fast view gets the slow corner's clock-to-output), the final netlist, the SPEF (the kit has one set of extraction rules, so one SPEF serves every corner) and the SDC of the func and shift modes as read. The views are written without the SDC's port driver, since a Liberty view counts a driving cell into every arc. For the databases of record they were built with ``make views FLOW_VARIANT=d2 A0_VARIANT=d2_eco6 ECO_VARIANT=b0_eco6`` (about 22 minutes for both levels, beside the B0 sign-off). The views are built, not committed.

A0 and B0 rebuild from a clean checkout with ``make signoff`` (the flow to GDS, up to six A0 finishing passes, the A0 sign-off, the project's own checks, the B0 timing rounds and the B0 sign-off); ``make eco`` reruns the B0 rounds alone on an existing A0 database. The README gives the times of each stage.

Scan
----

Scan is stitched inside the block by location. Each chain holds flip-flops of one clock domain only and at most 400 of them, so no lockup latch is needed. scan_in[i] and scan_out[i] are the ends of chain i. The chains of each domain are numbered from 0 in the order core, fabric, register port, and the chain count of each domain follows from its flop count. In run d2, on which d2_eco6 is built (the flow's scan report, build/flow/reports/asap7/lugger_ise/d2/scan_chains.txt):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
     - length of each chain
   * - 0 to 57
     - clk_core
     - 22,886
     - 394 or 395
   * - 58 to 62
     - clk_fabric
     - 1,731
     - 346 or 347
   * - 63
     - clk_csr
     - 73
     - 73

SDFH scan flip-flops have only an inverted output, so a chain inverts data by the parity of its length, and the test program must allow for it. In shift mode scan_mode is held at 1 and each clock runs at 10 ns from its own port. scan_mode holds every synchronized reset inactive and every memory disabled, and scan_en opens every clock gate. Sign-off times scan_en in shift mode as a clk_core input with an input delay of half the shift period, for setup and hold into the scan flip-flops and clock gates of all three domains; the register port's crossing exceptions start at clk_core's registers and leave scan_en's paths into clk_csr timed. The shift-mode SDC gives the three clocks rising edges at the same times, so the test program must drive them in step and change scan_en no earlier than the edge that precedes the first shift or capture edge that it governs and no later than 5 ns after it. The shift of every chain is simulated at gate level on the routed netlist (make scan-shift).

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
