Runs c4 and c5: stronger group buffers, hold repaired on a frozen global route
==============================================================================

Runs c4 and c5 start from run c3's placement (copied; the frozen RTL of 83af870 placed by the flow of commit e51708f, whose placement settings are unchanged since) and change the clock tree step and the global-route stage. Both were run at a pinned thread count: the clock tree of c4 at 8 threads, the global-route stage of c4 at 8 and of c5 at 12.

The stuck scan link of run c3
-----------------------------

In run c3 the scan input of prefetch.g_bank[0].poison[35] stayed at -102.9 ps through two hours of hold repair at global routing. A global route of c3's tree database (scratch session, SS) shows the capture clock:

::

    222.0 ^ clkbuf_3_1_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
    146.9  368.9 ^ clkgroup_84_clk_core/Y (BUFx2_ASAP7_75t_R)
     66.6  435.6 ^ clkbuf_0_clk_core_group_84/Y (BUFx12f_ASAP7_75t_L)

The group buffer of an ungated group stands at its registers' centre, and the tree builder puts the group's first buffer where its own clustering wants it: 3.4 um away at the median of the 131 groups, 39.0 um for group 84 (c3's tree database, every group buffer and gate measured to the loads of its output net). A BUFx2_ASAP7_75t_R drives that wire in 147 ps at SS, and the group's registers arrive about 190 ps after the launch register, which sits behind a gate. The groups now take BUFx4f_ASAP7_75t_L, the gates' drive and threshold (flow/config.mk, CLOCK_GROUP_BUFFER).

Run c4: the tree
----------------

The clock tree step took about 21 minutes at 8 threads. Its own lines:

::

    [INFO FLW-0947] clk_core: 5182 ungated registers in 131 groups behind BUFx4f_ASAP7_75t_L.
    [INFO FLW-0953] 606 gate-level cells, their registers' median arrival against their clock's median: -1.8 ps (-90.8 to 107.6)
    [INFO FLW-0954] Moved 42 gate clock pins, estimated after: -0.7 ps (-57.6 to 59.2)

After the balance the latest gate-level cell stands 59.2 ps after its clock's median, against 107.3 ps in run c3. Setup repair after the tree (placement parasitics, 1000 ps) ended at +1.2 ps with 10 buffers and 285 resized cells.

Clock arrivals with global-route parasitics (make clock-bins, runs/excerpts/c4_grt_clock.txt), clk_core registers, with run c3 beside them:

.. list-table::
   :header-rows: 1

   * - run, corner
     - min (ps)
     - 1st percentile
     - median
     - 99th percentile
     - max
     - south-west bins 0,0 / 40,0 (median)
   * - c3, SS
     - 334.1
     - 362.5
     - 392.6
     - 446.9
     - 521.1
     - 433.1 / 432.1
   * - c4, SS
     - 337.7
     - 356.6
     - 396.3
     - 442.6
     - 535.5
     - 422.9 / 421.3
   * - c3, FF
     - 199.7
     - 210.6
     - 234.6
     - 283.4
     - 311.5
     - 278.2 / 276.2
   * - c4, FF
     - 202.7
     - 215.4
     - 241.1
     - 279.7
     - 352.9
     - 270.6 / 269.1

The south-west bins came from 40 to 44 ps over the die's median to 25 to 30 ps, at both corners. The median moved up by 4 to 7 ps and the latest register by 14 to 41 ps (bin 120,80 at SS, 535.5 ps); insertion at SS stays near 396 ps against the aim of about 350.

Run c4: hold on a frozen global route
-------------------------------------

Hold repair at global routing reroutes every net that it changes in each pass; in run c3 it stalled near -23 ns after 2 h 15 min. The global-route stage now begins with flow/grt_hold.tcl: it routes the design once, writes that route's parasitics as SPEF (one file a corner) and reads them back over placement estimates, reads the SDC again so that the port budgets refer to the arrivals on that route, and repairs hold. Nets that the repair changes get placement estimates; every other net, the clock nets among them, keeps its global-route parasitics. The stage's own route and repair follow.

In run c4 the step found, in its own lines:

::

    Hold on the global route, before repair:
    worst slack min -97.1
    tns min -89212.6
    Hold with the global route's parasitics read back:
    worst slack min -97.0
    tns min -90499.4
    [INFO RSZ-0046] Found 6836 endpoints with hold violations.
        final |       0 |   13336 |            0 |    +2.9% |   5.001 |   0.000 | fetch.refill_data[303]$_DFF_P_/D
    Took 96 seconds: repair_timing ... -hold -verbose

The read-back parasitics reproduce the route's worst hold to 0.1 ps, and the repair took 96 seconds against more than two hours on the incremental route. It inserted 13,336 buffers (BUFx2, the platform's don't-use list leaving no hold cell), by class (scripts/hold_classes.tcl on the stage's database): 5,956 on input ports, 3,803 on scan links, 2,109 on SRAM inputs, 1,466 between registers and 2 others.

