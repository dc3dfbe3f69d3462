Tracker with the clock ECO on its routed database
=================================================

``conflict_tracker_route_4`` missed port register skew (64.4 ps against 58.8 ps at the slow corner) and clock slew (106.1 ps against 60 ps at the typical corner) at leaves of its gated trees (``runs/conflict_tracker_cts_3.rst``).
``flow/route_clock_eco.tcl`` now mends the tree on the routed database in two rounds, between the threshold swaps and the hold repair (``repair-conflict_tracker``).
Placement, the tree and routing were not run again: their stamps were unchanged, and the repair stage started from the router's database of ``conflict_tracker_route_4``.

First build (commit ``cf42126``)
--------------------------------

The first round moved four clock gates a level up and put six far register groups on repeaters; the second moved four more gates::

    [INFO FLW-0991] 4 clock gates moved up a level, 6 clock repeaters added.
    [INFO FLW-0994] Routed, before the clock ECO: setup -6.4 ps, hold -16.8 ps.
    [INFO FLW-0991] 4 clock gates moved up a level, 0 clock repeaters added.
    [INFO FLW-0976] Routed, before hold repair: setup -5.8 ps, hold -8.9 ps.

The hold repair added 38 buffers, but the flow's final report read setup -6.2 ps at the enable of ``_47507_``, one of the moved gates, from the input ``result_arm``::

                      224.1 1400.1   clock network delay (propagated)
                            1365.1 ^ _47507_/CLK (ICGx1_ASAP7_75t_R)
                      -88.0 1277.1   library setup time
                              -6.2   slack (VIOLATED)

Moving a gate a level up brings its clock, and with it the enable's check, earlier by the buffer it skips.
The build was stopped before its views, and the script now keeps a gate whose enable slack (``ENA`` and ``SE``, slow corner) would fall below 10 ps (commit ``e1b76e4``).

Second build (commit ``e1b76e4``)
---------------------------------

::

    [INFO FLW-0995] Clock gate _47507_: registers up to 44.6 ps after the mean, kept, since its enable slack is 26.3 ps against 41.1 ps earlier.
    [INFO FLW-0995] Clock gate _47579_: registers up to 40.2 ps after the mean, kept, since its enable slack is 46.9 ps against 38.2 ps earlier.
    [INFO FLW-0995] Clock gate _47627_: registers up to 51.8 ps after the mean, kept, since its enable slack is 50.1 ps against 40.5 ps earlier.
    [INFO FLW-0989] Clock gate _47872_: registers up to 69.1 ps after the mean; clock taken from delaynet_20_core_clk.
    [INFO FLW-0991] 1 clock gates moved up a level, 6 clock repeaters added.
    [INFO FLW-0994] Routed, before the clock ECO: setup 2.2 ps, hold -12.9 ps.
    [INFO FLW-0991] 3 clock gates moved up a level, 0 clock repeaters added.
    [INFO FLW-0976] Routed, before hold repair: setup 2.2 ps, hold -7.6 ps.
    [INFO RSZ-0032] Inserted 29 hold buffers.

Detailed routing of each round took 9 to 11 minutes with 8 threads and ended at 0 violations (814, 63, 33, 0 in the first round).
The repair stage took 36 minutes, and the flow's final report read setup +2.1 ps and hold +10.2 ps, with 34,435 cells and 49.1% utilization.

The whole sign-off run (``--record``, 6 threads) gives ``SIGNOFF PASS conflict_tracker: 27 passed``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``conflict_tracker_route_4``
     - ``conflict_tracker_route_5``
   * - Port register skew, slow corner (limit 58.8 ps)
     - 64.4 ps
     - 50.3 ps (``entries[35].u_entry.key[31]``)
   * - Clock slew, typical corner (limit 60 ps)
     - 106.1 ps at 15 pins
     - 49.9 ps, no pin over
   * - Setup, slow corner
     - +5.0 ps
     - +7.5 ps (``replay_request[79]`` out); +9.8 ps at ``_47885_/ENA``
   * - Hold, fast corner
     - +2.0 ps
     - +8.5 ps (``lookup_request[26]``)
   * - IR drop, VSS and VDD (limit 1%)
     - 0.50%
     - 0.50% and 0.46%
   * - Power, workload, typical corner
     - 12.51 mW
     - 12.53 mW

DRC, LVS, equivalence, gate-level simulation, coverage (100% of lines and branches) and mutants (30 of 30) pass as well.
A first start of that run was stopped after 13 minutes, since the pending rows of the two clock items were still listed, and the command fails an item whose row no longer has a miss behind it.
The rows were removed and the run started again.
