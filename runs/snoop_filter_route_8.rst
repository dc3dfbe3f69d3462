Top: why flat timing missed setup by 98 ps, and clock repeaters to the banks
============================================================================

Flat timing on ``snoop_filter_route_7`` failed setup at the slow corner by 98.3 ps, from ``u_bank1/result_valid`` through the top into ``u_tracker/de_match[1]``.
The top's sign-off timing, which reads the partitions' Liberty views, put the same path at +6.2 ps.
We timed the path both ways on the run's sign-off SPEF (slow corner, functional mode) and compared it stage by stage.

Where the two timings part
--------------------------

.. list-table::
   :header-rows: 1

   * - Point on the path
     - With the views
     - Flat
   * - Root gate ``g_bank_gate[1]`` output
     - 424.3 ps
     - 422.6 ps
   * - Bank result leaves the bank (``place3485`` output)
     - 1117.5 ps
     - 1198.0 ps
   * - Tracker pin ``result_victim_address[29]``
     - 1294.9 ps
     - 1375.3 ps
   * - Slack
     - +6.2 ps
     - -98.3 ps

80.4 ps of the 104.5 ps lie in the bank, between its clock pin and its result output.
The root gates sit together at the die centre, and each drives its bank's clock pin over 100 to 112 um of wire alone.
At the bank's pin the slew was 332.8 ps.
In flat timing the bank's first clock buffer took 157.4 ps with that input slew, against about 33 ps for each of the next ones.
The bank's view indexes its clock-to-output delays by output load alone, as written with no slew at its clock pin, so the top's timing could not follow the slew there.
The remaining 24.1 ps lie in the tracker, whose clock pin saw 97.9 ps of slew from its own root gate over 10 um.

Fix
---

``flow/snoop_filter/partition_clocks.tcl`` runs before the tree is built.
It finds each root gate that drives a partition's clock pin more than 40 um away, and splits that wire into thirds with two BUFx12f repeaters.
The tree builder leaves a net that already has a clock buffer as it is (CTS-0105), so the repeaters stay where they were put.
The tracker's gate, 10 um from its pin, gets none.

Trial on the placed database of ``snoop_filter_route_7`` (scratch, 3 threads, placement parasitics with the clock wire on M5):

.. list-table::
   :header-rows: 1

   * - Bank clock pin, slow corner
     - No repeater
     - One BUFx12f at the middle
     - Two BUFx12f at the thirds
   * - Slew
     - 315 to 344 ps
     - 91 to 98 ps
     - 62 to 76 ps
   * - Arrival
     - 415 to 427 ps
     - 390 to 403 ps
     - 399 to 409 ps

After the tree and its repair, the estimated worst slack was setup +15.3 ps and hold +14.0 ps with the repeaters, against +5.9 ps and +15.0 ps without.

Run ``snoop_filter_route_8``
----------------------------

``make final-snoop_filter`` placed and routed the top again from its floorplan with the repeaters (8 threads, about 75 minutes beside other runs).
Sign-off ran with every check but ``mutants`` and ``coverage``, whose RTL and testbench are unchanged since ``snoop_filter_route_7``, and ``drc`` and ``lvs`` ran in a second folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``snoop_filter_route_7``
     - ``snoop_filter_route_8``
   * - Setup, every mode and corner
     - +6.2 ps
     - +6.4 ps (``u_bank0/result_valid`` to ``u_tracker/result_arm``)
   * - Hold, every mode and corner
     - +2.9 ps
     - +8.3 ps (fast corner)
   * - Port register skew, ``core_clk``, slow corner
     - met
     - 38.5 ps (at most 58.8)
   * - Clock slew at the typical corner
     - 6 pins, 89.6 ps
     - 15 pins, 81.0 ps
   * - IR drop, VSS and VDD
     - 1.00%, 0.52%
     - 1.21%, 1.41%
   * - Flat timing, setup, slow corner
     - -98.3 ps
     - -39.7 ps
   * - Flat timing, hold, slow and fast
     - +5.9 ps, +2.0 ps
     - +19.8 ps, +2.0 ps
   * - Flat timing, shift mode, setup and hold
     - passed
     - setup +170.7 ps (slow), hold +2.0 ps (fast)
   * - Cells, cell area
     - 26,622, 3,781 um2
     - 26,566, 3,871 um2

Equivalence, gate-level simulation (24 of 24), bench, power, crossings, routing, electrical, the constrained paths, LVS and DRC (168 windows, 1 h 53 min with 4 threads beside other runs) pass.
``sdc`` stays open on the ``set_max_delay`` of ``scan_en``, as before.
The clock slew misses lie on the same three leaves of the ``core_clk_regs`` tree as before (``clknet_3_0_0``, ``clknet_3_3_0`` and ``clknet_3_5_0``, BUFx24 with 7 to 14 flops), whose far ends hold the west ports' ready and valid registers (``skid_valid`` 81.0 ps).

What flat timing still misses
-----------------------------

The worst flat path is the same, from ``u_bank0/result_valid`` into ``u_tracker/de_match[1]``.
The bank's first clock buffer now takes 70.7 ps, and the bank's result leaves 13.4 ps later than its view says.
Most of the rest lies in the tracker's view.
Timed alone in the view script's session (slow corner, the same SPEF), the path from ``result_victim_address[0]`` to ``de_match[1]`` needs 549.4 ps of data, 361.1 ps of clock and 35.2 ps of setup, so the setup arc should be about 223 ps, while the view gives 179.7 ps for a falling input.
The cause of these 44 ps is not yet found.

Trial ``snoop_filter_route_9``, not kept
----------------------------------------

The view script set the top's worst slews on each partition's clock port (slow, typical, fast: bank 70, 65, 60 ps; tracker 100, 65, 50 ps), and the top was built again on those views.
The bank's result then matched flat timing to 6 ps (pessimistic), but the tracker's setup arcs fell by about 30 ps with its slower clock, and the top came out worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``snoop_filter_route_8``
     - ``snoop_filter_route_9``
   * - Sign-off setup and hold
     - +6.4 ps, +8.3 ps
     - +9.4 ps, +13.0 ps (flow report)
   * - Port register skew, slow corner
     - 38.5 ps
     - 61.0 ps at 51 registers (fails)
   * - Clock slew, typical corner
     - 15 pins, 81.0 ps
     - 32 pins, 97.2 ps
   * - Flat timing, setup, slow corner
     - -39.7 ps
     - -44.5 ps

The view script was put back, and ``snoop_filter_route_9`` stopped before its DRC.

Not run
-------

Mutants and coverage on ``snoop_filter_route_8`` (unchanged RTL and testbench; both passed in ``snoop_filter_route_7``), and the own checks other than flat timing on this database.
