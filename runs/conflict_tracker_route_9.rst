Tracker rebuilt on the mended RTL: the clock ECO costs more than it gains
========================================================================

The tracker was built again from synthesis with the RTL of commit ``ecfc152`` (releases picked while no entry is free, Snoop filter specification, RTL freeze) and the flow of commit ``618a45b`` unchanged, 8 threads, on a new machine.
Its views feed the top of ``snoop_filter_route_15``.

Flow
----

::

    Total          1603970        618115           38.54%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0994] Routed, before the clock ECO: setup 5.3 ps, hold 8.1 ps.
    [INFO FLW-0991] 5 clock gates moved up a level, 4 clock repeaters added, 9 clock buffers copied.
    [INFO FLW-0994] Routed, before the clock ECO: setup -3.1 ps, hold -114.7 ps.
    [INFO FLW-0991] 3 clock gates moved up a level, 1 clock repeaters added, 9 clock buffers copied.
    [INFO FLW-0976] Routed, before hold repair: setup -13.0 ps, hold -128.8 ps.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The routed block met setup and hold before the clock ECO (flow STA, extracted parasitics).
The two ECO rounds moved 8 clock gates, added 5 repeaters and 18 buffer copies, and left hold at -128.8 ps.
The hold repair stopped at -136.5 ps on ``entries[18].u_entry.key[0]/SE`` and ended the stage at setup -22.1 ps and hold -57.1 ps (flow final report, 34,831 cells, utilization 50.4%).

Sign-off
--------

``signoff run signoff/conflict_tracker.toml -j 4 --record``:
``SIGNOFF FAIL conflict_tracker (not signed off): 24 passed; failed: slack, electrical; open: clocks``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``conflict_tracker_route_8``
     - ``conflict_tracker_route_9``
   * - Setup, slow corner
     - +19.1 ps internal, -5.7 ps at 8 outputs
     - -39.9 ps at 9 endpoints (``result_victim_address[19]`` to ``entries[20].u_entry.key[21]``), outputs met
   * - Hold
     - +5.3 ps
     - -37.2 ps slow, -45.6 ps fast, one endpoint (``scan_en`` to ``entries[18].u_entry.key[0]/SE``)
   * - Port register skew, slow corner
     - 108.9 ps, 190 registers over
     - 234.2 ps, 201 registers over (limit 58.8 ps)
   * - Data and clock pin slew
     - met
     - 6 clock buffer inputs over 320 ps, the worst 369.5 ps at ``clkbuf_2_3__f__26187_/A``
   * - Clock slew at registers, typical corner
     - 53.1 ps
     - 58.1 ps
   * - IR drop
     - 0.53%
     - 0.53%
   * - Mutants
     - 90%
     - 93.3% (28 of 30)

DRC, LVS, equivalence, gate-level simulation, coverage, crossings and the bench pass.

Causes
------

- The late registers hang below far clock gates, as in the runs before (``runs/conflict_tracker_route_7.rst``). The buffer copy beside its buffer still drives the whole distance: its input ``clkbuf_2_3__f__26187_/A`` sees 369.5 ps.
- The one hold miss is on such a branch: the capture clock of ``entries[18].u_entry.key[0]`` arrives at 594.4 ps against 328.7 ps at the reference register, below gate ``_47683_`` (ICGx1, 161.7 ps of output slew into 10.5 fF) and a 64.7 ps wire. ``scan_en`` is timed from the mean arrival in the functional mode, so the 265 ps of skew appears as a hold miss.
- The setup miss comes from a hold buffer: ``hold10833`` (HB4xp67, 208.9 ps, 8.6 fF of load) sits on the shared net of ``result_victim_address[19]`` towards nine entry key registers, and the threshold swaps after the hold buffers do not recover it.

The output miss of ``conflict_tracker_route_8`` is gone, so its row left ``signoff/pending``; the new misses have rows there with these figures.
The clock ECO was built for ``conflict_tracker_route_6``, where it halved the late branches. Here the block met timing without it, and whether its port skew before the ECO was lower was not measured (the stage keeps no database between the swaps and the first ECO round).

``conflict_tracker_route_10``: the same repair stage without the clock ECO (scratch)
-------------------------------------------------------------------------------------

