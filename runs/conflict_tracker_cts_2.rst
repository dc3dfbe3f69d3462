Tracker clock tree: leaf wires and five more trials
===================================================

The tracker's whole run ``conflict_tracker_route_4`` misses clock slew at the typical corner (15 pins up to 106.1 ps against 60 ps) and port register skew at the slow corner (64.4 ps against 58.8 ps at 28 key registers of ``entries[4]``).
The last record (``conflict_tracker_cts_1.rst``) put the slew down to clock wires that route lower than the tree builder assumes.
This time we read the routed wires layer by layer, and judged five changes to the tree by global routing, on copies of the tracker's databases in scratch folders with 2 to 4 threads.

What the routed leaf is made of
-------------------------------

Global routing already holds clock nets to M4 to M6, since the platform's global-route setup asks for it. The flow's global-route step run again with M4 to M6 named for clocks gave the flow's own result (137,805 of M2 demand), and with M2 to M6 a different one (140,347).
Still, the guides of the worst leaf, ``clknet_3_2_0__26535_``, hold 19 gcells on M2 and 15 on M3 beside 7 on M4, and detailed routing laid it as follows::

    M2 8.8 um   M3 42.7 um   M4 53.7 um   M5 2.4 um   (VIA12 9, VIA23 23, VIA34 20, VIA45 2)

In the sign-off SPEF at the typical corner that net carries 22.5 fF, and the path from its BUFx24 to ``allocate_key[0:1]``, 62 um away, has 3.2 kOhm and an Elmore delay of 26.8 ps, against 5 to 12 ps to its seven near flops.
The far flops of a gated group are not a placement fault.
Each entry's key bits sit beside the comparators of their address bits, so one entry's gated group spans the whole match array.

Trials
------

Clock slew and arrival were measured on global-routing parasitics at the typical corner, over all 6,391 clock pins (flops and clock gates).
This measure gives 16 pins over 60 ps where sign-off gave 15, and 80.9 ps where sign-off gave 106.1 ps, so it ranks the leaves as sign-off does but reads them low.

.. list-table::
   :header-rows: 1

   * - Change after the tree
     - Clock nets changed
     - Pins over 60 ps
     - Worst slew
     - Latest pin against the mean
   * - none (database of ``conflict_tracker_route_4``)
     - 0
     - 16
     - 80.9 ps
     - +56.4 ps
   * - sinks beyond 35 um of the leaf buffer moved to a new BUFx12f at their centre
     - 23
     - 3
     - 79.4 ps
     - not measured
   * - the same beyond 25 um
     - 182
     - 0
     - 57.9 ps
     - +90.9 ps
   * - the same beyond 20 um
     - 254
     - 0
     - 54.9 ps
     - +90.9 ps
   * - far sinks beyond 25 um on a copy of the leaf buffer, fed from the leaf's own input
     - 182
     - 0
     - 42.8 ps
     - +139.3 ps
   * - the same beyond 18 um
     - 275
     - 0
     - 53.9 ps
     - +116.7 ps
   * - tree built with the platform's clock wire estimate (51 ohm/um) in place of M5
     - the whole tree
     - 13
     - 100.6 ps
     - +75.0 ps

Moving the far flops onto a buffer of their own mends the slew, but makes those flops later by 35 to 80 ps, which would break port skew everywhere instead of at ``entries[4]``.
The tree builder made the same number of buffers (3,894) with either wire estimate, and the platform's figure made slew and skew worse.
None of these is taken into the flow.

Next
----

A split only works if the new leaf buffer is driven early enough that its flops arrive at the mean.
That means feeding it from a level higher in the gated tree, or letting the tree builder see the split before it balances, for example by clustering each gated group's sinks by place before the tree is built.
Wider wires on the leaves (a non-default rule of double width) would halve their resistance, but double spacing on the tree's nets once kept detailed routing from ending (``conflict_tracker_route_3.rst``).
