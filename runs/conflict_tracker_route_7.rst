Tracker clock ECO: long nets below the clock gates split onto copies of their buffers
====================================================================================

``conflict_tracker_route_6`` missed the port register skew by 51.9 ps (110.7 ps against 58.8 ps at the slow corner) and one output by 1.3 ps (``bisnp_data[27]``).
Both runs below redo only the tracker's repair stage, from the routed database of ``conflict_tracker_route_6`` (``5_2_route_drt.odb``), with 8 threads.

Cause of the late registers
---------------------------

Timed with the flow's STA on the final database and SPEF of ``conflict_tracker_route_6`` (slow corner), the late registers of entry 40 hang below clock gate ``_47597_``:

::

         6   46.43   19.63   46.38  331.28 ^ clkbuf_0__26229_/Y (BUFx24_ASAP7_75t_R)
                    298.58   99.46  430.74 ^ clkbuf_2_2_0__26229_/A (BUFx24_ASAP7_75t_R)
         8   23.37   40.43  104.31  535.05 ^ clkbuf_2_2_0__26229_/Y (BUFx24_ASAP7_75t_R)
                     50.24   10.85  545.90 ^ entries[40].u_entry.key[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The net ``clknet_0__26229_`` below the gate's buffer reached four second-level buffers and two repeaters that the slow-leaf rule of the clock ECO had fed one level higher, over 155 um of wire (M3 23.8, M4 51.4, M5 58.3, M6 18.5 um).
Its far inputs saw edges of 298.6 ps, and the registers below them came up to 130 ps after the mean of all registers (416.1 ps).
Six more nets of that kind had inputs slower than 100 ps (``clknet_0__26277_`` 194.6 ps, ``clknet_0__26284_`` 143.2 ps, ...).

Fix: slow branches (``flow/route_clock_eco.tcl``)
-------------------------------------------------

A clock net that drives clock cells only, whose inputs see edges slower than 100 ps or that took a repeater in the same round, and whose pins span more than 40 um, gives the far half of its inputs to a copy of its buffer, fed from the buffer's input.
The threshold swaps also run once more after the hold buffers (``flow/route_hold.tcl``), for the output that the hold buffers had cost 1.3 ps.

``conflict_tracker_route_7``: copies halfway to the far half
-------------------------------------------------------------

::

    [INFO FLW-0991] 13 clock gates moved up a level, 19 clock repeaters added, 13 clock buffers copied.
    [INFO FLW-0994] Routed, before the clock ECO: setup -20.0 ps, hold -144.4 ps.
    [INFO FLW-0991] 4 clock gates moved up a level, 0 clock repeaters added, 4 clock buffers copied.
    [INFO FLW-0976] Routed, before hold repair: setup -18.7 ps, hold -60.9 ps.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

- The incremental global routing after the hold buffers ended with congestion, and the stage stopped. ``flow/route_eco.tcl`` now ends it with ``-allow_congestion``, as the main routing does; detailed routing then had no violation.
  The rest of the stage (hold buffers, fill) was run by hand from the second round's database, since the rounds before it ran the same whether the incremental routing may end congested or not, and the stage's stamp was then set.
- Flow final report: setup +0.9 ps, hold +8.3 ps.
- The flow's STA on the final database: the latest register 572.2 ps against a mean of 419.3 ps (153 ps after), at ``entries[54]`` below gate ``_47513_``.
  The gate is an ``ICGx1``. With its buffer and two copies on its output, 15.4 fF, its edge took 237.1 ps and the gate 124.5 ps.
  Worse than before, so not signed off.

``conflict_tracker_route_8``: copies beside the buffer
------------------------------------------------------

The copy now stands beside the buffer, so that the gate's net gains one input and no wire.

::

    [INFO FLW-0991] 13 clock gates moved up a level, 19 clock repeaters added, 13 clock buffers copied.
    [INFO FLW-0994] Routed, before the clock ECO: setup 2.6 ps, hold -71.6 ps.
    [INFO FLW-0991] 4 clock gates moved up a level, 2 clock repeaters added, 5 clock buffers copied.
    [INFO FLW-0976] Routed, before hold repair: setup -0.5 ps, hold -66.7 ps.
    [INFO DRT-0199]   Number of violations = 0.

- Flow final report: setup -0.9 ps (one endpoint, the enable of clock gate ``_47543_``, which the first round had moved up a level), hold +8.1 ps, utilization 50.2%.
- The flow's STA on the final database: the latest register 549.0 ps against a mean of 417.7 ps (131 ps after), at ``entries[31]`` below gate ``_47652_``.
  The second round had refused to move that gate: ``Clock gate _47652_: registers up to 98.9 ps after the mean, kept, since its enable slack is 37.7 ps against 44.0 ps earlier.``
  Its path now runs through the second copy, which drives 25.0 fF of wire to buffers far from the gate (72.3 ps, then 97.2 ps in the next buffer).
  A copy beside the buffer shortens the net but not the distance from the gate to the far registers.

Whole sign-off run ``conflict_tracker_route_8`` (``signoff run signoff/conflict_tracker.toml -j 4 --record``, 41 min, beside the top's build):

::

    FAIL  slack        47 of 49 items passed
            fail pending/setup/func/SS: nothing fails under the pending row conflict_tracker:slack:setup/func/SS: remove the row
            fail output_setup/func/SS: -0.005746 ns (at least 0), bisnp_data[24]$_DFF_P_/QN to bisnp_data[24]; 8 of 180 endpoints miss, by 0.02742 ns in all
    OPEN  clocks       7 of 10 items passed
            fail port_skew/func/SS/core_clk: 0.10893 ns (at most 0.0588), entries[31].u_entry.key[2]$_DFF_P_/CLK at 0.5053, mean 0.3963; 190 of 5859 port registers over
            fail port_skew/func/TT/core_clk: 0.085134 ns (at most 0.0588), ...; 41 of 5859 port registers over
            fail port_skew/func/FF/core_clk: 0.070141 ns (at most 0.0588), ...; 15 of 5859 port registers over
    SIGNOFF FAIL conflict_tracker (not signed off): 25 passed; failed: slack; open: clocks; ...

- Internal setup passes; the pending row written for the flow's -0.9 ps at ``_47543_/ENA`` named nothing that failed, and is removed.
- The outputs are worse than in ``conflict_tracker_route_6``: 8 miss, the worst by 5.7 ps at ``bisnp_data[24]``. The swaps after the hold buffers, at the flow's 15 ps margin, read them as met.
- Port skew 108.9 ps against 110.7 ps, with 190 registers over the limit against 66.
- DRC, LVS, equivalence (with 18 buffer copies), gate-level simulation (24 of 24), IR drop, coverage and mutants pass.

A fourth attempt ran in a scratch folder on a copy of the routed database, with 3 threads: the far half got a copy of the clock gate itself, fed by the tree's leaf and sharing the gate's enables, with its buffer, both halfway to the far half, so that a strong buffer drives each half of the distance.

::

    [INFO FLW-0991] 13 clock gates moved up a level, 19 clock repeaters added, 13 clock buffers copied, 13 of them with their clock gate.
    [INFO FLW-0994] Routed, before the clock ECO: setup -140.2 ps, hold -123.1 ps.
    [INFO FLW-0991] 1 clock gates moved up a level, 5 clock repeaters added, 9 clock buffers copied, 9 of them with their clock gate.
    [INFO FLW-0976] Routed, before hold repair: setup -176.9 ps, hold -181.0 ps.
        final |       0 |      41 |        0 |      0 |     0 |    +0.0% | -177.024 |   -11985.2 |    -3302.8 |     94 | _47787_/SE

The copied gates' enables and scan enables now reach them over the distance the copies were meant to save, and 94 endpoints missed setup, the worst by 177.0 ps at a copy's ``SE``, after the swaps; hold ended at -72.8 ps after its buffers.
The run was stopped there and the script is not in the flow.
