Cell count and tracker size
===========================

The block is planned at about 113,000 cells and 18 SRAMs as placed.
We counted cells at the first synthesis and at placement of every level, with ``TRACKER_ENTRIES`` at 48.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Cells at synthesis
     - Cells placed
     - Placed, all copies
     - Run
   * - ``tag_bank``
     - 4
     - 13,146
     - 14,827
     - 59,308
     - ``tag_bank_place_3``
   * - ``conflict_tracker``
     - 1
     - 26,271
     - 27,842
     - 27,842
     - ``conflict_tracker_place_3``
   * - ``snoop_filter`` (own logic)
     - 1
     - 14,105
     - 17,214
     - 17,214
     - ``snoop_filter_place_2``
   * - Total
     -
     -
     -
     - 104,364
     -

Placed counts include buffers, taps and tie cells, and leave out fill.

To see what an entry costs, the tracker was read by Yosys with a generic ``synth -flatten`` at 48 and at 56 entries (scratch runs, no mapping to ASAP7).
It gave 32,742 and 36,692 cells, so about 494 generic cells an entry.
Placed tracker cells are 0.85 of the generic count at 48 entries, so 56 entries should add about 3,400 placed cells, for about 107,700 in all.
That is the nearest the accepted range (32 to 56) comes to 113,000, so the count points at 56.

The change is not made yet.
The testbench's full-tracker cases are written for 48 entries (47 usable), so they must follow the parameter first, and the tracker and the top must then be placed again.
It stays open until then.
