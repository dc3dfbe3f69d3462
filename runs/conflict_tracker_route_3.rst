Tracker routed in 27 minutes once its clock trees lost the double-spacing rule
=============================================================================

The tracker with the one-hot BISnp head select (RTL of commit ``72f9f94``) had not finished detailed routing in two sessions.
The second attempt, from the global route of the clock-tree database, ran 7 hours with 8 threads before the session stopped it::

    [INFO DRT-0199]   Number of violations = 30508.    (iteration 0, 1 h 27 min)
    [INFO DRT-0199]   Number of violations = 11246.    (iteration 1, 2 h 12 min)
    [INFO DRT-0199]   Number of violations = 9722.     (iteration 2, 2 h 00 min)
        Completing 70% with 6274 violations.           (iteration 3, after 1 h 03 min)

Its global route had ended with no overflow at 456 mm, after two rounds of 30 extra iterations.

What was read
-------------

* Wire by net, from the pins' half-perimeters on the global-route database: 279 mm over 32,107 nets, 105 mm of it in 1,825 nets longer than 40 um, most of them buffer trees from placement repair. The tracker's compares and 56-way multiplexers span the die, so a spread placement costs wire.
* Cell density in 5 um bins after the tree: median 0.56, 90th percentile 0.81, up to 0.99, with 144 of 512 bins empty in the south-west and south-east corners.
* Two placements at a target density of 0.45 instead of 0.60 (one with one site of padding each side) were taken through the tree in scratch folders. They filled the die, but half-perimeter wire rose by 22% and 46%, the placer's own congestion estimate rose (top 5% of tiles 1.25 against 1.07 to 1.10), and global routing of the first needed five rounds of extra iterations instead of two. Both were stopped at global routing.
* A global route of the clock-tree database with no rip-up iterations and a congestion report (``flow/probes/congestion_map.tcl``, mapped by ``flow/probes/congestion_map.py``) overflowed by 2,089 in the router's table, and two thirds of the report's overflow lay in one band at y = 40 to 45 um. The most frequent nets in that band were ``clknet_0`` root nets of gated clocks.
* The tracker has 532 clock gates, and the tree builder builds a tree for each. The trees of the wide registers all start near (45, 44) um and reach buffers 20 um east and west of it. 1,078 root and trunk nets carried the tree builder's default rule (``CTS_NDR_*``: M2 width 18 nm, spacing 36 nm, twice the normal spacing, and so on up to M6).
* The same probe with the rule taken off every net overflowed by 1,105, 124 of it in the band.

Fix and result
--------------

``flow/conflict_tracker/backend.mk`` builds the tracker's tree with ``-apply_ndr none``.
The tree came out with the same buffers and the same estimated slack (setup +19.0 ps, hold +14.6 ps with the repair margins), and the probe on the new clock-tree database reads 1,105 as predicted.
``make route-conflict_tracker`` on commit ``d7811cf`` then ran global routing in one round of extra iterations to no overflow at 415 mm, and detailed routing to 0 violations in 26 min 40 s with 8 threads::

    [INFO DRT-0199]   Number of violations = 17754.    (iteration 0, 7 min 47 s)
    [INFO DRT-0199]   Number of violations = 4307.     (iteration 1, 7 min 33 s)
    [INFO DRT-0199]   Number of violations = 3694.     (iteration 2, 7 min 02 s)
    [INFO DRT-0199]   Number of violations = 183.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 10.       (iteration 4)
    [INFO DRT-0199]   Number of violations = 0.        (iteration 7)

``make abstracts-conflict_tracker`` then ran the repair stage, fill, finish, GDS and the three views::

    [INFO FLW-0971] Routed, before swaps: setup -173.5 ps, hold -18.4 ps, 32 slew pins over.
    [INFO FLW-0971] Routed, after 488 swaps: setup -18.7 ps, hold -18.4 ps, 4 slew pins over.

