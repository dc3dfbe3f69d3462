Tracker picks and clock gating
==============================

The ``conflict_tracker`` RTL was restructured for timing and clock gating without a change of function, and placed again with ``make place-conflict_tracker``.
The slow corner with ideal clocks went from -27.1 ps before setup repair (-0.8 ps after it) to +29.6 ps with nothing to repair.
The share of flops behind a clock gate went from 85.2% to 96.1%.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``tracker_lowest``
     - The lowest-bit pick is flat in two levels, within groups of eight and then among the groups. It serves the entry allocation, the quiet free, the free slot, the replay turn and the BISnp host.
   * - ``tracker_lists``
     - The free slot map leaves out the slot for the next take (``slot_spare``), so that the pick of the slot after it reads flops only and no longer passes the decoder of ``slot``.
   * - ``tracker_replay``
     - The round-robin turn is one pick over the ready entries above the last pick followed by all ready entries. The mask above the last pick is a register loaded in the cycle after the pick.
   * - ``tracker_snoop``
     - The head entry of the BISnp queue is a register, so that the host pick and the pop no longer follow the queue read mux.
   * - ``tracker_entry``, ``tracker_lists``, ``tracker_replay``, ``conflict_tracker``
     - The synchronous reset of ``generation``, ``slot_spare``, ``replay_select``, the turn mask, ``de_match`` and ``wr_match`` is part of the register's enable, so that synthesis gates them.

The TM bypass compare was already ORed into ``track_match`` after the 48-bit reduction, and was left as it was.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells after synthesis
     - 26,544
     - 26,271
   * - Flops
     - 5,141
     - 5,194
   * - Inferred clock gates
     - 422
     - 476
   * - Flops behind a gate
     - 85.2%
     - 96.1%
   * - WNS at placement before setup repair (slow)
     - -27.1 ps (13 endpoints)
     - +29.6 ps
   * - WNS at placement (slow)
     - -0.8 ps
     - +29.6 ps
   * - TNS at placement (slow)
     - -1.4 ps
     - 0.0 ps
   * - Hold WNS (fast)
     - -10.8 ps
     - -10.0 ps
   * - Cells at placement
     - 28,342
     - 27,842
   * - Utilization
     - 49.0%
     - 48.5%

The 53 new flops are the turn mask (47 bits, since entry 0 is never above a pick) and the head entry register (6 bits).

Worst endpoints
---------------

Before (slow corner, after setup repair):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - ``u_snoop.queue_count[0]/D``
     - -0.81
   * - ``u_snoop.queue_read[4]/D``
     - -0.53
   * - ``u_snoop.queue_count[3]/D``
     - -0.08
   * - ``u_snoop.queue_read[0]/D``
     - 3.50
   * - ``u_snoop.queue_count[0]/SI``
     - 4.60
   * - ``u_snoop.queue_read[4]/SI``
     - 5.38
   * - ``u_snoop.queue_count[3]/SI``
     - 7.25
   * - ``bisnp_data[1]/D``
     - 8.12
   * - ``u_snoop.queue_read[3]/D``
     - 8.20
   * - ``u_snoop.queue_read[0]/SI``
     - 8.93

These paths ran from ``queue_read`` through the queue read mux and the mux of the head entry's unsent hosts to the pop.

After (slow corner, no setup repair needed):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - ``replay_entry[0]`` (output)
     - 29.62
   * - ``birsp_unexpected/D``
     - 41.40
   * - ``birsp_unexpected/SI``
     - 42.68
   * - ``replay_kind[0]`` (output)
     - 46.55
   * - ``u_snoop.queue[258]/D``
     - 55.09
   * - ``u_snoop.queue[282]/D``
     - 55.11
   * - ``u_snoop.queue[252]/D``
     - 55.15
   * - ``u_snoop.queue[276]/D``
     - 55.18
   * - ``u_snoop.queue[246]/D``
     - 55.50
   * - ``u_snoop.queue[270]/D``
     - 55.54

The two outputs are flop to port against the 250 ps launch budget.
The next endpoints start at the ``result_*`` and ``birsp_*`` inputs (450 ps budget).
The worst path between two tracker flops has 105.4 ps of slack (``bisnp_data[58]``).

Function
--------

The top-level testbench gives the same result on every run with the old and the new tracker, with identical summaries and cycle counts.
In a second build the old tracker ran beside the new one on the same inputs, and an assertion compared their outputs in every cycle of all twelve runs (the replay and BISnp data while their valid is high).
No output differed.

Hold at the fast corner (-10.0 ps on the register file data pins) is left to the step after the clock tree, as before.
