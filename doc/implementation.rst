Snoop filter implementation
===========================

The two hardened partitions, ``tag_bank`` and ``conflict_tracker``, and the top level ``snoop_filter`` are built from the RTL to placement with OpenROAD-flow-scripts on ASAP7 at 850 MHz (1176 ps).
Each level has its own constraint file in ``constraints/``, an ORFS configuration in ``flow/LEVEL/config.mk`` and a few Tcl hooks in ``flow/``.
The top is placed with the partitions as hardened macros (see Top level below).
Figures below that involve the SRAMs rest on their typical-only timing views and are estimates.

Synthesis
---------

Synthesis is our own Yosys script (``flow/synth.tcl``), which ORFS runs after it has read the RTL with ``read_slang``.
The design is flattened and mapped with the ABC speed script, without the platform's adder map and without the generic ABC pass.
Before flops are mapped, ``clockgate`` puts an ``ICGx1_ASAP7_75t_R`` in front of every group of two or more flops that share an enable.
Flop names are kept (``splitnets``, then ``rename -wire`` on the flop cells), so that equivalence and scan reports name RTL registers.
``DFFHQx4`` is excluded, because it has no scan twin.
Cells come from the RVT and LVT libraries, with RVT first, so flops, tie cells and clock buffers are RVT.

.. list-table:: Synthesis of the RTL
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Inferred clock gates
     - Flops behind a gate
     - Cell area (um2, macros aside)
     - LVT cells
   * - ``tag_bank``
     - 13,146
     - 2,676
     - 259
     - 97.0%
     - 1,866
     - 13%
   * - ``conflict_tracker``
     - 26,271
     - 5,194
     - 476
     - 96.1%
     - 3,717
     - 15%

Yosys gates only flops whose enable also governs their reset.
A flop with a synchronous reset that overrides its enable stays on the free clock.
The tracker's larger registers with a reset (the generations, the spare slot map, the replay pick and its turn mask, and the match vectors of DE and WR) therefore take the reset as part of their enable.
What stays on the free clock there is mainly single flops with an enable of their own, such as the valid, occupied and set-wait flags of each entry.

Floorplan
---------

Both partitions route on M2 to M6 and bring their supply pins out on M6.
The core is inset 0.54 um (two rows) from the die on every side.
Macros are placed by query on their master name and stand flush with the core edge, so that no row narrower than a tap pitch is left beside them.

tag_bank
~~~~~~~~

The four ``fakeram_256x64`` (16.72 x 42 um) stand in one row along the north edge, starting at the west core edge.
They form two pairs.
In each pair the western SRAM is mirrored (``MY``) so that both face their pins across an alley of 8.1 um, where the hold buffers of the address and data pins go.
The row is 83.1 um long and leaves the south half and the north-east corner to the logic.

All 275 signal pins are on the east edge, on M4 at every second track (96 nm), from 2 um above the south-east corner up to about 28.4 um.
From the corner upwards they are ordered: results, tracker verdict, clock and reset, lookup, ECC control, then clear flag and scan.
In ``R0`` the south-east corner faces the die centre.
The top places the other copies so that the same corner always faces the centre:

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Quadrant
     - Pin edge and corner
   * - ``u_bank0``
     - R0
     - north-west
     - east edge, south end
   * - ``u_bank1``
     - MX
     - south-west
     - east edge, north end
   * - ``u_bank2``
     - MY
     - north-east
     - west edge, south end
   * - ``u_bank3``
     - R180
     - south-east
     - west edge, north end

conflict_tracker
~~~~~~~~~~~~~~~~

The two ``fakeregfile_128x64`` (8.36 x 33.6 um) stand back to back in the middle of the south edge.
The western one is in ``R0`` and the eastern one in ``MY``, so that their pins face west and east into the logic around them.
All 390 signal pins are on the north edge, on M5 at every second track, centred over 37.4 um.
From west to east they are ordered: BIRsp and BISnp (their port registers are on the die's west edge), replay, lookup, clock and reset, verdict, results, counts and control, scan.

Sizes
~~~~~

The core area is sized from the synthesized cell area.
Scan flops add 0.073 um2 to each flop, and placement with its buffers added another 5 to 15%.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um2)
     - Macros (um2)
     - Cells at placement (um2)
     - Utilization at placement
     - Target
   * - ``tag_bank``
     - 123.12 x 89.1
     - 10,742
     - 2,809
     - 2,126
     - 45.9%
     - 52%
   * - ``conflict_tracker``
     - 146.934 x 89.1
     - 12,838
     - 562
     - 4,702
     - 41.0%
     - 50%

Both partitions stand well under their targets at placement, because the tree, hold buffers and timing repair still come.
The first routed runs showed how much: 25 to 30% of cell area (runs ``tag_bank_route_1`` and ``conflict_tracker_route_1``), which put the bank at 56.4% and the tracker at 59.3% on their first dies (122.04 x 83.16 and 108.05 x 103.95 um).
The dies above were sized from the signed-off runs ``tag_bank_route_5`` and ``conflict_tracker_route_5``, which routed at 52.5% and 49.1%, and route at 51.7% and 50.2% (``tag_bank_route_6``, ``conflict_tracker_route_6``; Snoop filter specification, Floorplan).

Power grid
----------

``flow/pdn.tcl`` builds one grid for the core and one for the macros:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12
     - 5.4
   * - M6
     - horizontal straps and the block's supply pins
     - 0.288
     - 5.4

The SRAMs and register files bring their supplies out on M4 stripes, and the macro grid joins them to the M5 straps that cross them.
Where an M5 strap only grazes a macro edge, pdngen leaves out that via and says so (PDN-0110).
The top level joins the partitions from M7 upwards.

Clocks and constraints
----------------------

Each partition sees one clock, ``core_clk``, from a root clock gate of the top.
Constraints are in picoseconds and femtofarads.
``SIGNOFF_MODE`` selects the mode, ``func`` by default.