The worst hold path on the route, before repair, was again a scan link into group 84 (FF):

::

     74.9  218.9 ^ clkgroup_84_clk_core/Y (BUFx4f_ASAP7_75t_L)
     51.3  270.3 ^ clkbuf_0_clk_core_group_84/Y (BUFx12f_ASAP7_75t_L)
     17.9  288.2 ^ clkbuf_2_3__f_clk_core_group_84/Y (BUFx12f_ASAP7_75t_L)
     72.7  360.9 ^ prefetch.g_channel[1].data[248]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    -97.1   slack (VIOLATED)

Group 84 still spans the array's channel: its last leaf wire takes 72.7 ps at FF. Its registers lie within the 100 um span of CLOCK_GATE_SPAN, which the groups share with the gate clones, and a span that crosses the array costs a detour over the macros. A shorter span for the groups is not yet tried.

The stage's own global route then overflowed and stopped (GRT-0116) after 58 minutes:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              846011        434985           51.42%             3 /  0 / 165
    M3             1377415        701951           50.96%             0 /  4 / 184
    M4             1232713        657745           53.36%             5 /  0 / 275
    M5             1491959        576132           38.62%             0 /  3 / 111
    M6             1212032        360572           29.75%             5 /  0 / 498
    M7             1236750        116066            9.38%             0 /  3 / 117
    Total          7396880       2847451           38.50%            13 / 10 / 1350
    [INFO GRT-0018] Total wirelength: 1940685 um

1,336 of the 1,350 overflows lie within 8.6 um of the west edge and 20 um of the south edge, where the 577 pass-through inputs tx_in_* enter on M4 and M6. The nets named there are the tx_in_data ports and the nets of hold-buffer chains (the congestion report, counted by net name). Run c3, the same placement without these buffers, routed with no overflow in 1,814,409 um.

Run c5: hold cells, and the stage goes on past an overflow
----------------------------------------------------------

Run c5 takes run c4's tree database and changes the global-route stage only:

