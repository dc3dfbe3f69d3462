Tracker routed, and its first whole sign-off run
=================================================

``make final-conflict_tracker`` took the 56-entry tracker with its scan chains through the tree, routing and the GDS, and ``signoff run signoff/conflict_tracker.toml --record`` judged it whole (run ``conflict_tracker_route_1``).
Detailed routing ended clean after eight iterations (20,237, 4,577, 3,786, 232, 29, 10, 10 and 0 violations) in 2 h 39 min with 8 threads.

The verdict was ``SIGNOFF FAIL conflict_tracker (not signed off): 21 passed; failed: gatesim, structure, power, ir, slack, electrical``::

    fail setup/func/SS: -0.082842 ns (at least 0), core_rst_n to wr_linked$_SDFF_PN0_/D; 260 of 18598 endpoints miss, by 3.907 ns in all
    fail slew/func/SS: 90 pins over; worst _52816_/SE 0.522 ns (at most 0.32)
    fail final/test=workload,seed=1: ... BENCH FAIL cycle 43: scan_out 7f in functional mode
    fail constant_output: 16 constant outputs not listed under [[allow]] what = "constant_output": bisnp_data[34], ...
    fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": birsp_data[18], ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (``conflict_tracker_place_5``)
     - Routed (sign-off)
   * - Setup slack, slow corner
     - +4.4 ps (ideal clocks)
     - -82.8 ps
   * - Hold slack, fast corner
     - +0.8 ps
     - +11.2 ps
   * - Cells
     - 31,640
     - 37,165 placed
   * - Utilization
     - 47.9%
     - 59.3% (target 50%)
   * - Clock latency and skew, slow corner
     -
     - 374 ps, 75 ps
   * - Port register skew
     -
     - 46 ps

DRC, LVS, routing, grid, equivalence, the comparison with the RTL, crossings, coverage and mutants passed.

Causes and what follows:

* The bench checked that ``scan_out`` stays low in functional mode. With the chains stitched, the tracker's ``scan_out`` drives the top's ports and follows the last flop of each chain, so every gate-level run, and with it the power and IR runs, failed at cycle 43. The bench now checks only that ``scan_out`` is known, and the interface note says so. Gate-level simulation, power and IR were run again on their own with the mended bench (``signoff run --only structure,gatesim,power,ir --record``), and all four passed: 24 of 24 gate-level runs, 12.5 mW in the workload (8.5 mW of it in the register files) and a static IR drop of 0.43% (3.0 mV).
* The structure misses were unlisted facts of the netlist: BISnp address and opcode bits that are constant, reserved BIRsp bits, and two inputs (``lookup_entry``, ``result_valid``) that only assertions read. They are listed under ``[[allow]]`` with their reasons.
* The setup misses start at ``core_rst_n`` (a synchronous input of the partition with a 450 ps budget) and at the CAM match, and end at the entry valids and ``wr_linked``. The placement margin at 56 entries was only 4.4 ps, and routing added 87 ps. The CAM match needs another look before the tracker is routed again.
* The slew misses are on the scan enable tree to 5,802 SE pins and on wide CAM nets.
* Utilization rose by 11.4 points, from 1,237 hold buffers on the scan links and setup repair after the tree.