.. list-table::
   :header-rows: 1

   * - Setting
     - func
     - shift
   * - ``core_clk`` period
     - 1176 ps
     - 10000 ps
   * - ``reg_clk`` period (top)
     - 10000 ps
     - 10000 ps
   * - Clock uncertainty
     - 35 ps setup, 8 ps hold
     - 35 ps setup, 8 ps hold
   * - ``scan_en``
     - free (partitions: with an input delay; top: bounded to 1 ns from the pin)
     - held at 1
   * - ``test_mode`` (top)
     - held at 0
     - held at 1
   * - Derates on cells and nets
     - 0.95 early, 1.05 late
     - 0.95 early, 1.05 late
   * - Derates on the SRAM and register file cells
     - 0.90 early, 1.10 late
     - 0.90 early, 1.10 late

Leaving ``scan_en`` free in the functional mode lets the flow time and repair the shift paths as well.
Every input, the clock included, is driven by ``BUFx4_ASAP7_75t_R``, and every output carries 5 fF.
The session that writes a partition's timing views must leave the clock's driving cell out, or it is counted into every arc (about 25 ps).

Each partition input also has a transition budget of 100 ps (``set_max_transition`` on every input but the clock), which the top must meet at the partition's pins.
A partition is closed with the strong driver above, but the top may reach a pin over a long wire.
Left to itself, the top fed some bank inputs with up to 612 ps at the hold buffers behind the pins, against the cells' limit of 320 ps (``snoop_filter_route_12``, flat timing).
The budget is what the top's repair can hold with a buffer every few tens of micrometres, and a slower input costs the first cells inside about a quarter of its transition: at 100 ps the bank's inputs lost 24.7 ps of setup slack on average and 28.8 ps at most against the strong driver (the bank of ``tag_bank_route_5``, slow corner, extracted parasitics).
The views therefore carry the budget as each input pin's limit and give each check arc at three transitions up to it (see Partition views below).
Clock gating checks are on.

At the top, ``core_clk`` and ``reg_clk`` are asynchronous.
Every path between them is held to 1 ns with ``set_max_delay -ignore_clock_latency`` and has no hold check, and so has every path from the two reset pins.
Top port budgets are those of the limits file.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the partition's registers (``at_mean_arrival``).
A path from a flop in one partition to a flop in another has 1141 ps (the period less the setup uncertainty).
It is shared out as 250 ps for the launching side (clock to output and the drive to its pin), 200 ps for the top (the OR of the four banks and up to about 120 um of buffered wire) and 691 ps for the receiving side.
Every partition input therefore has an input delay of 450 ps, and every output an output delay of 891 ps (1141 ps less 250 ps).
The minimum input and output delay is 0, so each partition closes its own hold against a change right at the clock edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Port group
     - Dir
     - Budget (ps)
     - Why
   * - ``tag_bank``
     - ``lookup_valid``, ``lookup_kind``, ``lookup_request``
     - in
     - 450
     - From the top's issue register (RD), fanned out to four banks and the tracker. Inside, ``lookup_request[9:2]`` goes straight to the SRAM address.
   * - ``tag_bank``
     - ``track_match``, ``track_grant``
     - in
     - 450
     - From the tracker's verdict flops, through the top, into the DE decision.
   * - ``tag_bank``
     - ``ecc_inject*``, ``core_rst_n``, ``scan_en``, ``scan_in``
     - in
     - 450
     - From top registers and the reset synchronizer. Held to the same rule although most change rarely.
   * - ``tag_bank``
     - ``result_*``, ``ecc_injected``, ``clear_done``, ``scan_out``
     - out
     - 891
     - From the WR registers, to the top's result buffer and through the top's OR to the tracker.
   * - ``conflict_tracker``
     - ``lookup_*``
     - in
     - 450
     - From the top's issue register into the TM register.
   * - ``conflict_tracker``
     - ``result_*``
     - in
     - 450
     - From bank WR flops, ORed by the top, into the WR allocation and the TM bypass compare.
   * - ``conflict_tracker``
     - ``birsp_*``, ``replay_ready``, ``bisnp_ready``, ``host_present``, ``core_rst_n``, ``scan_en``, ``scan_in``
     - in
     - 450
     - From top registers. The BIRsp input register is at the west edge, about 180 um away.
   * - ``conflict_tracker``
     - ``track_*``, ``replay_*``, ``bisnp_*``, ``birsp_unexpected``, ``free_*``, ``busy``, ``scan_out``
     - out
     - 891
     - All from tracker registers.

Scan
----

The platform maps flops to ``DFFHQN``, and ``scan_replace`` crashes on ASAP7.
``flow/scan_swap.tcl`` therefore rebuilds every ``DFFHQNx*`` as the ``SDFHx*`` of the same drive and threshold after the floorplan.
``SE`` goes to ``scan_en``.
Until the chains are stitched, ``SI`` takes the flop's own ``D``, which keeps the function in either mode.
The test enable of every clock gate that synthesis inferred is moved from its tie cell to ``scan_en``, so that all gates open in shift.

Chains
~~~~~~

``flow/scan_stitch.tcl`` stitches the scan flops into chains at every level.
In the partitions it runs as the hook after the first global placement (``POST_GLOBAL_PLACE_SKIP_IO_TCL``).
The floorplan places every pin, so ORFS skips that placement and no cell has a location yet.
The script therefore runs a global placement of its own and orders the chains by it, and the next step places the design again from the centre with the chains in the netlist.

At the top it runs after the main global placement (``flow/snoop_filter/post_global_place.tcl``), in the order of the placed flops.
Ordered by the stitcher's own placement, the chains crossed the west channel wherever the main placement had moved their flops, and global routing overflowed there (``runs/snoop_filter_route_13.rst``).
Global placement has by then buffered the ports and, in its timing mode, some long nets, among them those between the partitions' scan pins; those buffers on the scan paths are taken out first, since the stitcher follows the scan ports' nets through the partitions.

A partition has one chain for each ``scan_in`` bit:

* The flops are cut into stripes across the edge of the scan pins, one stripe a chain, and the chain lengths differ by at most one flop.
* Each stripe is walked as a serpentine with an even number of bands, so that its chain starts and ends on the pin edge.
* ``scan_in[i]`` drives SI of the first flop and each QN drives SI of the next. The output net of the last flop takes the ``scan_out[i]`` port in place of the tie cell.

