ECO what-if on the base of the changed RTL, after the tree
==========================================================

``flow/snoop_filter/eco_whatif.tcl`` read the top's ``4_cts.odb`` of the trial run ``snoop_filter_route_1`` (commit ``17706f0``: eight egress head copies, timing-driven placement with ``scan_en`` under case analysis), with the partitions' views written from their clock-tree databases.
It moved the ``mc_req_`` pins to M7 on the south edge under the east gap and read the constraints once with the 470 ps budgets and once with ``REQUEST_BUDGET_PS=590`` (run ``snoop_filter_ecowhatif_3``).
A third session ran the same what-if at 590 ps and then ``repair_timing -setup`` on the top's own cells, with the clock nets held (``set_dont_touch``), to see what an ECO that may resize and buffer top cells can reach.
That session's script was a scratch file and is not committed; its only additions to ``eco_whatif.tcl`` are the ``repair_timing`` call and the reports.
All slacks are placement estimates at the slow corner.

.. list-table::
   :header-rows: 1

   * - Paths
     - Base, 470 ps, east pins
     - What-if, 590 ps, south pins
     - What-if after setup repair of top cells
     - ``snoop_filter_ecowhatif_2``, what-if
   * - ``mc_req_ready`` in
     - not worst
     - -286.9 ps (to the eight ``data_head`` copies)
     - met (above +1.3 ps)
     - -235.3 ps
   * - ``mc_req_valid``, ``mc_req_data`` out
     - not worst
     - -177.8 ps
     - +1.3 ps
     - -205.1 ps
   * - ``m2s_req_valid``, ``m2s_req_data`` in
     - +43.0 ps (``skid_valid``)
     - -77.0 ps
     - +2.4 ps
     - -76.4 ps
   * - ``m2s_req_ready`` out
     - +55.5 ps
     - -64.5 ps
     - met
     - -54.1 ps

The base now meets its 470 ps budgets with the east pins; in run ``snoop_filter_ecowhatif_2`` it missed by 76.4 ps.
The repair resized 104 cells (61 of them a threshold swap), removed 6 buffers, inserted 1 and cloned 1; the tree was not touched.

What is left for the ECO:

* Two HB delay cells from hold repair (228 and 106 ps) still stand on ``mc_req_ready`` before its eight ``data_head`` flops, and the repair did not remove them. Setup closes without that, with 1.3 ps to spare, which is no margin for routed wires.
* The ``mc_req_data`` outputs now leave a ``data_head`` copy through one inverter and one AOI21 to the pin; the 159 ps wire to the south pin is the largest part.
* Hold in this what-if reads -66.3 ps at the fast corner from ``m2s_req_data`` to the pass queues, before and after the repair. The flow's own report after the tree gives +15.0 ps at the same database; the what-if session estimates the clock wires with the platform's layer and not ``set_wire_rc -clock -layer M5`` as the flow does, which moves the clock arrival. This difference has not been resolved; the routed sign-off of the top judges hold on extracted wires.

The what-if is not closed, and the ``eco_whatif`` pending row stands with these figures.
