Top through the clock tree, and the ECO what-if
===============================================

The top was synthesized with the pass queues and placed and clock-tree built with ``make cts-snoop_filter``, on the routed views of both partitions (run ``snoop_filter_cts_1``).
The run stops after the tree, because the tree and the port paths that it shows need RTL changes before the top is routed.

Placement with ideal clocks ended at -283 ps.
After the tree and repair (``flow/snoop_filter/post_cts.tcl``) the estimates are::

    worst slack max -438.1
    worst slack min -3.7

Three problems came out of the scratch runs that led here and out of this one:

* Views written before the tree, or with an ideal clock, are not usable at the top. A placement-stage bank view gave a clock tree path of 1,043 ps and hold misses of 1.9 ns, and a view with an ideal clock left the bank's tree out of its clock-to-output arcs (68.5 ps at the fast corner) and gave hold misses of 173 ps on every bank output. ``views.tcl`` now propagates the clock.
* Hold repair on the top's scan links needs about one buffer a flop and reached the resizer's cap (``RSZ-0060 Max buffer count reached``) in a scratch run. The cap is raised to 50% for the top.
* The scan enable reached the register port's ``reg_clk`` flops as a ``core_clk`` input and missed by up to 5.5 ns after the tree. It is now timed against ``reg_clk`` there. Its ``core_clk`` paths into the partitions still miss (-438 ps at ``u_bank1/scan_en``), because the 470 ps budget, the top's buffer tree and each partition's own tree do not fit in one ``core_clk`` period. The scan enable is static in the functional mode, so the next run times it in the shift mode only.

ECO what-if
-----------

``flow/snoop_filter/eco_whatif.tcl`` read ``4_cts.odb``, moved the 98 ``mc_req_`` pins to M7 on the south edge under the gap between the tracker and ``u_bank3`` (x = 242.8 um), set the ``m2s_req`` and ``mc_req`` budgets to 590 ps (``REQUEST_BUDGET_PS``), and let ``repair_design`` buffer the long wires.
Slacks at the slow corner with placement parasitics (estimates):

.. list-table::
   :header-rows: 1

   * - Paths
     - Base, 470 ps, east pins
     - What-if, 590 ps, south pins
   * - ``mc_req_ready`` in
     - -325.3 ps (clock gate enable)
     - -208.2 ps
   * - ``mc_req_valid``, ``mc_req_data`` out
     - not worst
     - -52.0 ps
   * - ``m2s_req_valid``, ``m2s_req_data`` in
     - -121.1 ps (``top_enable``)
     - -121.1 ps
   * - ``m2s_req_ready`` out
     - not worst
     - +59.6 ps

The base misses already at 470 ps, on inputs that reach logic before a register::

    Startpoint: mc_req_ready (input port clocked by core_clk)
    Endpoint: _27653_ (rising clock gating-check end-point clocked by core_clk)
      854.5  clock network delay (propagated)      (reference register, launch)
      590.0  input external delay
      ...    NOR2x1, OR2x2, INVx2 and two wire buffers
      671.8  clock network delay (propagated)      (clock gate, capture)
     -208.2  slack (VIOLATED)

The reference register sees the clock 854 ps after the root and the clock gate 672 ps, so every input that feeds a gate enable loses 183 ps before its logic starts.
``mc_req_ready`` goes into the egress pointers and a clock gate enable, and ``m2s_req_valid`` into the root gate enable register ``top_enable``.
The base cannot meet the ECO's budgets as it stands, so it is changed before RTL freeze: ``mc_req_ready`` and ``m2s_req_valid`` must each reach one register in the port fences first, and the tree's insertion delay (854 ps) must come down.
The ECO what-if is therefore not closed.