At the top, ``scan_in[k]`` already runs through chain k mod 2 of bank k/2 and chain k of the tracker to ``scan_out[k]``.
The script cuts the net between ``scan_in[k]`` and the bank and inserts a segment of the top's own flops.
It reads the partition chain lengths from their chain maps (``SCAN_PARTITION_MAPS``) and sizes the segments so that the eight chains are equal within one flop.

We keep one chain group per clock domain.
The 66 ``reg_clk`` flops are too few for a chain of their own, and every top chain continues into the partitions on ``core_clk``.
They form one segment at the head of the chain with the nearest ``scan_in`` pin (chain 7), joined to the ``core_clk`` part by the lockup latch ``scan_lockup_7`` (``DLLx1_ASAP7_75t_R``).
The latch runs on the clock of the last ``reg_clk`` flop and is transparent while that clock is low, so it holds the flop's old value across the next ``core_clk`` edge and adds no shift cycle.

The two flops of each synchronizer stay next to each other, first stage then second, so that the first stage drives only its second stage and no chain ends on a first stage.
A first stage is found as a flop whose D comes from a flop of the other domain through buffers or inverters only, and which drives the D of exactly one flop of its own domain.
This finds ``u_request_sync`` and ``u_register_port.u_ack_sync``.
The flops of ``u_core_reset`` and ``u_reg_reset`` have asynchronous resets and no scan twin, so they stay out of the chains.

The chain map (``SCAN_CHAIN_MAP``, by default ``scan_chains.txt`` in the results folder) has one line for each flop in shift order: chain, instance and clock port.
At the top the partition flops carry their instance in front (``u_bank0/...``). The lockup latch is not listed.
``scripts/check_floorplan.tcl`` traces every chain from its ``scan_in`` pin to its ``scan_out`` pin in the placed database, and fails on a broken chain, a scan flop outside the chains or lengths that differ by more than one (``tests/cases/floorplan_cut_chain.tcl`` cuts one link).

Shift simulation
~~~~~~~~~~~~~~~~

``scripts/scan_shift/scan_shift.py`` checks the gate netlist of a level, with the netlists of its partitions, against the chain map, and then shifts every chain in Icarus Verilog with ``scan_shift_tb.sv``::

    scripts/scan_shift/scan_shift.py --netlist NETLIST --map MAP [--partition NETLIST ...] --work FOLDER

The map check fails when a listed instance is not a scan flop, when the SI of a flop is not reached from the QN before it through buffers or the lockup latch, when a flop is not clocked from the port named in the map, when the last QN does not reach ``scan_out``, or when a scan flop is in no chain or in two.
The testbench holds ``scan_en`` and ``test_mode`` high and drives every clock port from one 100 MHz clock.
It shifts zeros for the longest chain plus 8 cycles, then 28 cycles of 1100101, then ones for as long as the zeros.
From the cycle a chain is full, every ``scan_out`` bit is compared with the bit shifted in, inverted once for each flop, and an unknown counts as a mismatch.
The script prints one PASS or FAIL line for each chain, and it exits non-zero on a mismatch, a missing or unreadable map or netlist, or a simulation that does not finish.
``tests/cases/scan_cut_link.sed`` (SI of one bank flop tied low) and ``tests/cases/scan_map_swapped.sed`` (two map lines swapped) make it fail.

The cell models are the platform's RVT models, with renamed copies for LVT made at run time.
The SRAM models are the platform's ``fakeram_256x64`` and our ``fakeregfile_128x64``, both without their specify blocks, which Icarus cannot read.
The simulation has no delays, so it shows connectivity and order but not shift timing, and hold on the chain links is left to shift-mode timing after the clock tree.
In shift the bank SRAMs take their chip and write enables from the shifting flops, so they are written during shift.

Placement
---------

Placement is timing-driven at a target density of 0.60, with both corners loaded (slow: SS libraries, fast: FF libraries, each with the macro views).
ORFS buffers the ports and repairs slew and capacitance after global placement.
Setup is then repaired once after detailed placement (``flow/place_repair.tcl``), because the stock flow repairs setup only after the clock tree.
New cells are connected to the supplies after each step that adds them.
Placement is judged at the slow corner with ideal clocks, against a WNS of -59 ps.
The tracker places at +29.6 ps WNS with no setup repair to do, and its worst endpoints are outputs driven from flops.

Clock tree
----------

