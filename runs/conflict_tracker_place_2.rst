Setup repair at tracker placement
=================================

The first placement of ``conflict_tracker`` ended at -100.1 ps WNS and -2450.7 ps TNS at the slow corner, against -59 ps allowed at placement.
The stock flow repairs only slew and capacitance at placement and leaves setup to the steps after the clock tree.

Worst paths
-----------

The worst path starts at the ``result_victim_address`` input (450 ps budget) and ends at ``track_match``::

   451.8 v result_victim_address[30] (in)
   527.9 v _36094_/Y (XOR2x2_ASAP7_75t_R)
   ...
   837.4 v _25335_/Y (OR4x1_ASAP7_75t_R)
   904.6 v _25336_/Y (OR5x1_ASAP7_75t_L)
   ...
  1210.2 v _25347_/Y (OA21x2_ASAP7_75t_L)
  -100.1   slack (VIOLATED)

In the RTL the WR bypass compare (``bypass``) is ANDed into each of the 48 bits of ``match`` before the 48-input OR that gives ``track_match``.
The late input therefore passes the whole reduction, mapped as a chain of nine OR4 and OR5 cells.
ORing ``bypass`` in after the reduction would shorten it by most of that chain.
The next paths, at about -75 ps, run from ``u_snoop.queue_read`` to ``u_snoop.queue_count`` in the BISnp queue.

A synthesis run with the ABC delay target at 900 ps instead of 1176 ps gave an identical netlist, since the speed script does not use the target, and was stopped.

Fix
---

``flow/place_repair.tcl`` runs ``repair_timing -setup`` once after detailed placement, then legalizes again and reconnects supplies.
It took 23 s on the tracker.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clocks)
     - Before
     - After
   * - WNS
     - -100.1 ps
     - -2.7 ps
   * - TNS
     - -2450.7 ps
     - -6.6 ps
   * - Violating endpoints
     - 61
     - 6
   * - Cells
     - 28,011
     - 28,014
   * - Utilization
     - 48.9%
     - 48.9%

The ``tag_bank`` had nothing to repair (+50.1 ps).
Hold (-10.9 ps at the fast corner on the register file data pins) is left to the step after the clock tree.
