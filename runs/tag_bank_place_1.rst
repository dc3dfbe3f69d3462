First tag_bank placement
========================

The first placement of the bank's RTL sized its floorplan.
Synthesis gave 13,146 cells and 1,866 um2 of cell area besides the four SRAMs.
On a 122.04 x 83.16 um die the placed bank holds 14,872 cells in 2,123 um2 and reaches 49.7% utilization with the SRAMs (2,809 um2), about 2 points under the 52% target, which leaves room for the tree and hold buffers.

The slow corner met timing with ideal clocks at +50.3 ps.
All ten worst endpoints are result outputs, whose 250 ps inside the bank go to clock to output, the port buffer and the wire to the east edge::

   result_request[2] (output)            250.00  199.67   50.33 (MET)

The worst register paths, into ``de_tree`` and ``wr_set``, have about 143 ps of slack.
Global placement ended at an overflow of 0.0997.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, slow
     - +50.3 ps
   * - TNS, slow
     - 0
   * - Hold WNS, fast, ideal clocks
     - +1.7 ps
   * - Utilization
     - 49.7%

The floorplan repair of ORFS ran 75 s without improving anything before placement (it times the unplaced netlist with wire-load models), so ``REMOVE_ABC_BUFFERS`` now skips it.
The placement of ``tag_bank_place_2``, with the setup repair hook, gave +50.1 ps.
