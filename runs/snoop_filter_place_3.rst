Top on the final floorplan: placement, tree and global routing
==============================================================

The top was run stage by stage in its build folder, outside make's stamps, while the tracker was still routing.
It read the routed bank's views and the tracker's views written from its clock-tree database (``4_cts.odb``, placement parasitics), so every slack here is an estimate.
A later ``make`` redoes the top on the routed tracker's views.
All runs used 7 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree (setup, hold)
     - Global route
   * - 1
     - one west fence of 90 um, registers padded in the first placement session
     - +25.7 ps, +14.5 ps
     - stopped: registers still packed at x = 80 to 90 um (density 0.79)
   * - 2
     - west fence cut into 9 slices, a group of ports to each, die 410.94 um
     - +1.3 ps, +10.3 ps
     - GRT-0116 with 345 overflow, all in the east gap (8.08 um)
   * - 3
     - die 414.18 um (gaps 9.7 um)
     - -224.8 ps, +15.0 ps
     - 25,483 overflow over the west half: global placement had fallen back to a snapshot at 17.7% overflow
   * - 4
     - placement not timing-driven
     - not reached
     - not reached: GPL-0307 divergence after the routability mode gave up on its target
   * - 5
     - placement neither timing- nor routability-driven, gap adjustment 0.10, global route allowed to finish with congestion
     - -82.8 ps, +15.0 ps, 3,899 hold buffers
     - 2,947 to 6,177 overflow at the channel mouths in the extra iterations; still running at the end of this session

In run 5 the west channel is spread to a density of 0.2 at most, and the congestion sits where the channels and gaps meet the top logic, at x = 110 to 140 and 270 to 290 um, y = 80 to 110 um.
The worst setup paths after the tree run from the west input registers to the bank and pass queues.

What is open:

* The top has no routed database, GDS or sign-off run yet.
* Its placement needs a mode that neither diverges in the small fences nor gives up its timing. Candidates are larger slices with a lower target density, and timing-driven placement after ``scan_en`` is buffered.
* The channel mouths need room: a top logic region that starts a few um clear of the gaps, or bank pins spread further along their edges, which would change the partitions.
