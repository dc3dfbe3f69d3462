Top placed, clock tree, global and detailed routing on the partitions' clock-tree views
=======================================================================================

The machine was replaced at the start of this session, so every level was rebuilt from an empty ``build/``.
The partitions ran through ``make abstracts-LEVEL`` (commit ``17706f0`` and, for the tracker's routing, ``28637f5``).
The top's synthesis (``make synth-snoop_filter``) ran on the working tree of ``b0a1f8c``, before the assertion guards of ``17706f0``, which synthesis does not read (the bank's and the tracker's netlists before and after them are the same, byte for byte); the top's netlist was not compared.
The top ran stage by stage in its build folder, outside make's stamps, with the ORFS command line that ``flow/flow.mk`` builds, while the partitions were still routing.
It read views written by ``flow/snoop_filter/views.tcl`` from the partitions' clock-tree databases (``cts.odb``, placement parasitics): the tracker's from its placed database for the top's floorplan and placement, and from its clock-tree database from the top's tree on.
The tracker's LEF from the placed and from the clock-tree database are the same, line for line.
All slacks here rest on those views and are estimates; a later ``make`` redoes the top on the routed partitions' views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Result
   * - Synthesis (``make synth-snoop_filter``)
     - 1
     - 31 s
   * - Floorplan, placement
     - 3
     - 10 min; timing-driven global placement (``scan_en`` under case analysis) converged without divergence: the whole die and every fence ended below the 0.10 overflow target (the die at iteration 1,060, the last fence at 1,329)
   * - Clock tree and repair
     - 3
     - 4 min; setup +21.9 ps, hold +15.0 ps after 3,945 hold buffers and 57 setup buffers
   * - Global routing, first try
     - 3
     - 232 overflow on M4 and M6 after 80 extra iterations (22 min), in the channel beside the west port fences (x = 50 to 90 um, y = 90 to 100 um) and at the east fence edge (x = 373 um); the repair after it inserted 615 buffers in 239 nets, and 45 found no legal site (DPL-0036)
   * - Global routing, second try
     - 3
     - repair after global routing skipped (``flow/snoop_filter/backend.mk``); the flow's incremental call stopped on the same 232 overflow (GRT-0116)
   * - Global routing, third try
     - 3
     - 15% of each layer held back instead of 25% (``flow/snoop_filter/global_route.tcl``): 0 overflow in 12 min, 307 mm of wire, 12% of the resources used
   * - Detailed routing
     - 4
     - still running at 20:36 (3 h 30 min after it started, on a machine loaded with the tracker's routing, the bank's sign-off and CI dry runs): 11,083, 1,797 and 1,118 violations after the first three iterations, 603 at 60% of the fourth

The partitions' LEF from their clock-tree databases differ from those of the routed partitions in their obstructions.
The routed bank's LEF (``make abstracts-tag_bank``) has the same pins, but its obstruction on M1 to M6 reaches y = 88.889 um, where the clock-tree view's ended at 88.583 um, because the bank's own routing reaches further up.
So this trial route of the top may use tracks that the routed bank occupies, and it cannot be merged into the final GDS as it stands; ``make final-snoop_filter`` redoes it on the routed views.
Partition views that do not move between stages (obstructions over the whole block outline, not over the layers' occupied area) would let the top route before the partitions end; this is not done.

What the trial settles:

* Timing-driven placement of the top no longer diverges, with ``scan_en`` under case analysis while the placer weighs its paths; placed setup slack +2.3 ps after placement repair, +21.9 ps after the tree.
* The top's global route ends at 0 overflow in 12 min when 15% of each layer is held back, instead of the platform's 25%.
* The repair after global routing is skipped at the top and the tracker. Whatever it would have mended shows as routed slew and setup misses in their sign-off runs, which have not run yet.

The tracker's rebuild (``make abstracts-conflict_tracker``, 8 threads) was in detailed routing at the same time: 30,508 and 11,246 violations after its first two iterations.
