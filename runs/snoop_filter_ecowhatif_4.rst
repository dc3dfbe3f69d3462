ECO what-if with the flow's clock wire estimate
===============================================

``flow/snoop_filter/eco_whatif.tcl`` now estimates the clock wires on M5, as the flow does from the tree on (``flow/cts_wires.tcl``).
It read the top's ``4_cts.odb`` of this session's scratch top run, placed on the routed bank's views and the tracker's clock-tree views, once with the 470 ps budgets and once with ``REQUEST_BUDGET_PS=590`` (run ``snoop_filter_ecowhatif_4``, 2 threads).
All slacks are placement estimates.

The hold reading now agrees with the flow.
In ``snoop_filter_ecowhatif_3`` the what-if read -66.3 ps of hold from ``m2s_req_data`` to the pass queues, where the flow's own report on the same database read +15.0 ps.
With the M5 estimate the same paths read +19.3 ps (``u_ingress.skid_request[32]``), and the flow's report after the tree reads +14.8 ps over the whole top.
The difference came from the platform's clock wire estimate (51 ohm/um against 19 on M5), which the what-if session had used.

.. list-table::
   :header-rows: 1

   * - Paths
     - Base, 470 ps, east pins
     - What-if, 590 ps, south pins
     - ``snoop_filter_ecowhatif_3``, what-if
   * - ``mc_req_ready`` in
     - not among the worst
     - -265.1 ps
     - -286.9 ps
   * - ``mc_req_valid``, ``mc_req_data`` out
     - not among the worst
     - -191.5 ps
     - -177.8 ps
   * - ``m2s_req_valid``, ``m2s_req_data`` in
     - +12.9 ps (``g_pass[0].u_queue.push_request[5]``)
     - -107.1 ps
     - -77.0 ps
   * - ``m2s_req_ready`` out
     - +64.5 ps
     - -55.5 ps
     - -64.5 ps
   * - Hold through the request ports, fast corner
     - +19.3 ps
     - +19.3 ps
     - -66.3 ps

The worst what-if path still runs from the south ``mc_req_ready`` pin through two HB delay cells from hold repair (228 and 107 ps) to the eight ``data_head`` copies.
The wire from the pin to the first cell adds 137 ps.
No repair ran in this what-if, and the ``eco_whatif`` pending row stands with these figures.
