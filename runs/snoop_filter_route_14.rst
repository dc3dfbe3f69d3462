Top on the rebuilt partitions with the west channel fixed: global routing clean, timing not
============================================================================================

Two builds of the top with the flow of commit ``7a8e238`` (chains stitched after the main placement, cells moved off the partitions before legalizing, edge strips closed to global routing), 8 threads.

``snoop_filter_grttrial_2``: on the views of ``conflict_tracker_route_7``
-------------------------------------------------------------------------

Started while the tracker was still being repaired, and stopped by hand once global routing and its repair had been judged, since the tracker's views were to change.

::

    [INFO FLW-0961] Top registers arrive at 832.3 ps on average after the tree.
    [INFO FLW-1004] 9 edge strips beside the partitions closed to global routing on M2, M3, M4, M5, M6, M7.
    Total          3783472        463440           12.25%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:37
    [INFO FLW-1002] 8 cells moved off the partitions before detailed placement.
    Total Placement Failures:          0
        final |       5 |     101 |       27 |      4 |     6 |    +0.0% |    8.703 |   -51913.6 |        0.0 |      2 | u_tracker/result_victim_address[3...

The strip closure took 13,840 routing resources out (3,797,312 to 3,783,472), global routing had no overflow, and setup after its repair was +8.7 ps (estimate).

``snoop_filter_route_14``: on the views of ``conflict_tracker_route_8``
-----------------------------------------------------------------------

::

    [INFO FLW-0961] Top registers arrive at 868.2 ps on average after the tree.
    [INFO FLW-0962] u_tracker clock pin from 349.2 to 497.1 ps against 501.7 ps (internal latency 401.5 ps, skew budget +35 ps), gate raised 0 levels, 8 delay buffers.
    Total          3783463        471983           12.47%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:03:15
        final |     +0.0% |      20 |     216 |           115 |         0
    [INFO FLW-1002] 34 cells moved off the partitions before detailed placement.
    [INFO RSZ-0094] Found 1646 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -394.634 |   -57190.0 |  -330132.5 |   1646 | g_pass\[3\].u_queue.entries\[1\]\[47\]$_DFF_P_/D
        final |       2 |     380 |       17 |     11 |    13 |    +0.0% | -105.491 |   -52485.8 |   -26202.5 |    917 | _28487_/ENA
        final |      35 |       0 |            0 |    +0.1% | -118.510 | -3225.983 | u_ingress.birsp_port_data[2]$_DFF_P_/D
    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 10%
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    estimate_parasitics -global_routing
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

- After the tree the flow read setup +20.1 ps and hold +15.0 ps (placement estimates). At global route, before its repair, 1,646 endpoints missed setup, the worst by 394.6 ps at a pass queue entry, and the repair ended at -105.5 ps at the enable of clock gate ``_28487_``, with hold at -118.5 ps at a west BIRsp input register. In the trial before it the same stage had ended at +8.7 ps. The cause has not been found yet: the tracker's views differ little (slow latency 401.5 against 403.3 ps), but the placement and the tree came out differently (868.2 ps of mean insertion against 832.3 ps). Timed on the stage's database with placement parasitics instead, the same three paths meet (hold +151.1 ps at the BIRsp register, +41.8 ps at the gate enable, +73.2 ps at the pass queue entry), so the misses come from the global routes' parasitics; which nets carry them, the clock nets or the data nets, was not examined.
- The incremental routing after the repair left an overflow of 1 in two routing cells of the west channel, and the stage's last parasitic estimate then stopped with EST-0005. ``flow/snoop_filter/global_route.tcl`` now routes the design again whole in that case and repeats the estimate.
- The build ran again from the tree with that change. The same repair came out to the picosecond, the estimate stopped again, and the fallback worked: ``[WARNING FLW-1005] No global routes to estimate from after incremental routing; the design is routed again.``, ``Global routing runtime = 00:02:21``, and the stage ended (48 min 51 s). Detailed routing had started at this record.
