ECO what-if with repair of the top's cells
==========================================

``flow/snoop_filter/eco_whatif.tcl`` (commit ``afd6916``) read the ``4_cts.odb`` of ``snoop_filter_route_11`` with that run's partition views, at ``REQUEST_BUDGET_PS=590`` (run ``snoop_filter_ecowhatif_5``, 2 threads, in a scratch folder with the flow's settings).
It moved the 98 ``mc_req_`` pins to M7 on the south edge (x = 286.73 um), let ``repair_design`` buffer the long wires, and timed the request ports.
It then did what the ECO will be allowed to do on the top's own cells: it removed the HB delay cell that hold repair had put behind the east ``mc_req_ready`` pin (``hold4694``), turned that port's input buffer (``input237``, an HB3 after hold repair) back into a BUFx2, ran ``repair_design`` again, and repaired setup with a 10 ps margin and hold with a 5 ps margin, with every clock net held.
The partitions and the tree were not touched.
All figures are placement estimates at the slow corner (setup) and the fast corner (hold).

Before repair, the worst path ran from the south pin through both delay cells::

     1   34.8  120.8  137.1 1537.3 ^ mc_req_ready (in)
     1    4.9  131.6  228.5 1765.8 ^ hold4694/Y (HB4xp67_ASAP7_75t_R)
     2    1.8   55.6  122.0 1887.8 ^ input237/Y (HB3xp67_ASAP7_75t_R)
     ...
                            -283.1   slack (VIOLATED)

The repair resized 65 cells (49 threshold swaps, 16 upsized), removed 2 buffers and added 1 hold buffer::

    final |       2 |      65 |        0 |      0 |     0 |    -0.0% |   11.283 |   -52113.1 |        0.0 |      0 | g_pass\[0\].u_queue.push_request\[62\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1 hold buffers.

.. list-table::
   :header-rows: 1

   * - Request paths
     - Setup before repair
     - Setup after
     - Hold after
   * - ``mc_req_valid``, ``mc_req_data`` out
     - -150.1 ps
     - +22.4 ps
     - +159.7 ps
   * - ``mc_req_ready`` in
     - -283.1 ps
     - +27.1 ps
     - +47.7 ps
   * - ``m2s_req_valid``, ``m2s_req_data`` in
     - -77.2 ps
     - +11.3 ps
     - +14.0 ps
   * - ``m2s_req_ready`` out
     - +99.6 ps
     - +99.6 ps
     - +178.6 ps

The worst path after repair runs from ``m2s_req_data[62]`` through its own HB4 hold cell to ``g_pass[0].u_queue.push_request[62]``; that input keeps its east pin, and its hold (+14.0 ps) still needs the cell.
Without the delay cells ``mc_req_ready`` keeps +47.7 ps of hold, since the wire from the south pin delays it.

``make whatif-snoop_filter`` runs the same script on the build's ``cts.odb`` and fails when one of the eight repaired figures is missing or negative.
With ``REQUEST_BUDGET_PS=800`` on the same database it failed as it should (``FAIL eco what-if: 4 of 8 repaired figures missing or negative``; setup down to -103.9 ps and hold -42.1 ps after repair).

The base can therefore meet the ECO's budgets without a change to the partitions or the tree, on placement estimates.
What was not checked: routing of the moved pins and the repaired cells, extracted timing, and the typical corner.
The margin of the worst path (+11.3 ps over a 10 ps repair margin) is small against what routing moved the top's slack in earlier runs (about 35 ps of hold at the bank results in ``snoop_filter_route_5``), so the ECO must time and repair its result on the routed database.

On the base of ``snoop_filter_route_12``
----------------------------------------

``make whatif-snoop_filter`` on the ``cts.odb`` of ``snoop_filter_route_12`` (commit ``b3320a4``, run ``snoop_filter_ecowhatif_6``, 8 threads) passed as well (``PASS eco what-if``), with less margin at the outputs:

.. list-table::
   :header-rows: 1

   * - Request paths
     - Setup before repair
     - Setup after
     - Hold after
   * - ``mc_req_valid``, ``mc_req_data`` out
     - -205.1 ps
     - +2.7 ps
     - +170.2 ps
   * - ``mc_req_ready`` in
     - -263.5 ps
     - +47.1 ps
     - +37.2 ps
   * - ``m2s_req_valid``, ``m2s_req_data`` in
     - -104.2 ps
     - +10.3 ps
     - +8.5 ps
   * - ``m2s_req_ready`` out
     - +88.2 ps
     - +88.2 ps
     - +186.3 ps

The setup repair ended with two endpoints inside its 10 ps margin (``mc_req_data[55]`` the worst), after removing 5 buffers and resizing 60 cells (46 threshold swaps).
