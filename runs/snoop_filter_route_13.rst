First top on the rebuilt partitions: west channel overflow and unplaced repair buffers
=====================================================================================

``make final-snoop_filter`` on the tree of commit ``d19a269``, on the views of ``tag_bank_route_6`` and ``conflict_tracker_route_6``, with 8 threads.
Synthesis, floorplan, placement and the tree ran; the route stage stopped in global routing's own detailed placement.

The tree step set the partition clock pins from the view latencies (``flow/snoop_filter/post_cts.tcl``)::

    [INFO FLW-0961] Top registers arrive at 837.4 ps on average after the tree.
    [INFO FLW-0962] u_bank0 clock pin from 459.8 to 428.4 ps against 434.7 ps (internal latency 367.7 ps, skew budget -35 ps), gate raised 1 levels, 4 delay buffers.
    [INFO FLW-0962] u_tracker clock pin from 353.6 to 480.1 ps against 472.6 ps (internal latency 399.8 ps, skew budget +35 ps), gate raised 0 levels, 7 delay buffers.

Global routing ended with overflow after its 40 extra iterations, and the repair at global route could not be legalized::

    Total          3797000        533878           14.06%            11 /  3 / 266
    [INFO GRT-0303] Global routing runtime = 00:10:49
        final |     +0.1% |      51 |     606 |           239 |         0
    [INFO DPL-0034] Detailed placement failed on the following 18 instances:
    [ERROR DPL-0036] Detailed placement failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``snoop_filter_route_12``
     - this run
   * - Global route overflow
     - 0
     - 266 (M2 92, M4 105, M3 23, M5 24, M6 22)
   * - Resources used
     - 11.54%
     - 14.06%
   * - Global route wire length
     - 295,425 um
     - 360,032 um
   * - Global routing time
     - 27 s
     - 10 min 49 s
   * - Buffers of the repair at global route
     - 44
     - 606 in 239 nets

Diagnosis
---------

Read: the congestion report, the placed and the tree databases, and the routed database of ``snoop_filter_route_12``.

- Of the 211 overflowed routing cells, 50 lie in the west channel between ``u_bank0`` and ``u_bank1`` (94 of the overflow) and 161 over the partitions, 152 of them where the partition leaves no capacity: the channel's excess was pushed there.
- Nets with pins on both sides of x = 87 um in that channel: 628, against 500 in ``snoop_filter_route_12``.
  The channel is 11.8 um tall and its horizontal layers (M2, M4, M6) hold about 730 tracks, about 590 after the layer adjustment and the rails.
- More logic stood in the channel than before, outside its port fences: 439 scan flops against 322, and more muxes. The fix of Design review finding 14 adds the skid register's path to the pass queues, so the request leaves the input stage on two 96-bit buses (``request`` and ``pass_request``), where it left on one.
- The scan chains were stitched in the order of the stitcher's own placement before the main one (``flow/scan_stitch.tcl`` at the skip-io step). Of the 628 nets, 201 had a scan input among their loads, against 139.
- The 18 buffers that found no site were placed by the repair along global routes that went round ``u_bank0``.

Fix
---

Commit ``7a8e238``:

- The top's chains are stitched after the main global placement, in the order of the placed flops (``flow/snoop_filter/post_global_place.tcl``). The buffers that global placement put on the scan ports and on the nets between the partitions' scan pins come out first (47), since the stitcher follows those nets to trace the partition chains.
  The first attempt failed with ``FLW-0967`` (``The partition chains from scan_in[0] do not end at scan_out[0]``): the port buffers are ``HB1xp67`` and the long-net buffers ``BUF*``, and only the second kind had been removed.
- Before each detailed placement of the route stage, a cell whose centre lies over a partition, or in the strip between a partition and the die edge, moves to the nearest point beside that partition inside the core (``flow/snoop_filter/global_route.tcl``).
- The strips between the partitions and the die edge are closed to global routing. No signal pin stands there.

Scratch trial
-------------

Placement, tree and global route of the top in a scratch folder on the same views, with 6 threads, before the strip closure:

::

    [INFO FLW-1003] 47 buffers removed from the scan ports and the partitions' scan pins before stitching.
    [INFO FLW-0973] Stitched 5189 scan flops into 8 chains, ...
    Total          3797312        468199           12.33%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:02:35
        final |     +0.0% |      19 |     172 |            94 |         0

- 508 nets across the channel at x = 87 um. Overflow 0.
- The detailed placement then failed on 6 buffers (``DPL-0036``) at y = 190.62 um, the top edge of ``u_bank0``, in the 0.54 um strip between it and the die edge.
  Global routing had taken nets from the west channel to the centre round ``u_bank0``, up the west strip and along the north one, and the repair had put buffers there.
  The move above was then extended to the strips (17 cells moved, no failure), and the strips were closed.
- After the repair at global route: setup +20.1 ps and hold +3.1 ps (estimates).

The strip closure was first run in the top build that follows (``snoop_filter_route_14``).
