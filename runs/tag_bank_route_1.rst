Bank routed, and its first whole sign-off run
==============================================

``make final-tag_bank`` took the bank with its scan chains through the tree, routing and the GDS, and ``signoff run signoff/tag_bank.toml --record`` judged it whole (run ``tag_bank_route_1``, figures in ``runs/signoff.csv``).
Detailed routing ended clean after seven iterations (6,158, 907, 796, 13, 2, 2 and 0 violations) in 1 h 30 min with 4 threads.

The verdict was ``SIGNOFF FAIL tag_bank (not signed off): 24 passed; failed: rtl, slack, electrical``::

    fail output_setup/func/SS: -0.007066 ns (at least 0), result_victim_address[17]$_SDFFE_PN0P_/QN to result_victim_address[17]
    fail slew/func/SS: 8 pins over; worst _14962_/A1 0.3421 ns (at most 0.32)
    fail registers: 297 of 2681 registers' next states differ from the RTL: de_class[0], de_class[1], de_class[2], ...
    note: 3 registers of the final netlist have no partner: de_class[3], de_class[4], de_class[5]

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Routed (sign-off)
   * - Setup slack, slow corner
     - +49.4 ps (ideal clocks)
     - -7.1 ps (one output)
   * - Hold slack, fast corner
     - +5.3 ps
     - +12.5 ps
   * - Cells
     - 14,897
     - 17,666 placed (19,287 with taps and tie cells)
   * - Utilization
     - 49.7%
     - 56.4% (target 52%)
   * - Clock latency and skew, slow corner
     -
     - 375 ps, 62 ps
   * - Port register skew
     -
     - 35 ps
   * - Static IR drop
     -
     - 0.27% (1.87 mV)
   * - Power (workload)
     -
     - 15.0 mW, 12.9 mW of it in the four SRAMs

DRC (0 markers beyond the stock ones), LVS, routing, grid, equivalence with the synthesized netlist, gate-level simulation of the 12 runs, coverage and mutants passed.

Causes and what follows:

* The output miss is an ``SDFHx1`` driving an ``INVx1`` and the port buffer. The flow's own timing after the tree ran without the routed wires, and the routed slack is only measured now (``flow/route_repair.tcl``).
* The slew misses are 8 sinks of wide nets, 2 to 7% over the SS limit. The flow repairs slew with global-route estimates and no margin. The next run sets a slew margin for the repair at global routing.
* The ``rtl`` miss comes from Yosys's FSM recoding of ``de_class`` (three bits in the RTL, six one-hot bits in the netlist), which the comparison with the RTL does not match. The top now synthesizes with ``-nofsm``, and the partitions will at their next synthesis.
* Utilization grew by 6.7 points from placement, mostly through 2,950 hold buffers on the scan links. The bank core must grow by about 9% to meet 52% after routing, which moves the top's floorplan.

Two repairs on the routed database were tried and backed out, and both are kept out of the flow:

* Threshold swaps (5 cells, +6.0 ps) inside an incremental global route left the nets of the swapped cells open (10 nets at sign-off), and the database written after extraction lost the router's patches (9,785 V1 enclosure and 1,564 M3 corner spacing markers). ``route_repair.tcl`` now writes the database before it extracts and changes nothing.
* Threshold swaps without the incremental global route stopped the resizer with signal 11 in ``grt::GlobalRouter::addDirtyNet``.
* A repair that also added hold and slew buffers and routed their nets again started detailed routing with 254,566 violations at 40% and was stopped.
