Run d2: the read-side gap, routed clean; the A0 finishing passes
=================================================================

Run d2 is the frozen RTL of 83af870 through the whole flow at commit 37ac773, every stage at 12 threads (NUM_CORES = 12), and the A0 finishing passes on it at commit 99cd10a (make a0-eco FLOW_VARIANT=d2 NUM_CORES=12).

The change: a gap between the array and the read side
-----------------------------------------------------

Runs a1, c6 and d1 each ended detailed routing with the same three M4 spacing violations, at rd_out[0] of three key-cache macros (runs/d1.rst, Detailed route). The key-cache macros (fakeram7_128x64) stood on the prefetch macros (fakeram7_64x256) with both edges at y = 131.76 um. Their rd_out[0] pin is on M4 48 to 72 nm above the macro's lower edge, so it lay 48 nm from the prefetch macro's M4 obstruction. The technology LEF's M4 spacing table wants 72 nm between a shape wider than 25 nm and a minimum wire (SPACINGTABLE, PARALLELRUNLENGTH 0, WIDTH 0.025 0.072), and the router reports the obstruction as a wide shape, so no route to that pin could be clean.

flow/macros.tcl now places the read side (key-cache and fetch-reorder macros) two M4 pitches, 96 nm, above the array's top edge. That gives rd_out[0] 144 nm from the obstruction, keeps every macro's M4 pins on the M4 tracks (the placement rounds each macro up to the track grid, and 96 nm is a multiple of the 48 nm pitch), and leaves no M4 track in the gap: a wire there would need 72 nm on each side, 168 nm in all. In run d2's floorplan the key-cache and fetch-reorder macros stand at y = 131.856 um (run d1: 131.760), the array as before.

The synthesis of run d2 was run again, because make saw the flow configuration newer than run d1's netlist; the netlist is the same file (MD5 c02ccc18fa125978a1bcc6cf9dd568ce for both 1_2_yosys.v). The floorplan check on run d2's placed database has no failure (47.97% at the start, 49.2% placed), and the sign-off tool's early check on it passes its five checks (``signoff run signoff/lugger_ise.toml --early .../d2/3_place.odb -j 3``, 6 min 28 s), as CI runs them.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - run d1 (12 threads)
     - run d2 (12 threads)
   * - global placement
     - 4 min 43 s
     - 5 min 25 s
   * - detailed placement
     - 3 min 45 s
     - 4 min 20 s
   * - clock tree (with the balance, scan reorder and SRAM clock buffers)
     - 24 min 10 s
     - 23 min 59 s
   * - global route with hold and timing repair
     - 82 min 28 s
     - 83 min 56 s
   * - detailed route
     - 50 min 33 s, 26.7 GB, 3 violations left
     - 47 min 39 s, 26.5 GB, 0 violations
   * - fill, final report and GDS
     - 8 min 15 s
     - 9 min 16 s

The balance moved 53 gate clock pins (FLW-0954: estimated after -51.6 to 55.2 ps against the clock's median; run d1: 40 moves). The global-route stage's own repair inserted 2,587 hold buffers and then 14 (run d1: the same stage's figures are in runs/d1.rst), with 1,803,753 um of global routes (run d1: 1,835,066). Detailed route violations per iteration: 38,045 after the first, 4,742, 3,306, 201, 116, 105, 97, then 91 to 23 in the next five, 43 and 31 after the 17th and 18th, and 2, 1 and 0 in the last three. The three violations at the key-cache pins are gone, and no new one took their place.

Routed, at the flow's 1000 ps with the flow's SPEF (the finishing pass's first lines): setup -26.5 ps at SS (total -118.2 ps; run d1: -54.1 ps, -637.5 ps), hold -6.0 ps at SS and -47.1 ps at FF (total -6,303.5 ps; run d1: -3.8 ps and -20.6 ps, -208.8 ps).
