Tracker at 56 entries
=====================

``TRACKER_ENTRIES`` went from 48 to 56, the top of the accepted range, as the cell count in the sizing note asked for.
The tracker was synthesized and placed again with ``make place-conflict_tracker`` (runs ``conflict_tracker_place_4`` and ``_5``).

At the old die (108.054 x 92.34 um) the placed tracker came to 53.9% utilization, against its target of 50%::

    setup_wns_ps 2.5
    cells 31378
    cell_area_um2 4700
    utilization_pct 53.9

The die was made 11.61 um taller (108.054 x 103.95 um, 381 rows), which leaves room for the tree, hold buffers and scan.
Its width still fits the centre column of the top, and the top logic above it keeps about 75 um of height.

.. list-table::
   :header-rows: 1

   * - Figure
     - 48 entries (``conflict_tracker_place_3``)
     - 56 entries, old die
     - 56 entries, new die
     - 56 entries, new die, scan chains
   * - Cells placed
     - 27,842
     - 31,378
     - 31,359
     - 31,640
   * - Utilization
     - 48.5%
     - 53.9%
     - 47.9%
     - 47.9%
   * - WNS, slow corner, ideal clocks
     - +29.6 ps
     - +2.5 ps
     - +5.7 ps
     - +4.4 ps

The CAM compare grows with the entries, so most of the placement margin of the 48-entry tracker is gone.
The top's floorplan places the tracker by query, so it follows the new height.
