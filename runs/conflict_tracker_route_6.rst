Tracker at 50% with the input transition budget
===============================================

The routed tracker of ``conflict_tracker_route_5`` stood at 49.1% against its target of 50%.
Its core narrowed from 148.5 to 145.854 um at the bank's height (12,838 um2), and the die to 146.934 x 89.1 um (commit ``73ecab1``), with the 100 ps input transition budget and the new views of the bank.

``make abstracts-conflict_tracker`` rebuilt it from synthesis with 8 threads, on a machine shared with the bank's build and sign-off, CI runs and scratch sessions.
Global routing had no overflow (37.4% of the resources used) and a slack of +0.1 ps, and detailed routing took 30 min.
The repair stage then ran as in ``conflict_tracker_route_5``:

::

    [INFO FLW-0971] Routed, before swaps: setup -28.5 ps, hold -13.5 ps, 0 slew pins over.
    [INFO FLW-0971] Routed, after 77 swaps: setup 2.4 ps, hold -13.5 ps, 0 slew pins over.
    [INFO FLW-0991] 13 clock gates moved up a level, 19 clock repeaters added.
    [INFO FLW-0991] 4 clock gates moved up a level, 1 clock repeaters added.
    [INFO FLW-0976] Routed, before hold repair: setup -1.0 ps, hold -79.7 ps.

The first clock ECO round stopped twice in detailed routing with DRT-1231 at ``entries[41].u_entry.key[21]$_DFF_P_/SI``, a pin of a net that the ECO had not touched.
Rerouting the nets of every cell within 1 um of a new cell (1,202 nets) did not help: the run stopped at ``replay_request[91]$_SDFF_PN0_/SE`` instead.
``flow/route_eco.tcl`` now reads the pin from the router's log, removes the wires of its net and routes again, as often as needed; here once, after which the round routed clean.
Each attempt repeated the whole repair stage (about 30 min each).

Whole sign-off run ``conflict_tracker_route_6`` (``signoff run signoff/conflict_tracker.toml -j 4 --record``) on the tree of commit ``d19a269``:

::

    FAIL  slack        47 of 48 items passed
            fail output_setup/func/SS: -0.001305 ns (at least 0), bisnp_data[27]$_DFF_P_/QN to bisnp_data[27]; 2 of 180 endpoints miss, by 0.001825 ns in all
    FAIL  clocks       7 of 10 items passed
            fail port_skew/func/SS/core_clk: 0.11069 ns (at most 0.0588), entries[40].u_entry.key[10]$_DFF_P_/CLK at 0.5057, mean 0.395; 66 of 5859 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - ``conflict_tracker_route_5``
     - ``conflict_tracker_route_6``
   * - Die (um)
     - 149.58 x 89.1
     - 146.934 x 89.1
   * - Utilization (floorplan check)
     - 49.1%
     - 50.2%
   * - Output setup, slow corner
     - +7.5 ps
     - -1.3 ps at ``bisnp_data[27]``
   * - Port register skew, slow corner
     - 50.3 ps
     - 110.7 ps
   * - Hold slack, fast corner
     - +8.5 ps
     - +4.1 ps
   * - Clock slew (typical corner)
     - 49.9 ps
     - 55.1 ps
   * - Cells (flow summary)
     - 34,435
     - 34,625

The late registers belong to entry 40. The second ECO round found one leaf 124.8 ps after the mean and split it in two; whether that leaf feeds entry 40 was not checked.
The output path lost its last 1.3 ps to the clock ECO and the hold buffers, which come after the repair's threshold swaps.
The verdict was ``SIGNOFF FAIL conflict_tracker (not signed off): 25 passed; failed: slack, clocks``, since the pending rows for both misses were written after the run had started. IR drop (0.53%), DRC, LVS, equivalence, gate-level simulation (24 of 24), coverage and mutants (27 of 30, 90%) pass.
Both misses now stand in ``signoff/pending``.
The next steps are a clock ECO round that also moves the leaf's buffer towards its registers, and the threshold swaps once more after the hold buffers.