The tree is built by ``clock_tree_synthesis`` with the stock settings, after ``flow/cts_wires.tcl`` sets the clock wire estimate to M5 (19 ohm/um, against the platform's 51).
At the tracker and the top the tree is built without the tree builder's double-spacing rule on root and trunk nets (``-apply_ndr none`` in ``flow/LEVEL/backend.mk``).
Its 532 clock gates each get a tree, and the trees of the wide registers all start near (45, 44) um, so that 1,078 ruled nets ran east and west through one band.
Global routing on that clock-tree database overflowed by 2,089 before rip-up, two thirds of it in the band at y = 40 to 45 um, and detailed routing still had 6,274 violations in its fourth iteration after 7 hours; without the rule the same database overflows by 1,105, 124 of it in the band (``runs/conflict_tracker_route_3.rst``).
``flow/post_cts.tcl`` then reads the constraints again with ``clock_tree_built`` set, so that the port budgets count from the mean clock arrival of the built tree, and repairs setup and then hold with a margin of 20 ps at both corners.
The scan chains' short QN to SI links need most of the hold buffers (2,950 in the bank, 1,237 in the tracker).

Routing and finish
------------------

Global and detailed routing are the flow's, on M2 to M6 in the partitions.
The flow repairs slew, capacitance and timing once more after global routing, with global-route parasitics, at every level.
The top skipped it from run ``snoop_filter_route_1``, where global routing overflowed by 232 and 45 of the repair's 615 buffers found no legal site (DPL-0036), to run ``snoop_filter_route_4``, which then missed slew at 485 pins and hold at 84 endpoints after routing. With global routing at 0 overflow the repair runs again (``runs/snoop_filter_route_5.rst``).
On the tracker's tree with the double-spacing rule the repair had spent over 40 minutes on one net and did not finish (a stack sample showed each new repeater sending the incremental global router into its search for congested nets). On the tree without the rule it takes 4 minutes, and the tracker's routed timing before the swaps goes from -173.5 ps of setup and -18.4 ps of hold to -67.4 ps and -0.3 ps (``runs/conflict_tracker_route_3.rst``).
The top holds back 15% of each routing layer for pin access, where the platform holds back 25% (``flow/snoop_filter/global_route.tcl``). With 25% it left 232 overflow in the channel beside the west port fences after 80 extra iterations, and with 15% it ends at 0 overflow in 12 min.
The same hook gives the flow's incremental routing call ``-allow_congestion``. Without it, an overflow that the main routing was allowed to end with stops the stage there (GRT-0116).
It also closes the strips between the partitions and the die edge (0.54 um and 1.2 um of the partition) to routing on every layer, and before each detailed placement of the stage it moves a cell whose centre lies over a partition, or in such a strip, to the nearest place beside that partition in the core.
The repair buffers long wires along their global routes, and routes that cross a partition on M7, or that global routing had taken round ``u_bank0`` through the strips, put buffers where there is no row (``runs/snoop_filter_route_13.rst``).
The strips are closed by routing obstructions, which detailed routing keeps too.
Closed by a capacity adjustment of 1.0 instead, they stayed open: on the tree of the first top built on the present views, global routing took the level-1 clock net to the west port registers north round ``u_bank0`` and down the west edge, about 500 um of wire, and those registers' clock arrived 425 ps later than with placement parasitics (``runs/snoop_filter_route_16.rst``).
With the obstructions, global routing ends with an overflow of 58 (after 40 extra iterations), which detailed routing clears.

The port registers still spread after routing: the level-1 clock net to the west port registers runs along the crowded west channel, partly on M4, and the request input registers hang below clock gates in the west channel that a leaf of the ungated branch reaches over about 170 um.
After detailed routing of ``snoop_filter_route_16`` the west port registers came 76.0 ps after the port registers' mean at the slow corner, and the memory-controller output registers 44.8 ps before it, against the 58.8 ps that port skew allows.
A round of leaf changes on that routed database (a leaf whose port registers came more than 25 ps late fed one level higher, one more than 25 ps early given a BUFx12f in front) raised 9 leaves and delayed 16, and detailed routing of the changed nets ended with 6 violations. Its timer read the farthest port register 124.0 ps from the mean afterwards, but that figure is not sound, since the new buffers and their nets shared names and the extracted parasitics of those nets were not read (STA-1652). The round is not part of the flow (``runs/snoop_filter_route_16.rst``).
The ECOs on routed databases end their incremental routing with ``-allow_congestion`` too (``flow/route_eco.tcl``): after the tracker's hold buffers it had stopped with GRT-0116, and detailed routing then had no violation.
The bank's detailed routing took seven iterations (6,158, 907, 796, 13, 2, 2 and 0 violations) and 1 h 30 min with 4 threads, and the tracker's took eight (20,237, 4,577, 3,786, 232, 29, 10, 10 and 0) and 2 h 39 min with 8 threads.
On the tracker's tree without the double-spacing rule, detailed routing of the die of 149.58 x 89.1 um takes 27 to 41 minutes (``runs/conflict_tracker_route_3.rst``).
``flow/route_repair.tcl`` then times the routed block with extracted parasitics, before fill, and repairs its last setup and slew misses by threshold swaps alone.
An RVT cell and its LVT twin have the same footprint and pin shapes, so the routed wires stay valid and no detailed routing is needed.
Every RVT cell on a setup path within 5 ps of a miss takes its LVT twin, the launching flop included, and a pass that takes hold below 5 ps gives back the swaps on the failing hold paths.
A pin over its slew limit then gets an LVT driver.
Clock gates and the clock tree are left alone.
The script writes the database before it extracts, because extraction drops the router's patches (a database written after it gave 9,785 V1 enclosure markers and 1,564 M3 corner spacing markers at sign-off).
It therefore writes the swaps as a list, and ``flow/route_swap.tcl`` applies them to the saved database in a session of its own.
The resizer was not used for this: its threshold swaps inside an incremental global route left the nets of the swapped cells open, and swaps without it stopped it with signal 11 (``runs/tag_bank_route_1.rst``), while a repair that moves or adds cells sent detailed routing over the whole bank (``runs/tag_bank_eco_1.rst``).
At the top, ``flow/route_hold.tcl`` then repairs the routed database once more.
Routing cost the top about 35 ps of hold at the bank result registers after the repair at global routing, which had left +13.8 ps: the first routed top missed hold by 19.9 ps at 199 endpoints at the slow corner and by 19.5 ps at 228 at the fast corner, and setup by 0.3 ps at one endpoint (``runs/snoop_filter_route_5.rst``).
The script reads the extracted parasitics of ``flow/route_repair.tcl``, swaps thresholds on setup paths within 15 ps, inserts hold buffers to a margin of 12 ps, and swaps thresholds once more after them, since the buffers had cost the tracker's ``bisnp_data[27]`` its last 1.3 ps (``conflict_tracker_route_6``). With 5 ps, sign-off still read hold misses of 2.7 ps at the typical corner (``snoop_filter_route_6``).
Every cell already placed is locked while the new buffers are legalized, the nets whose pins changed lose their wires, and detailed routing joins them again.
In a trial on the first routed top (hold only, 4 threads) it inserted 90 hold buffers and split 180 nets, and detailed routing ended at 0 violations after six iterations and 13 minutes.
With the edge strips closed, the west channel has less room: in ``snoop_filter_route_16`` the routing of the 186 changed nets stayed at 471 violations, mostly M2 shorts in the channel, from its fourth iteration on.
``flow/route_reroute.tcl`` therefore follows at the top: every signal net with a pin within 3 um of the box round the listed violations loses its wires, and detailed routing joins them again from their guides, for up to three rounds. There one round released 9,679 nets and ended at 0 violations in 11 minutes.

At the tracker, ``flow/route_clock_eco.tcl`` mends the clock tree on the routed database, twice, before that hold repair.
Its leaf splits always run, and ``CLOCK_ECO_RULES`` names which of its other two rules run; the tracker runs none of them.
On ``conflict_tracker_route_9`` the routed block met setup and hold before the ECO, with the worst register 103.2 ps from the mean at the slow corner (flow STA), and the gate moves and branch copies of the two rounds left it 248.6 ps off the mean with setup at -22.1 ps and hold at -57.1 ps. With the leaf splits alone, sign-off read 99.0 ps of port skew and no register clock slew over 60 ps (``runs/conflict_tracker_route_9.rst``).
The script was written for these cases:
The tracker's gated trees span the whole match array, and after routing some leaves drove registers up to 62 um apart partly on M2 and M3, so that clock pins saw up to 106.1 ps of slew at the typical corner and the key registers of ``entries[4]`` arrived 64.4 ps after the mean (``conflict_tracker_route_4``, limits 60 and 58.8 ps).
Timed with the extracted parasitics of the step before (``ROUTE_SPEF``), the script makes two kinds of change:

* A clock gate whose registers arrive more than 40 ps after the mean at the slow corner takes its clock from the input net of the buffer that drove it. A gate stays where its enable's setup slack would drop below 10 ps, since the enable check comes earlier by the delay that the move skips. In the first build with the script, ``_47507_`` was moved and its enable then missed by 6.2 ps.
* On a clock net whose registers see more than 60 ps of slew at the slow corner, the registers are grouped (a register joins a group within 20 um of one of its members), the group nearest the buffer stays, and each other group gets a BUFx12f at its centre, fed from the net above the buffer. A net with a single group is halved along its longer side.
* A clock net that drives clock cells only, whose inputs see more than 100 ps of slew or that took a repeater in the same round, and whose pins span more than 40 um, gives the far half of its inputs to a copy of its buffer, fed from the buffer's input and placed beside it. In ``conflict_tracker_route_6`` such a net below a clock gate reached six buffers over 155 um of wire, its far inputs saw 298.6 ps, and the registers below came 110.7 ps after the mean. Placed halfway to the far half, the copies loaded an ``ICGx1`` with 15.4 fF (``conflict_tracker_route_7``); placed beside the buffer, the registers below the worst gate still came 131 ps after the mean by the flow's timer, because one buffer still drives the whole distance to them (``conflict_tracker_route_8``, ``runs/conflict_tracker_route_7.rst``).

Cells already placed are locked while the new ones are legalized, and only the changed nets are routed again (``flow/route_eco.tcl``, shared with the hold repair).
The database is written before the block is extracted again, for the second round and then for the hold repair.
In ``conflict_tracker_route_5`` the first round kept three gates, moved one and split six leaves, and the second moved three more gates.
The finish step adds fill, streams the GDS and writes a timing and area summary with the layout picture (``build/LEVEL/final``).

Views
-----

Each partition's LEF and Liberty are written from the routed database and its SPEF, one corner a session (``abstracts-LEVEL``).
The constraints are read without the clock port's driving cell, and the clock is propagated, so that every arc carries the block's own tree and ``min_clock_tree_path`` and ``max_clock_tree_path`` give the tree to the top's tree builder.
A view written with an ideal clock gave the bank's clock-to-output at the fast corner as 68.5 ps, without its tree, and a scratch top then read hold misses of 173 ps on every bank output.
A view from placement, before the tree, gave a clock tree path of 1,043 ps and misses of 1.9 ns at the top.

Build
-----

``flow/flow.mk`` gives ``synth-LEVEL``, ``floorplan-LEVEL``, ``place-LEVEL``, ``cts-LEVEL``, ``route-LEVEL``, ``repair-LEVEL``, ``final-LEVEL`` and ``abstracts-LEVEL``.
The bank runs with 4 threads, and the tracker and the top with 8.
Stages from the tree on read ``flow/LEVEL/backend.mk``, which includes ``config.mk``, so that their settings do not redo placement.
A stage runs again only when the SHA-256 of its inputs, its settings or the stamp of the stage before it changes.
The floorplan's inputs include the level's own scripts, except those that only the tree and routing read, which count from those stages on.
The stamps are ``build/LEVEL/STAGE.stamp``, beside ``synth.v``, ``floorplan.odb``, ``placed.odb``, ``cts.odb``, ``routed.odb``, ``final.odb`` and ``final.gds``.
``place-LEVEL`` and ``final-LEVEL`` also write the timing and area reports to ``build/LEVEL/place`` and ``build/LEVEL/final`` and the layout picture to ``runs/images``.

``ci-place-tag_bank`` runs the bank through global placement and then ``flow/ci_checks.tcl`` on that database.
It fails when:

* a query in the SDC (``get_ports``, ``get_pins``, ``get_cells``, ``get_nets``, ``get_clocks``, ``get_lib_cells``) matches nothing, or a flow log shows such a warning,
* ``check_setup`` finds an unconstrained endpoint, a missing input or output delay, an unclocked register or a loop,
* a macro is not fixed, lies outside the core, is off the manufacturing grid or overlaps another,
* a supply pin is not on a supply net of its kind, or ``check_power_grid`` fails.

``CI_SDC`` and ``CI_DAMAGE`` (a Tcl script run on the database first) feed it a bad input.
The cases in ``tests/cases/ci_*`` give one bad input for each kind of failure.

Top level
---------

The top (``snoop_filter``) is placed with the partitions as hardened macros.
Its own logic holds the port registers, bank queues, scheduler, result buffers, register block, credit counter, root clock gates and reset synchronizers.
It routes signals on M2 to M7 and carries the supplies on M8 and M9.

Partition views
~~~~~~~~~~~~~~~

``abstracts-LEVEL`` writes ``build/LEVEL/views/LEVEL.lef`` and ``LEVEL_slow.lib``, ``LEVEL_fast.lib`` and ``LEVEL_typical.lib`` from ``build/LEVEL/final.odb`` and its SPEF with ``flow/snoop_filter/views.tcl``.
Each Liberty file is written in an openroad session of its own with one corner loaded (SS, FF or TT cells, with the SRAM views), because a session with several corners gives every view the slow clock to output.
The partition's SDC is read without its driving cells, so that the clock port's cell is not counted into every arc, and the data inputs are timed at set transitions instead.
The clock port gets the transition that the top's last clock repeater gives it: 30 ps at the slow corner, 22 ps at the typical and 18 ps at the fast one (25 to 29, 19 to 22 and 15 to 18 ps at the five pins of ``snoop_filter_route_12``), so that the clock-to-output arcs hold for the clock that the partition really sees.
Every data input of the view carries the 100 ps transition budget as its ``max_transition``, which the top's repair then meets.
The session also writes the mean clock arrival at the partition's registers (``LEVEL_CORNER.latency``), from which the top sets the partition's clock pin.
The three corners run side by side, each in a session of its own.
The LEF abstract is written in the slow session, with every occupied layer blocked over the whole block.

``write_timing_model`` leaves the SDC's derates out of the view.
The top derates a view's clock-to-output arcs itself, but not its setup and hold arcs, so these came out short by 5% of the path inside the partition and of its clock latency: 43.6 ps for the tracker's ``result_victim_address[0]`` at the slow corner (``runs/snoop_filter_route_10.rst``).
After the model is written, the view session therefore times each input again with the derates, the input delay at zero and no uncertainty, and writes the period less the worst setup slack from it as its setup arc and the worst hold slack, negated, as its hold arc.
It does so at input transitions of 10, 50 and 100 ps and writes each arc as a table over the input's transition, so that the top reads the arc at the slew it delivers.
It stops if the model has a check arc for which the timer finds no path at each of the three.
The clock-to-output arcs stay single tables, which the top uses for setup and for hold alike, so hold from a partition output can read up to about 25 ps better at the top than in flat timing.

A view's clock-to-output, setup and hold values are indexed by output load alone, and hold for the slew at the clock pin at which they were written, which is none.
Flat timing across the hierarchy is therefore the check on the views.
In run ``snoop_filter_route_7`` the bank pins saw up to 344 ps, and the top's timing put a bank result 78 ps earlier than flat timing did; with the repeaters below it is 13 ps (``runs/snoop_filter_route_8.rst``).
Views written with the top's slews set on the clock port (70 ps at the bank, 100 ps at the tracker, slow corner) matched the bank's results to 6 ps, but the top built on them missed port skew and more clock slew, and flat timing stayed at -44.5 ps (``snoop_filter_route_9``), so they were not kept.
With the bank's second clock repeater next to its pin, flat timing reads the worst path from a bank into the tracker 6.6 ps worse than the views (``snoop_filter_route_12``).

Until ``snoop_filter_route_12`` the views carried no slew limit on their inputs, and a partition is signed off with a strong driver on each input.
Where the top drove a partition input over a long wire, the hold buffers behind the pin saw up to 612 ps of slew in flat timing, against the cells' limit of 320 ps, which neither level's sign-off saw; flat timing therefore also fails on pins over their slew limit.
A scratch top on views with a 100 ps limit on every input had no such pin, but its clock root came out slower and it missed setup (``runs/snoop_filter_slewtrial_1.rst``), which the clock pin arrivals below now take out of the tree builder's hands.

Synthesis
~~~~~~~~~

Synthesis reads the whole file list of ``design.json`` and keeps ``tag_bank`` and ``conflict_tracker`` as black boxes (``SYNTH_BLACKBOXES``), so only their ports are taken from the RTL.
The memories inside them are resolved by their platform Liberty files, which is all the library that synthesis needs beyond the cells.
The front end puts the tracker's local parameters on its instance, which the netlist readers of OpenROAD and OpenSTA reject, so ``flow/snoop_filter/blackboxes.tcl`` removes them.
The netlist therefore needs no partition views and can be written before the partitions are placed, as CI does.
The views enter at the floorplan, where the netlist is linked against their LEF, so ``floorplan-snoop_filter`` depends on both abstracts.

.. list-table:: First synthesis of the top
   :header-rows: 1

   * - Cells
     - Flops
     - Inferred clock gates
     - Flops behind an inferred gate
     - Cell area (um2, partitions aside)
   * - 14,105
     - 4,240
     - 52
     - 96.1%
     - 2,099

The cell count includes the 6 root clock gates and 841 buffers from ABC, which the floorplan step removes (``REMOVE_ABC_BUFFERS``).
Of the remaining flops, 131 are clocked straight from a root gate and 34 from a free clock.

Floorplan
~~~~~~~~~

The die size follows from the macros and the channels.
Across the die there are two bank columns (123.12 um each) and a centre column as wide as the tracker (146.934 um) plus two gaps of about 10 um, which gives a core of 413.1 um (7,650 sites).
Up the die there are two banks (89.1 um each) and the channel between them (11.88 um), which gives a core of 190.08 um (704 rows).
With the inset of 0.54 um on every side the die is 414.18 x 191.16 um, a ratio of 2.17.

The tracker is exactly as tall as a bank, so the top logic above it starts at the bottom of the channels, and both channels open straight into it.
The gaps beside the tracker carry the pins of ``u_bank1`` and ``u_bank3``, which face the tracker's sides, north for up to 28 um into the top logic, and they keep the east channel open down to the south edge.
A first square tracker (116.1 um) stood 27 um above the channels, so the south banks' pins and the port wires from the channels shared the gaps, and the top's global route overflowed there (run record ``snoop_filter_trial_1``).

The top's own cells do not set the size.
The region north of the tracker (146.934 x 100.9 um) holds them with room to spare.

.. list-table:: Macro placement (lower-left corner, um)
   :header-rows: 1

   * - Instance
     - Orientation
     - x
     - y
     - Pin corner
   * - ``u_bank0``
     - R0
     - 0.540
     - 101.520
     - south-east
   * - ``u_bank1``
     - MX
     - 0.540
     - 0.588
     - north-east
   * - ``u_bank2``
     - MY
     - 290.520
     - 101.520
     - south-west
   * - ``u_bank3``
     - R180
     - 290.520
     - 0.588
     - north-west
   * - ``u_tracker``
     - R0
     - 133.632
     - 0.576
     - north edge, centred

The bank pins lie on the east edge near the south-east corner in R0, so each copy is turned until that corner touches the centre column next to a channel.
``place_macro`` puts the block's origin on the 48 nm pin grid, so the edges are rounded towards the inside of the core.
The channels are therefore 11.832 um high, between y = 89.688 and 101.52 um.
The gaps beside the tracker are 9.708 um (west) and 9.732 um (east). At 8.1 um the east gap overflowed in global routing (345 overflow, mostly M4 and M3, where the pins of ``u_bank3`` turn north).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer and pitch
     - Span (um)
   * - West
     - ``m2s_req_*``, ``m2s_birsp_*``, ``s2m_bisnp_*``, ``core_clk``, ``core_rst_n`` (192)
     - M4 at 0.096 and M6 at 0.128, merged by height
     - y = 84.40 to 94.86
   * - East
     - ``mc_req_*`` (98)
     - M4 at 0.096
     - y = 84.97 to 94.28
   * - North
     - ``csr_*``, ``reg_clk``, ``reg_rst_n``, ``scan_*``, ``test_mode`` (96)
     - M5 at 0.096
     - x = 180.11 to 189.23

``flow/snoop_filter/pins.tcl`` holds the order as lists, grouped by interface.
On the west edge the groups run from north to south in this order:

#. ``m2s_req_valid``, ``m2s_req_ready``, ``m2s_req_data[0]`` to ``[95]``
#. ``core_clk``, ``core_rst_n``
#. ``m2s_birsp_valid``, ``m2s_birsp_ready``, ``m2s_birsp_data[0]`` to ``[23]``
#. ``s2m_bisnp_credit``, ``s2m_bisnp_valid``, ``s2m_bisnp_data[0]`` to ``[63]``

The request bus is the widest group, and it is placed on the north side because its queues are in the top logic north of the channel's mouth.
The clock and reset come next, in the middle of the channel, which is also the die's horizontal centre line (``core_clk`` at y = 89.49 um), so the clock runs straight east to the root gates.
BIRsp and BISnp are on the south side, towards the tracker that takes the BIRsp and sends the BISnp.
The east edge holds ``mc_req_valid``, ``mc_req_ready`` and then the data bits from north to south.
The north edge runs from west to east through ``scan_in[3:0]`` (the west banks), the register port clock and reset, the register inputs and outputs, ``test_mode``, ``scan_en`` and ``scan_out``, and ``scan_in[7:4]`` (the east banks).

Power grid
~~~~~~~~~~

``flow/snoop_filter/pdn.tcl`` builds a core grid for the top's cells and a macro grid for the partitions.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps over the top's rows
     - 0.12
     - 5.4
   * - M8
     - horizontal mesh
     - 1.6
     - 21.6
   * - M9
     - vertical mesh and the die's supply pins
     - 1.6
     - 21.6

The M5 straps reach M8 through stacked vias, and each partition's M6 supply pins reach the M9 straps that cross them.
The via arrays that pass V6 are given a cut pitch of 0.078 um and those between M8 and M9 a cut pitch of 0.114 um, because the default arrays break the deck's cut spacing there.
The stack from a partition's M6 pins to M9 also passes V8, so it takes the 0.114 um pitch too: at 0.078 um its V8 cuts stood 38 nm apart against the deck's 57 nm (V8.S.1-2, 21,025 markers in run ``snoop_filter_route_4``).
A stacked via leaves a pad on each layer that it passes, as large as the crossing of the two straps.
The deck allows M6 and M7 at most 0.64 um across their direction (M6.W.2 and M7.W.2, 163 and 131 markers in that run), and the 1.6 um straps of M8 and M9 made those pads 1.6 um.
The M5-to-M8 stacks therefore take at most six cut rows (a 0.44 um pad on M6), and the M6-to-M9 stacks at most three cut columns (a 0.52 um pad on M7).
The core grid stays 0.5 um clear of the partitions.
With 1 um, the VSS straps above the tracker began at the second row above it, so the VSS rail of the first row, where the six root clock gates stand, was fed only from the channels 75 um away.
That rail dropped 7.99% in run ``snoop_filter_route_4`` against VDD's 1.48%. With 0.5 um the straps reach it, and the top's static drop is 1.21% on VSS and 1.41% on VDD (``snoop_filter_route_5``), with no DRC marker left in the grid.
``check_power_grid`` finds all shapes of VDD and VSS connected, and no supply pin is open.
M8 and M9 have no resistance in the platform's RC file, which stops the flow's own IR analysis (PSM-0021), so they need a ``set_layer_rc`` before the final report.

Port registers and clock root
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/snoop_filter/regions.tcl`` runs before global placement and finds the cells by connectivity.
The port registers are the registers that a port's input reaches first, or that drive a port's output, less the root gates' enable registers and the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Fence
     - Cells
     - Area (um, from the core edge)
   * - West ports
     - input and skid registers, both BIRsp registers, BISnp output register, ready flops, credit port register
     - 90 wide, channel rows
   * - East ports
     - the two ``mc_req`` output slots and the head pointer
     - 40 wide, channel rows
   * - Clock root
     - 6 enable registers
     - 16 x 1.08, above the root gates

The fences are as long as the port registers need at about the placement density. With 40 um in the west channel they packed to a density of 0.67 and global routing overflowed there (``snoop_filter_trial_1``).
The west fence is cut into three slices of 30 um along the channel, each holding the registers of a third of the west ports in pin order, so that they do not all pull to one end. Nine slices of 10 um made global placement diverge (GPL-0307) on the netlist since commit ``2f9834d``.
The six root gates are found as the gate wrappers on the port net of ``core_clk``.
They stand fixed in one row at the die centre, in the first row above the tracker (y = 93.96 um), as the Snoop filter specification (Clocks and resets) places them.

The fences steer global placement only.
The legalizer keeps every cell that is not in a group out of a fence, and the port and repair buffers join no group, so the fences are removed before detailed placement.
The fenced cells then stay where global placement put them, with the input and skid registers 19 to 41 um from the west edge and the output register 4 to 21 um from the east edge.

Constraints
~~~~~~~~~~~

``test_mode`` is held at 0 in the functional mode and at 1 in the shift mode.
Left free, it carried each reset pin through the synchronizer bypass to the outputs that the reset gates, where ``set_max_delay`` of 1 ns less the output budget left a negative requirement (``csr_ack`` required at -3000 ps).
In the shift mode, where ``test_mode`` is 1, the same bypass carries the reset pins to those outputs (``reg_rst_n`` to ``csr_ack`` at -3.2348 ns in run ``snoop_filter_route_3``), so that mode also holds both resets at 1, released, as the tester keeps them while it shifts.
``scan_en`` stays free in the functional mode, as in the partitions, so that the flow sees the shift paths.
The tester changes it only while the functional clocks are stopped, so in that mode it is a static input like the resets: it has no input delay, its paths are held to 1 ns from the pin with ``set_max_delay -ignore_clock_latency``, the specification's limit, and it has no hold check.
The bound covers every scan flop and clock gate, the register port's 66 ``reg_clk`` flops included, and each partition's ``scan_en`` pin against the setup arc of its view.
Until ``snoop_filter_route_12`` it had eight ``core_clk`` periods from the 470 ps port budget instead (a multicycle path), and the paths to the ``reg_clk`` flops a bound of 9.4 ns, over the specification's limit.
Counted from the pin rather than from the mean clock arrival, the top's buffer tree reaches the banks' ``scan_en`` pins in about 400 ps and the top's scan flops in under 800 ps at the slow corner (placement estimates on the placed database of ``snoop_filter_route_12``).
In the shift mode it is held at 1.
``scan_en`` gets its port buffer before the repair of the placement step (``flow/snoop_filter/scan_enable_buffer.tcl``): the flow's ``buffer_ports`` runs while the placer holds the net under case analysis, and skips it.

Placement
~~~~~~~~~

Placement runs as for the partitions, with both corners loaded and the setup repair after detailed placement, and is judged at the slow corner with ideal clocks against a WNS of -59 ps.

.. list-table:: Placement of the top
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, slow
     - +2.6 ps
   * - TNS, slow
     - 0
   * - Hold WNS, fast, ideal clocks
     - +2.4 ps
   * - Cells (taps included)
     - 17,533
   * - Cell area
     - 2,558 um2
   * - Global placement overflow
     - 0.099
   * - Routability inflation in global placement
     - 61.7%

Setup repair after detailed placement started from -106.6 ps on 610 endpoints.
The worst paths run from ``scan_en`` (470 ps budget) to the scan enables of the port and queue registers, through a buffer tree for about 4,300 flops.
The worst register path (+34.7 ps) starts at the input register in the west channel, passes the bank hash and the full test of the chosen queue in the top logic, and ends at the skid flop back in the channel.
The placer inflated the cells by 62% for routability, so congestion at the channel mouths and beside the tracker is to be checked at global routing.

Clock tree
~~~~~~~~~~

The root gates drive the banks' clock pins over 100 to 112 um of wire.
``flow/snoop_filter/partition_clocks.tcl`` puts two BUFx12f on each such wire before the tree is built, and the tree builder then leaves those nets as they are (CTS-0105).
Without them the slew at the bank pins was 301 to 344 ps at the slow corner (``snoop_filter_route_7``), and 61 to 69 ps with them at thirds of the wire (``snoop_filter_route_8``).
At 65.4 ps the bank's first clock buffer still took 51.4 ps where the bank's view, written at no clock slew, gives 28.1 ps, which was most of the gap between the views and flat timing (``runs/snoop_filter_flatgap_1.rst``).
The first repeater therefore stands halfway and the second 6 um before the pin.
The tracker's root gate is 10 um from its pin.
The rest of the tree is built as in the partitions.

After the tree, ``flow/snoop_filter/post_cts.tcl`` sets each partition's clock pin by design rather than leaving it to the shape that the tree builder gives the root.
The target is the mean clock arrival at the top's own ``core_clk`` registers, less the partition's internal latency from its slow view (``LEVEL_slow.latency``), plus its skew budget (banks -35 ps, tracker +35 ps, Snoop filter specification, Clock skew budgets).
A pin that arrives more than 10 ps late has its root gate driven from one level higher in the tree, as often as needed, and one that arrives more than 10 ps early gets BUFx12f delay buffers next to its gate, one at a time, with the arrival found again after each (slow corner, placement parasitics, clock wires on M5).
Until ``snoop_filter_route_12`` the tracker got a fixed four delay buffers instead, and the banks whatever the tree gave them. A scratch top whose tree builder shaped the root differently put the banks' clock 71.5 ps later and missed setup by 30.1 ps (``runs/snoop_filter_slewtrial_1.rst``).

The mean insertion delay at the top's registers is about 836 ps at the slow corner (placement estimates).
It is set by the banks: about 262 ps from the clock pin to the root gates through the west channel and the tree's top levels, about 165 ps of repeated wire from a bank's gate to its pin, and the bank's own 370 ps.
The tree builder matches the top's own registers to that with delay buffers ahead of the top's root gate, so a shorter top would need a shorter bank branch first.
After the tree, ``flow/clock_leaves.tcl`` mends leaves whose buffer the tree builder left far from its registers (up to 67 um in ``snoop_filter_route_8``, with 81.0 ps of slew at the west ports' registers).
It groups a leaf's registers (a register joins a group within 20 um of a member); when a register lies more than 25 um from the buffer, the buffer moves towards the centre of its largest group until all of that group lies within 25 um, its dummy loads with it, and each other group gets a copy of the buffer at its centre on the buffer's input net.
Detailed placement after the timing repair legalizes them.

Build
~~~~~

The top's stages, ``synth-snoop_filter`` to ``final-snoop_filter``, use the same stage stamps as the partitions, with 8 threads.
Its synthesis reads the partitions' RTL for their ports only, so it needs no view.
The views of a partition (``abstracts-LEVEL``) depend on its ``final.stamp``, its SDC and the view script, and the top's floorplan depends on both partitions' ``abstracts.stamp``, so a change in a partition's layout places and routes the top again.
The top's GDS merges its own layout with the partitions' ``final.gds`` (``ADDITIONAL_GDS`` in ``flow/snoop_filter/backend.mk``).
