Flat timing against the partition views
=======================================

Flat timing of ``snoop_filter_route_11`` read -13.8 ps of setup at the slow corner in the functional mode, from ``u_bank1/result_valid`` into the enable of the tracker's clock gate ``_47885_``, where the top's sign-off on the views read +7.5 ps on the same path.
Run ``snoop_filter_flatgap_1`` took the path apart in scratch sessions: an OpenSTA session of the top on a copy of that run's views, netlist and slow SPEF (it gives +7.49 ps, as sign-off does), the flat check's session again (-13.75 ps), and sessions of the bank and the tracker alone.
Nothing of it is in the flow; the scripts stay in the scratch folder.

Each segment was cut at the top cells on either side of a partition, since flat timing has no point at a partition pin.
A positive difference means that the views are optimistic.

.. list-table::
   :header-rows: 1

   * - Segment
     - Views (ps)
     - Flat (ps)
     - Difference (ps)
   * - Launch clock to the bank's last clock repeater
     - 437.26
     - 436.58
     - -0.68
   * - Bank, from the repeater to the top cell after ``result_valid``
     - 609.89
     - 634.14
     - +24.25
   * - Top cells to the tracker's pin
     - 225.06
     - 225.55
     - +0.49
   * - Capture clock to the tracker's last delay buffer
     - 1585.10
     - 1583.15
     - +1.95
   * - Tracker, data to the enable less the clock inside, with the gate's setup
     - 293.23
     - 288.46
     - -4.77
   * - Slack
     - +7.49
     - -13.75
     - 21.24

Almost all of the gap lies in the bank's clock-to-output arc.
``write_timing_model`` writes it at no slew on the clock pin (562.8 ps, 590.96 ps derated), but in the layout the pin sees 65.4 ps behind 17.7 ps of wire from the second clock repeater, and the bank's first clock buffer then takes 51.4 ps against 28.1 ps.
In a session of the bank alone the same output moves from 599.29 to 623.25 ps (derated) when the clock pin's slew goes from 0 to 63.15 ps.
The tracker's setup arc is 4.8 ps pessimistic for the same reason in the other direction (294.27 ps at no clock slew, 286.87 ps at 21.35 ps), and the rest (boundary wires, lumped pin capacitance, about 2 ps) is what a pin model cannot carry.
Derates and clock reconvergence pessimism are the same in both.

Two further findings:

* The tracker drives ``track_match`` to the banks with 345 to 390 ps of slew, and the setup views of ``u_bank2`` and ``u_bank3`` read those inputs 45 to 49 ps better than flat (flat +25.9 ps, views +71.2 ps), since a view's check arc is a single value at the partition's own input slew.
* Flat timing finds 165 pins over their 320 ps slew limit at the slow corner, up to 638.1 ps at ``u_bank3/hold5367/A``. They are hold buffers behind partition inputs, where a top driver and wire (``place3210``, a BUFx3 on 56 fF for ``lookup_request[84]``) replace the strong driver that the partition was signed off with. Neither level's sign-off sees these, and flat timing did not check slew until this run. ``scripts/checks/flat_timing.tcl`` now fails on them.

A prototype of ``views.tcl`` that writes the clock-to-output arcs as tables over the clock pin's slew (0 to 160 ps), the clock pin's capacitance as a range, and the check arcs as tables over clock and data slew brought the top's session on this path to -11.30 ps, within 2.45 ps of flat.
It made hold through partition outputs read 16 to 19 ps better still at the slow corner, because a view keeps one clock-to-output table for early and late paths, and it made the tracker's views take about 10 minutes a corner instead of 2.
It was not adopted.
The top now places the second clock repeater of each bank next to the bank's pin, so that the layout comes close to the views' assumption of no clock slew (commit ``2b31153``).

Not checked: the typical corner, the shift mode, and a top built on the prototype views.
