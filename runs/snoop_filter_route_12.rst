Top on the tracker with its clock ECO
=====================================

The top was built again by ``make final-snoop_filter`` from the floorplan (8 threads), because the tracker's views changed with ``conflict_tracker_route_5``.
Its flow scripts are those of commit ``2b31153``: the second clock repeater of each bank now stands 6 um before the bank's clock pin, and the first halfway (``flow/snoop_filter/partition_clocks.tcl``), where both stood at thirds of the wire.
The reason is in ``runs/snoop_filter_flatgap_1.rst``: the bank's view is written at no slew on its clock pin, and the 65.4 ps that the pin saw made the bank's results 24 ps later in flat timing than in the views.
The build took 55 minutes.
The whole sign-off run (``--record``, 8 threads) took 53 minutes, most of it DRC (3,170 s).

Flow
----

After global routing the repair left setup +20.9 ps and hold +8.9 ps, with 0 overflow.
On the routed database the threshold swaps took setup from -37.9 ps to +6.5 ps (55 cells), and the hold repair added 3 buffers.
The flow's final report read setup +14.1 ps and hold +9.3 ps, with 26,676 cells and 3,895 um2 of cell area.

Sign-off
--------

``SIGNOFF OPEN snoop_filter (not signed off): 28 passed; open: sdc``.
The open item is the pending row on the ``set_max_delay`` of 9.408 ns on ``scan_en``; ``levels`` now passes, since both partitions' own runs say PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``snoop_filter_route_11``
     - ``snoop_filter_route_12``
   * - Setup, slow corner
     - +7.5 ps
     - +7.1 ps (``m2s_birsp_valid`` to ``birsp_arrived``)
   * - Hold, fast corner
     - +2.9 ps
     - +9.3 ps (scan link into ``g_queue[3]``)
   * - Clock slew, typical corner (limit 60 ps)
     - 51.3 ps
     - 43.2 ps
   * - Port register skew, slow corner (limit 58.8 ps)
     - 28.2 ps
     - 43.4 ps
   * - IR drop, VSS and VDD (limit 2%)
     - 1.21%, 1.41%
     - 1.22%, 1.41%
   * - Power, workload, typical corner
     - not run
     - 76.73 mW
   * - Coverage, lines and branches
     - not run
     - 100%, 100%
   * - Mutants
     - not run
     - 29 of 30 caught
   * - DRC, LVS, equivalence, gate-level simulation (24 of 24)
     - pass
     - pass

Flat timing
-----------

``make check-flat-timing`` on this run, with the partitions' runs ``tag_bank_route_5`` and ``conflict_tracker_route_5``:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Pins over their slew limit
   * - func, slow
     - +7.5 ps (was -13.8 ps)
     - +30.2 ps
     - 174
   * - func, fast
     - +311.6 ps
     - +8.7 ps (was +0.5 ps)
     - 51
   * - shift, slow
     - +171.5 ps
     - +30.2 ps
     - 174
   * - shift, fast
     - +544.8 ps
     - +8.7 ps
     - 51

The worst setup path is still ``u_bank1/result_valid`` into the tracker (``de_match[1]`` now).
From the bank's second clock repeater to the output of the bank's first clock buffer, flat timing reads 43.9 ps, against 69.1 ps in ``snoop_filter_route_11`` (17.7 ps of wire and 51.4 ps of cell then).
Setup and hold now pass in every mode and corner of flat timing; the check fails on slew alone.
The slew misses lie inside the partitions, at hold buffers behind inputs that a top driver feeds over a long wire (``runs/snoop_filter_flatgap_1.rst``); the partitions' views carry no slew limit on their inputs, so the top's repair does not see them.
