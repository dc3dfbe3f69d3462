Tracker clock tree: wide clock wires, tree-builder options and mended leaves
===========================================================================

The tracker's whole run ``conflict_tracker_route_4`` misses clock slew at the typical corner (15 pins up to 106.1 ps against 60 ps) and port register skew at the slow corner (64.4 ps against 58.8 ps at 28 key registers of ``entries[4]``).
``conflict_tracker_cts_2.rst`` traced both to long clock nets of gated trees.
This session tried four more kinds of change, in scratch folders (the scripts are not committed) with 3 to 8 threads.
None is taken into the flow yet; the last, a clock ECO on the routed database, mends the slew and nearly the skew.

What the extracted database says
--------------------------------

The flow's own extraction of ``conflict_tracker_route_4`` (``6_final.spef``), timed at the typical corner, gives ``allocate_key[0]`` 106.0 ps of clock slew, as sign-off does.
Eight clock nets have a load pin over 60 ps there.
Two of them are root nets of gated trees, each a BUFx24 driving four leaf buffers spread over 64 to 66 um (``clknet_0__26504_``, 99.9 ps, and ``clknet_0__26259_``, 81.0 ps); the others are leaves.
The late registers at the slow corner all hang on the four leaves of ``_26504_``, whose root net is that 64 um net: its 38 registers span 90 by 40 um.
The worst leaf, ``clknet_3_2_0__26535_``, drives six registers near its buffer and ``allocate_key[0:1]`` 53 um to the west, and its route detours 15 um north around congestion on M4.

Clock wires of double width
---------------------------

A script on the routed database (``5_2_route.odb`` after the flow's threshold swaps) gave the 59 clock nets with a load pin over 45 ps at the slow corner a non-default rule of double width (``create_ndr -width {M2:M6 *2}``), removed their wires and routed again.
Detailed routing did not converge: 18,217 violations after the first pass, 15,959 after the second and 16,390 after the third, against 18,273, 4,357 and 3,567 in the flow's own routing of the tracker.
The new violations were metal spacing on M3 to M5 and ``Rect Only`` on M4 and M5.
The run was stopped there.
The cause is in the technology LEF: each routing layer allows only listed widths (``LEF58_WIDTHTABLE``: 0.018 and then 0.09 um on M2 and M3, 0.024 and then 0.12 um on M4 and M5, 0.032 and then 0.16 um on M6), so the narrowest wide wire is five times the minimum, not two.

Tree-builder options
--------------------

Judged, as in ``conflict_tracker_cts_2.rst``, by global routing on the tree's database at the typical corner over all 6,391 clock pins (this measure reads the misses lower than sign-off but ranks them alike).

.. list-table::
   :header-rows: 1

   * - ``CTS_ARGS`` (with ``-repair_clock_nets -apply_ndr none``)
     - Pins over 60 ps
     - Worst slew
     - Latest pin after the mean
   * - ``-sink_clustering_enable`` (the flow's)
     - 16
     - 80.9 ps
     - +56.4 ps
   * - no sink clustering
     - 16
     - 96.1 ps
     - +42.0 ps
   * - ``-sink_clustering_enable -balance_levels``
     - 16
     - 80.9 ps (the same database)
     - +56.4 ps
   * - ``-balance_levels``, no sink clustering
     - 16
     - 96.1 ps
     - +42.0 ps
   * - ``-sink_clustering_enable -distance_between_buffers 25``
     - 16
     - 81.8 ps
     - +43.0 ps
   * - ``-sink_clustering_enable -distance_between_buffers 40``
     - 16
     - 81.8 ps
     - +43.0 ps

Mended leaves
-------------

``flow/clock_leaves.tcl``, which the top now uses, was tried on the tracker with groups linked at 20 um and leaves mended when a register lay over 40 um from its buffer: 13 pins over 60 ps, worst 72.2 ps, and the latest pin 90.3 ps after the mean.
The slew improves, but the copies of the leaf buffers hang on long input wires and make their registers later, which would break port skew.

Clock ECO on the routed database
--------------------------------

A script on the routed database (scratch, after the flow's threshold swaps, timed with the flow's extraction) made two kinds of change and routed only the changed nets again; detailed routing ended with no violations each time.

- A clock gate whose registers arrive more than 40 ps after the mean of all registers at the slow corner takes its clock from the net above the buffer that drove it. Four gates moved, ``_47872_`` (the key registers of ``entries[4]``, 65.9 ps after the mean) among them, each about 40 ps earlier.
- On a clock net whose registers see more than 60 ps of slew at the slow corner, the registers are grouped (20 um links, or halved along their longer extent when they form one group); the group nearest the net's buffer stays and each other group gets a BUFx12f of its own at its centre.

Measured on the flow's extraction after the ECO, registers only:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst register clock slew, typical corner
     - Latest registers after the mean, slow corner
     - Setup and hold, slow and fast corners
   * - before (``conflict_tracker_route_4``)
     - 106.0 ps, 8 nets over 60 ps
     - 65.9 ps (``entries[4]``)
     - +2.1 ps, -0.3 ps
   * - new buffers fed from the same net, 4 nets split
     - 75.5 ps, 2 nets over 60 ps
     - 74.1 ps (the moved groups)
     - -7.1 ps, -9.7 ps
   * - new buffers fed from one buffer higher, 6 nets split
     - 49.6 ps, none over 60 ps
     - 58.3 ps (a group of ``_26326_``)
     - -6.4 ps, -16.8 ps

The last trial mends the slew and brings the latest registers to 58.3 ps after the mean, against the limit of 58.8 ps; this measure read the old late registers 1.5 ps above sign-off.
It costs hold and setup, so it would need the hold repair on the routed database that the top uses (``flow/route_hold.tcl``) after it.
It is not in the flow yet.

Next
----

The clock ECO above, followed by hold repair on the routed tracker, as a scripted stage after the threshold swaps; then the tracker's views and the top again.

Other ways, not tried: a tree of their own shape for the gated trees whose registers span the whole match array, built before the tree builder balances the rest, or registers of one gate kept closer by placement.