The repair stage ran again in a scratch folder on the routed database of ``conflict_tracker_route_9``, as the flow runs it for a level that does not list ``flow/route_clock_eco.tcl``: the swaps, then the hold repair on the extracted parasitics of the swap step, fill and finish.
The sign-off command ran on it with a copy of ``signoff/conflict_tracker.toml`` whose ``[files]`` name the scratch database and GDS (its ``record`` check fails, since that configuration has no row in ``runs/signoff.csv``).

::

    [INFO FLW-0971] Routed, after 127 swaps: setup 5.3 ps, hold 8.1 ps, 2 slew pins over.
    [INFO FLW-0976] Routed, before hold repair: setup 5.3 ps, hold 8.1 ps.
    [INFO FLW-0977] 28 nets changed by the hold repair.
    SIGNOFF FAIL ct10_signoff (not signed off): 24 passed; failed: slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Item
     - ``conflict_tracker_route_9`` (clock ECO)
     - ``conflict_tracker_route_10`` (no clock ECO)
   * - Setup, slow corner
     - -39.9 ps, 9 endpoints
     - -2.1 ps, 1 endpoint (``result_arm`` to the enable of clock gate ``_47453_``)
   * - Hold
     - -45.6 ps, 1 endpoint
     - +10.5 ps
   * - Port register skew, slow corner
     - 234.2 ps, 201 registers over
     - 97.9 ps, 54 registers over (``entries[36].u_entry.key[10]`` at 466.5 ps against a mean of 368.6 ps)
   * - Clock slew at registers, typical corner
     - 58.1 ps
     - 73.9 ps, 10 pins over 60 ps
   * - Pins over the 320 ps slew limit
     - 6 clock buffer inputs, up to 369.5 ps
     - 2 data pins, up to 328.3 ps (``place6471/A``)
   * - IR drop, mutants, DRC, LVS, gate-level simulation
     - pass
     - pass

By the flow's timer the worst register stood 103.2 ps from the mean before the clock ECO and 248.6 ps after its two rounds, with 77 and 222 registers beyond 58.8 ps.
``conflict_tracker_route_11``: the leaf splits alone (scratch)
--------------------------------------------------------------

The same repair stage with the two clock ECO rounds, but with the gate moves and branch copies switched off in a scratch copy of ``flow/route_clock_eco.tcl`` (their thresholds set out of reach), so that only the leaf splits act:

::

    [INFO FLW-0991] 0 clock gates moved up a level, 4 clock repeaters added, 0 clock buffers copied.
    [INFO FLW-0991] 0 clock gates moved up a level, 0 clock repeaters added, 0 clock buffers copied.
    [INFO FLW-0976] Routed, before hold repair: setup 5.1 ps, hold -54.5 ps.
    [INFO FLW-0977] 153 nets changed by the hold repair.

Sign-off with a scratch configuration, as for ``conflict_tracker_route_10``: ``SIGNOFF FAIL ct11_signoff (not signed off): 24 passed; failed: slack, clocks, electrical, record``, with clocks failing on the port skew alone.

.. list-table::
   :header-rows: 1

   * - Item
     - ``conflict_tracker_route_10`` (no clock ECO)
     - ``conflict_tracker_route_11`` (leaf splits only)
   * - Setup, slow corner
     - -2.1 ps at ``_47453_/ENA``
     - -2.6 ps at ``_47453_/ENA``
   * - Hold
     - +10.5 ps
     - +9.9 ps
   * - Port register skew, slow corner
     - 97.9 ps, 54 registers over
     - 99.0 ps, 68 registers over
   * - Clock slew at registers, typical corner
     - 73.9 ps, 10 pins over 60 ps
     - 55.6 ps
   * - Pins over 320 ps
     - 2 data pins, up to 328.3 ps
     - 2 data pins, up to 327.5 ps

The gate moves and branch copies are what cost this block its skew, setup and hold; the leaf splits keep the register clock slew within 60 ps at almost no cost in skew.
The flow now runs the clock ECO with the leaf splits alone at the tracker (``CLOCK_ECO_RULES = none`` in ``flow/conflict_tracker/backend.mk``), as ``conflict_tracker_route_11`` did. The port skew, one gate enable short by 2.6 ps and two data pins over 320 ps then remain. No tracker has been built from synthesis with that flow yet.
