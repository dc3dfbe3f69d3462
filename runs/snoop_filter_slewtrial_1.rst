Scratch top on views with a slew limit on partition inputs
==========================================================

Flat timing of ``snoop_filter_route_12`` finds 174 pins inside the partitions over their 320 ps slew limit at the slow corner, hold buffers behind inputs that a top driver feeds over a long wire (``runs/snoop_filter_flatgap_1.rst``).
The partitions' views carry no slew limit on their inputs, so the top's repair never sees these nets.
Run ``snoop_filter_slewtrial_1`` tried the plain remedy in a scratch build: a copy of ``flow/snoop_filter/views.tcl`` that writes ``max_transition : 100`` into every input pin of each view but the clock (130 pins at the bank, with the same arcs as the committed views otherwise), and the top built from the floorplan on those views by ``make final-snoop_filter`` with ``FLOW_BUILD`` and ``PARTITION_VIEWS`` pointing at scratch folders, 8 threads, on the flow scripts of commit ``2b31153``.
Nothing of it is in the flow.

The repair at placement found 520 slew violations where ``snoop_filter_route_12`` found 494, and inserted 1,878 buffers on 432 nets against 1,183 on 319.
The finished top has 26,950 cells (26,676 in ``snoop_filter_route_12``).

Flat timing (``make check-flat-timing-func-slow`` on the flow's netlist and SPEF of the scratch top, with the partitions' sign-off folders) then finds no pin over its slew limit, against 174:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - ``snoop_filter_route_12``
     - Scratch top
   * - Pins over their slew limit, flat
     - 174
     - 0
   * - Setup, flat
     - +7.5 ps
     - -22.2 ps
   * - Hold, flat
     - +30.2 ps
     - +17.0 ps
   * - Setup, flow's final report on the views
     - +14.1 ps
     - -30.1 ps
   * - Hold, flow's final report (fast corner)
     - +9.3 ps
     - +10.1 ps

Setup now misses from ``u_bank1/result_valid`` into the tracker, because the bank's clock arrives later against the tracker's: in the flow's final report the bank's clock pin is at 507.1 ps and the tracker's at 439.6 ps, where ``snoop_filter_route_12`` has 435.6 ps and 413.1 ps.
The two flat reports put most of the later bank clock ahead of the bank, around the clock root: the leaf buffer that drives the root gates (``clkbuf_leaf_1_core_clk``) takes 71.8 ps against 43.7 ps, the bank's root gate 73.9 ps against 60.9 ps, and the first repeater 70.3 ps against 55.6 ps.
The tree came out with another shape there: in the scratch top the leaf buffer stands at x = 206.0 um beside the four bank root gates and is driven from ``clkbuf_1_0_0_core_clk`` at x = 147.3 um, about 59 um away, while in ``snoop_filter_route_12`` it stands at x = 187.5 um, is driven from 25 um away and feeds three root gates and a delay buffer (``delaybuf_28_core_clk``) of the tree builder.
The banks' clock thus follows the tree builder's choices, while the tracker's delay (four buffers after the tree) is fixed, so the balance between banks and tracker needs to be set from the arrivals after the tree rather than by a fixed count.
The slew limit is therefore the fix for the slew misses, but it needs the top's clock balance between banks and tracker looked at again before it can go into the flow.
Not checked: sign-off of the scratch top, the fast corner and the shift mode in flat timing.
