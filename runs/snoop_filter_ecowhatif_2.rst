ECO what-if on the changed base, after the tree
===============================================

``flow/snoop_filter/eco_whatif.tcl`` read the top's ``4_cts.odb`` of the run on commit ``34555f6`` (port inputs reach no clock gate enable, tracker as tall as a bank, die 414.18 x 191.16 um), with the tracker's clock-tree views and the routed bank's views.
It moved the ``mc_req_`` pins to M7 on the south edge under the east gap and set the ``m2s_req`` and ``mc_req`` budgets to 590 ps (run ``snoop_filter_ecowhatif_2``).
All slacks are placement estimates at the slow corner.
The placement of this run was neither timing- nor routability-driven (``flow/snoop_filter/config.mk``).

.. list-table::
   :header-rows: 1

   * - Paths
     - ``snoop_filter_ecowhatif_1``, what-if
     - Base, 470 ps, east pins
     - What-if, 590 ps, south pins
   * - ``mc_req_ready`` in
     - -208.2 ps
     - not worst
     - -235.3 ps (``u_egress.head``)
   * - ``mc_req_valid``, ``mc_req_data`` out
     - -52.0 ps
     - -65.1 ps
     - -205.1 ps
   * - ``m2s_req_valid``, ``m2s_req_data`` in
     - -121.1 ps
     - -76.4 ps (input register)
     - -76.4 ps
   * - ``m2s_req_ready`` out
     - +59.6 ps
     - not worst
     - -54.1 ps

The port changes removed the clock gate enables from the port paths, but this run shows two new causes, and the base itself misses at 470 ps::

    590.0 1503.6 ^ input external delay
     54.8 1558.4 ^ mc_req_ready (in)
    161.6 1784.3 ^ hold3311/Y (HB4xp67_ASAP7_75t_R)
    166.5 1950.9 ^ input237/Y (HB3xp67_ASAP7_75t_R)
    ...
    794.4 1970.4   clock network delay (propagated)   (u_egress.head, against a mean of 913.6)

    111.7 1011.3 v u_egress.head$_SDFF_PN0_/QN
     49.6 1061.0 v rebuffer2615/Y (BUFx2_ASAP7_75t_L)
     56.8 1117.7 v load_slew2267/Y (BUFx2_ASAP7_75t_R)
    ...   six BUFx2 in a row to the 96 output multiplexers

* Hold repair put two HB delay cells (161 and 166 ps at the slow corner) on ``mc_req_ready``, because the port's minimum input delay is 0 and its flop sees the clock 120 ps before the mean arrival of the port registers. The HB cells are to serve the scan links only, and the east port registers are to be on the balanced branch.
* The head pointer of the two output slots drives 96 multiplexers through a chain of six buffers (about 370 ps). The head pointer is to be duplicated per group of outputs, which is an RTL change with this report as its reason.
* The input register bits in the west slices are placed far from their multiplexers without timing-driven placement.

The what-if is not closed, and the ``eco_whatif`` pending row stands.