- The hold repair may use the platform's hold cells (HB1xp67 to HB4xp67). The platform's don't-use list takes every xp67 cell; flow/grt_hold.tcl lifts it for this repair alone.
- The first route is an estimate: no pin access (the stage's own route makes it) and 10 overflow iterations instead of 30.
- The stage's own route may end with an overflow (GLOBAL_ROUTE_ARGS with -allow_congestion), so that the run reaches detailed routing and the overflow is reported here.

In its own lines:

::

    Hold on the global route, before repair:
    worst slack min -121.2
    tns min -88015.9
    Hold with the global route's parasitics read back:
    worst slack min -121.3
    tns min -89326.2
    [INFO RSZ-0046] Found 6817 endpoints with hold violations.
        final |       6 |    6798 |            0 |    +2.1% | -23.200 | -33.000 | header.port_data[10]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6798 hold buffers.
    Took 571 seconds: source /work/main/flow/grt_hold.tcl

The hold cells halved the buffer count (6,798 against 13,336) for about the same endpoints. The first route with 10 iterations gave a worse hold start than c4's 30 (-121.2 against -97.1 ps). One scan input, header.port_data[10]/SI, stays at -23.2 ps.

The stage's own route then ended with no overflow after 15 minutes (GRT-0303), 1,832,429 um against c4's 1,940,685 um with overflow and c3's 1,814,409 um without the buffers:

::

    Total          7396880       2701279           36.52%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1832429 um

Repair on that route (12 threads), in its own lines:

- repair_design: 236 slew and 6 capacitance violations, 465 buffers in 236 nets, 17 resized (400 seconds). Most of these nets are driven by the hold cells, whose drive is weak.
- setup at 1000 ps: from -149.2 ps on 660 endpoints to +0.4 ps (100 buffers, 239 resized of which 165 Vt swaps, 15 buffers removed, 4 clones).
- hold: from 1,214 endpoints, worst -78.5 ps and -14.0 ns, to +5.0 ps with 872 buffers; -2.5 ns after about 12 minutes, the last endpoints (scan inputs in the prefetch channel behind group 84) after 32 minutes. Both repairs together took 1,906 seconds.

Against run c3 on the same placement, hold at the stage's own route started from 1,214 endpoints and -14.0 ns instead of 7,279 and -106.9 ns, and ended met, where c3's had stalled at -22.9 ns after 2 h 15 min.

The stage's last incremental route, which reroutes the nets that the repairs and the legalization after them changed (legalization moved cells 0.1 um on average and 27.9 um at most), was still running 45 minutes later, in the router's loop that widens the set of rerouted nets round a remaining overflow (a stack of the running process: GlobalRouter::updateDirtyRoutes, FastRouteCore::getCongestionNets). The same step after repair_design had taken 14 seconds. Run c5 was stopped after about 105 minutes in this step, with no database of the stage saved.

Run c6: design rules and setup on the frozen route too
------------------------------------------------------

Run c6 takes run c4's tree database like c5, and flow/grt_hold.tcl repairs design rules and setup on the frozen route before hold, so that the stage's own repair on the incremental route has less to do. In its own lines (8 threads):

::

    [INFO RSZ-0034] Found 94 slew violations.
    [INFO RSZ-0038] Inserted 82 buffers in 94 nets.
    Took 29 seconds: repair_design -verbose
    [INFO RSZ-0094] Found 503 endpoints with setup violations.
        final |       1 |      58 |        9 |      1 |     0 |    +0.0% |    0.022 |    -5344.7 |        0.0 |      0 | csr.counters\[6\].value\[11\]$_SDFF_PP0_/D
    Took 53 seconds: repair_timing ... -setup -verbose
    [INFO RSZ-0046] Found 6818 endpoints with hold violations.
        final |       5 |    1037 |            0 |    +2.1% | -23.200 | -33.000 | header.port_data[10]$_DFF_P_/SI
    Took 78 seconds: repair_timing ... -hold -verbose

The stage's own route ended with no overflow in 10 min 50 s. On it, repair_design fixed 184 slew violations (331 buffers), setup went from -141.8 ps on 374 endpoints to +0.2 ps (c5: -149.2 ps on 660), and hold started from 1,001 endpoints, -116.4 ps and -9.5 ns (c5: 1,214, -78.5 ps, -14.0 ns). The frozen route is made with 10 overflow iterations and without pin access, and its parasitics are not the stage's own route's, so a part of each repair is done twice.

The stage's repair on its own route then ended, in its own lines:

::

        final |       4 |     186 |       30 |      2 |     0 |    +0.0% |    0.163 |    -5410.4 |        0.0 |      0 | payload.main_register.slice\[1\].gate.gate/ENA
    [INFO RSZ-0046] Found 1001 endpoints with hold violations.
        final |       5 |       3 |            0 |    +0.3% | -61.165 | -438.190 | unpacker.window[2].block_register.slice[1].value[38]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Took 1353 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -skip_pin_swap -verbose
    Took 32 seconds: global_route -end_incremental ...
    Elapsed time: 56:50.34[h:]min:sec. CPU time: user 6816.92 sys 243.24 (207%). Peak memory: 5888580KB.

The whole stage took 57 minutes, and its last incremental route 32 seconds, where c5's had not ended in about 105 minutes. Setup at 1000 ps is met at +0.2 ps with global-route parasitics. Hold is not: -61.2 ps worst and -438 ps in total remain, on scan inputs of unpacker.window[2]'s block register, which the repair left after about 1,000 iterations; those endpoints are for the routed database's ECO stage.

Hold buffers on the stage's database (scripts/hold_classes.tcl; every instance named holdN, 6,795 of them HB4xp67_ASAP7_75t_R):

::

    hold buffers 8371
      ports        2441
      scan         3125
      sram          963
      registers    1841
      other           1

Against run c4's BUFx2 repair (13,336 buffers) the hold cells took the port class from 5,956 to 2,441 and the SRAM class from 2,109 to 963. The total is still above the aim of about 5,000; scan links are now the largest class.


Detailed route and sign-off of run c6
-------------------------------------

The detailed-route stage (12 threads) first removed 19 buffers that drove nothing (flow/drt_pre.tcl): the first attempt had stopped on DRT-0222 at ten such repeaters. Its iterations, in the router's own figures: iteration 0 took 11 min with 38,168 violations (M2 eolKeepOut 11,730, M2 recheck 7,702, M3 recheck 4,954, M2 shorts 2,805), at 25.3 GB peak; iteration 1 9.4 min to 5,073; iteration 2 5.0 min to 3,124; iteration 3 2.4 min to 216; then 106, 99, 95 and 59 by iteration 8, and 3 from the stubborn-tile iterations on, to the last of 64. Peak memory 26.2 GB. Against run a1 (iteration 0 of 51 min with 64,071 violations at 47.8 GB, 4 h 22 min in all), the global route's larger reserve on M2 to M4 and the fewer hold buffers cut the first iterations by a factor of five and the memory by half; the whole stage took about 1 h 5 min.

The whole sign-off run on it (10 threads, about 60 minutes) ended in SIGNOFF FAIL; its verdict lines are in runs/excerpts/c6_signoff.txt. Setup passes in both modes at every corner. Hold fails by 1.8 ps at SS and 50.9 ps at FF (unpacker.window[1] into window[2]'s block register, the scan links that the global-route repair left). The equivalence check finds lanes[1].element_lane.write_register.slice[5].value[27] differing from the synthesized netlist, and the gate-level bench fails on a wr2 and wr1 write strobe (f7ffffff against ffffffff), which is that bit; the change that broke it is not yet found (candidates: the repair at global routing, whose repair_design reported loadless nets, RSZ-0104, and the removal of the 19 buffers before routing). The finish stage wrote no merged GDS, so drc and lvs could not run. The own checks scan-shift and reset-x stop at their start: ICGx4_ASAP7_75t_L has no model in the gate-level simulation. These are the next steps, with hold by the routed database's ECO stage.
