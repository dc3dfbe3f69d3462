Top with the tracker's clock delayed after the tree
==================================================

``snoop_filter_route_10`` met clock slew and port skew at the top on derated partition views, and missed setup by 33.0 ps from the bank results into the tracker.
This run delays the tracker's clock pin by four BUFx12f after the tree (``flow/snoop_filter/post_cts.tcl``).
Built by ``make final-snoop_filter`` from the tree on (commit ``71caf80``, 8 threads), and signed off with every check but coverage, mutants, LVS and DRC (``--only``, 7 cores); LVS and DRC ran in a folder of their own beside it.

Three builds
------------

Clock arrivals at the partitions' pins (late, slow corner) in the first three rows are the tree's databases timed with placement parasitics and the clock wires on M5; the last two come from sign-off's parasitics of the finished runs.

.. list-table::
   :header-rows: 1

   * - Tracker clock delay
     - Tracker pin
     - Bank pins
     - Worst setup after the tree's repair (placement estimate)
   * - two BUFx12f before the tree
     - 342 ps
     - 395 to 404 ps
     - -49.8 ps
   * - two BUFx12f after the tree
     - 378 ps
     - 395 to 404 ps
     - -17.4 ps
   * - four BUFx12f after the tree (this run)
     - not read
     - not read
     - +18.4 ps
   * - none, finished ``snoop_filter_route_10``
     - 390.9 ps
     - 429.7 to 441.4 ps
     - (-32.8 ps)
   * - four BUFx12f after the tree, finished ``snoop_filter_route_11``
     - 468.9 ps
     - 440.4 to 454.3 ps
     - 

Put in before the tree, the two buffers were mostly balanced away: the tracker's pin came out at 342 ps, against 378 ps with the same two buffers put in after the tree, and the tree's repair ended at -49.8 ps. (The commit message of ``31dea53`` says the banks came 35 ps earlier; that compared an estimate with a finished run, and is not so.)
The first two builds were stopped after the tree's repair.
The first of them placed the top again, since the floorplan stage counted every script of the top; it now leaves out those that only the tree and routing read.
The second placed it again too, because the stage stamps had been rewritten by hand with a wrong settings line; the placement is the same, since the stages before the tree read none of the changed scripts.
This run started from the tree.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - ``snoop_filter_route_10``
     - ``snoop_filter_route_11``
   * - Setup, slow corner
     - -33.0 ps at 15 endpoints
     - +7.5 ps (``u_bank1/result_valid`` into ``u_tracker/result_arm``)
   * - Setup, typical and fast corners
     - +209.3 ps, +318.9 ps
     - +232.4 ps, +334.0 ps
   * - Hold, fast corner
     - +11.1 ps
     - +2.9 ps (``scan_in[1]`` to a bank queue's scan input)
   * - Clock slew, typical corner
     - 54.3 ps
     - 51.3 ps
   * - Port skew, slow corner
     - 43.4 ps
     - 28.2 ps
   * - IR drop, VSS and VDD
     - not recorded
     - 1.21%, 1.41%
   * - Data slew
     - pass
     - pass (worst 318.8 ps against 320 ps, slow corner)

Equivalence (5,199 registers), gate-level simulation (24 of 24), routing (0 opens, shorts and violations), placement, power (76.67 mW under the workload), bench, crossings, electrical and the rest pass.
The run's ``slack`` check failed on the pending row for the miss of ``snoop_filter_route_10`` only, which was still in the file when the run started; the row is removed, and ``slack`` and ``clocks`` were run again on their own (``--only slack,clocks``): both pass, ``slack`` with 33 of 33 items.
Open at the top: ``sdc`` (the ``set_max_delay`` on ``scan_en``, listed as a misstated limit) and ``levels`` (the tracker's own run is OPEN).
LVS and DRC: LVS passes (7 of 7, metal and vias traced to the cells' pins, as the kit has no LVS deck); DRC passes (3 of 3 items, 2,891 s with 7 cores).

Flat timing
-----------

``make check-flat-timing`` on this run's sign-off folder (every level's netlist and parasitics in one timer):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - functional, slow
     - -13.8 ps (``u_bank1/result_valid`` into the enable of the tracker's clock gate ``_47885_``)
     - +17.2 ps
   * - functional, fast
     - +338.0 ps
     - +0.5 ps
   * - shift, slow
     - +164.9 ps
     - +17.2 ps
   * - shift, fast
     - +590.8 ps
     - +0.5 ps

Flat setup went from -39.7 ps (``snoop_filter_route_8``) to -13.8 ps, but the top's sign-off on the views still reads the same path 21.3 ps better.
This run did not take that gap apart.
In ``snoop_filter_route_8`` 13 ps of such a gap lay in the bank's view, whose clock-to-output does not follow the slew at its clock pin (63.2 ps at ``u_bank1`` here), and the views' clock-to-output tables serve hold and setup alike.
The flat miss stays listed (``flat_timing``).

