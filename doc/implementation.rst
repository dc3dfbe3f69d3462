Snoop filter implementation
===========================

The two hardened partitions, ``tag_bank`` and ``conflict_tracker``, are built from the RTL to placement with OpenROAD-flow-scripts on ASAP7 at 850 MHz (1176 ps).
Each level has its own constraint file in ``constraints/``, an ORFS configuration in ``flow/LEVEL/config.mk`` and a few Tcl hooks in ``flow/``.
The top level (``snoop_filter``) has its constraints written and will follow once both partitions have abstracts.
Figures below that involve the SRAMs rest on their typical-only timing views and are estimates.

Synthesis
---------

Synthesis is our own Yosys script (``flow/synth.tcl``), which ORFS runs after it has read the RTL with ``read_slang``.
The design is flattened and mapped with the ABC speed script, without the platform's adder map and without the generic ABC pass.
Before flops are mapped, ``clockgate`` puts an ``ICGx1_ASAP7_75t_R`` in front of every group of two or more flops that share an enable.
Flop names are kept (``splitnets``, then ``rename -wire`` on the flop cells), so that equivalence and scan reports name RTL registers.
``DFFHQx4`` is excluded, because it has no scan twin.
Cells come from the RVT and LVT libraries, with RVT first, so flops, tie cells and clock buffers are RVT.

.. list-table:: First synthesis of the RTL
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
     - 25,572
     - 5,084
     - 422
     - 86.1%
     - 3,678
     - 15%

Yosys gates only flops whose enable also governs their reset.
A flop with a synchronous reset that overrides its enable stays on the free clock.
In the tracker these are mainly the 288 generation bits, the 127 free-slot bits and the per-entry flags.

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
     - 122.04 x 83.16
     - 9,928
     - 2,809
     - 2,122
     - 49.7%
     - 52%
   * - ``conflict_tracker``
     - 108.05 x 92.34
     - 9,762
     - 562
     - 4,214
     - 48.9%
     - 50%

The bank is left 2 points under its target, since the tree, hold buffers and timing repair still come.
The tracker needs about 9,800 um2 of core rather than the 7,100 um2 first estimated, because it has 25,600 cells rather than 23,000.
At 108 um wide it still fits between the banks, and it leaves about 86 um of height above it for the top logic in a 178 um die.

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
   * - ``scan_en`` (and ``test_mode`` at the top)
     - free, with an input delay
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

Placement
---------

Placement is timing-driven at a target density of 0.60, with both corners loaded (slow: SS libraries, fast: FF libraries, each with the macro views).
ORFS buffers the ports and repairs slew and capacitance after global placement.
Setup is then repaired once after detailed placement (``flow/place_repair.tcl``), because the stock flow repairs setup only after the clock tree.
New cells are connected to the supplies after each step that adds them.
Placement is judged at the slow corner with ideal clocks, against a WNS of -59 ps.

Build
-----

``flow/flow.mk`` gives ``synth-LEVEL``, ``floorplan-LEVEL`` and ``place-LEVEL`` for both partitions, each with 4 threads.
A stage runs again only when the SHA-256 of its inputs, its settings or the stamp of the stage before it changes.
The stamps are ``build/LEVEL/STAGE.stamp``, beside ``synth.v``, ``floorplan.odb`` and ``placed.odb``.
``place-LEVEL`` also writes the timing and area reports to ``build/LEVEL/place`` and the layout picture to ``runs/images``.

``ci-place-tag_bank`` runs the bank through global placement and then ``flow/ci_checks.tcl`` on that database.
It fails when:

* a query in the SDC (``get_ports``, ``get_pins``, ``get_cells``, ``get_nets``, ``get_clocks``, ``get_lib_cells``) matches nothing, or a flow log shows such a warning,
* ``check_setup`` finds an unconstrained endpoint, a missing input or output delay, an unclocked register or a loop,
* a macro is not fixed, lies outside the core, is off the manufacturing grid or overlaps another,
* a supply pin is not on a supply net of its kind, or ``check_power_grid`` fails.

``CI_SDC`` and ``CI_DAMAGE`` (a Tcl script run on the database first) feed it a bad input.
The cases in ``tests/cases/ci_*`` give one bad input for each kind of failure.