Utilization after routing is 48.7% (target 50%, the own check's band 45% to 53%).

The worst paths after the swaps, from the final database and its SPEF, one corner at a time:

* Setup, slow corner, -18.7 ps: ``result_arm`` (input, 450 ps budget from the tree's mean arrival) through eight cells to the enables of clock gates ``_47532_`` and ``_47613_``. A clock gate's clock arrives at 251 ps, 175 ps before the flop that the port budget counts from, and the path keeps only 460 ps.
* Hold, fast corner, -18.4 ps: scan links into ``entries[4].u_entry.key[*]``, whose leaf buffer ``clkbuf_2_1__f__26504_`` takes 68 ps at the fast corner against 27 ps for its neighbours. Threshold swaps cannot add delay there.

The LEF obstruction now reaches y = 0.181 um, where the clock-tree view's reached 0.517 um. The top's routed database has no wire on M1 to M6 below y = 2 um (read from its DEF), so the top's route does not meet the new obstruction.

Whole sign-off of this tracker
------------------------------

``signoff run signoff/conflict_tracker.toml -j 4 --record --out build/signoff/conflict_tracker`` on commit ``d7811cf`` (run ``conflict_tracker_route_3``)::

    SIGNOFF FAIL conflict_tracker (not signed off): 23 passed; failed: rtl, slack, clocks; open: electrical
    fail hold/func/FF: -0.023478 ns (at least 0), entries[21].u_entry.key[29]$_DFF_P_/QN to entries[4].u_entry.key[29]$_DFF_P_/SI; 29 of 18766 endpoints miss
    fail setup/func/SS: -0.014721 ns (at least 0), result_arm to _47532_/ENA; 11 of 18766 endpoints miss
    fail output_setup/func/SS: -0.002554 ns (at least 0), replay_entry[0]$_SDFF_PP1_/QN to replay_entry[0]; 1 of 180 endpoints miss
    fail port_skew/func/SS/core_clk: 0.063856 ns (at most 0.0588), entries[4].u_entry.key[32]$_DFF_P_/CLK at 0.4553, mean 0.3915; 22 of 5859 port registers over
    fail slew/func/TT: 100.2 ps (at most 60), allocate_key[0]$_DFF_P_/CLK; 13 of 5859 pins over
    fail sync/core_rst_n: the design's JSON says "sync": true, but core_rst_n resets registers only asynchronously

Gate-level simulation (24 of 24), equivalence, DRC, LVS, IR (0.50%), power (12.5 mW), coverage and mutants passed.
The reset register of the tracker has been cleared asynchronously since commit ``72f9f94``, so ``designs/conflict_tracker.json`` now calls ``core_rst_n`` asynchronous; ``signoff run ... --only rtl,crossings`` then passed both checks (7 of 7 and 2 of 2).

The repair after global routing
-------------------------------

The repair after global routing had been skipped at the tracker because it spent over 40 minutes on one net inside incremental rerouting.
On the tree without the double-spacing rule it was tried again in a scratch folder, from this run's clock-tree database and with the settings of commit ``d7811cf`` less ``SKIP_INCREMENTAL_REPAIR``.
It repaired 454 setup endpoints and 305 hold endpoints in 4 minutes (29 buffers inserted, 139 cells resized), and detailed routing ended at 0 violations in 41 min 24 s with 6 threads (18,273 and 4,357 violations after the first two iterations).
The repair stage read::

    [INFO FLW-0971] Routed, before swaps: setup -67.4 ps, hold -0.3 ps, 0 slew pins over.
    [INFO FLW-0971] Routed, after 90 swaps: setup 2.1 ps, hold -0.3 ps, 0 slew pins over.

Commit ``e49bed1`` restores the repair, and the scratch folder's databases from the global route on were copied into ``build/conflict_tracker`` (the settings are the committed ones, and the committed ``backend.mk`` differs from the scratch one in comments only, so the stage stamps were written again for them).
``make abstracts-conflict_tracker`` then wrote the final database's report and the three views; utilization after routing is 49.0%, and the LEF is the same as the first route's.

Whole sign-off of the tracker with the repair restored
------------------------------------------------------

``signoff run signoff/conflict_tracker.toml -j 4 --record --out build/signoff/conflict_tracker`` on commit ``e49bed1`` (run ``conflict_tracker_route_4``)::

    SIGNOFF FAIL conflict_tracker (not signed off): 24 passed; failed: slack, clocks, electrical
    fail pending/slew/func/SS: nothing fails under the pending row conflict_tracker:electrical:slew/func/SS: remove the row
    fail pending/slew/shift/SS: nothing fails under the pending row conflict_tracker:electrical:slew/shift/SS: remove the row
    fail pending/setup/func/SS: nothing fails under the pending row conflict_tracker:slack:setup/func/SS: remove the row
    fail pending/output_setup/func/SS: nothing fails under the pending row conflict_tracker:slack:output_setup/func/SS: remove the row
    fail port_skew/func/SS/core_clk: 0.064392 ns (at most 0.0588), entries[4].u_entry.key[11]$_DFF_P_/CLK at 0.4554, mean 0.391; 28 of 5859 port registers over
    fail slew/func/TT: 106.05 ps (at most 60), allocate_key[0]$_DFF_P_/CLK; 15 of 5859 pins over

Setup (+5.0 ps at the slow corner), hold (+2.0 ps at the fast corner), output budgets and data slew now pass, and the four pending rows for them are removed.
What stays open is in the clock tree: one late leaf of a gated tree behind the key registers of ``entries[4]`` (port skew) and 15 clock pins over the slew limit at the typical corner.
Both have pending rows with these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``conflict_tracker_route_2``
     - ``conflict_tracker_route_3``
     - ``conflict_tracker_route_4``
   * - Detailed routing
     - about 3 h, 8 threads
     - 26 min 40 s, 8 threads
     - 41 min 24 s, 6 threads
   * - Setup slack, slow corner
     - -53.5 ps
     - -14.7 ps
     - +5.0 ps
   * - Hold slack, fast corner
     - +11.5 ps
     - -23.5 ps
     - +2.0 ps
   * - Data pins over the slew limit
     - 18
     - 4
     - 0
   * - Clock pins over the slew limit (typical corner)
     - 10 (96.0 ps)
     - 13 (100.2 ps)
     - 15 (106.1 ps)
   * - Port register skew
     - passed
     - 63.9 ps
     - 64.4 ps
   * - Utilization after routing
     - 49.7%
     - 48.7%
     - 49.0%
   * - Static IR drop
     - 0.46%
     - 0.50%
     - 0.50%
   * - Power, workload
     - 12.4 mW
     - 12.5 mW
     - 12.5 mW

Gate-level simulation (24 of 24 runs), equivalence, the comparison with the RTL, crossings, DRC, LVS, IR, power, coverage (100% of lines and branches) and mutants (100%) passed.
