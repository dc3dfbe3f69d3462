Bank at 52% with the input transition budget
=============================================

The routed bank of ``tag_bank_route_5`` stood at 52.5% against its target of 52%, which the floorplan check now reads to the nearest percent and failed.
Its core grew from 120.96 to 122.04 um wide at the same height (10,742 um2), and the die to 123.12 x 89.1 um (commit ``73ecab1``).
The same commit gives every bank input a transition budget of 100 ps (``set_max_transition``), which the views now carry as each input pin's limit, with check arcs as tables over the input transition and clock-to-output arcs at 30 ps of clock pin slew.

``make abstracts-tag_bank`` rebuilt the bank from synthesis, with 4 threads on a machine shared with the tracker's build, CI runs and scratch sessions.
Global routing had no overflow (18.8% of the resources used) and a slack of +24.9 ps.
Detailed routing took 2 h 27 min over seven iterations (5,896, 897, 653, 31, 1, 1 and 0 violations).
The repair after routing found setup +17.2 ps and hold +7.1 ps and swapped no cell.

Whole sign-off run ``tag_bank_route_6`` (``signoff run signoff/tag_bank.toml -j 4 --record``, on the working tree of commit ``d19a269``):

::

    SIGNOFF PASS tag_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tag_bank_route_5``
     - ``tag_bank_route_6``
   * - Die (um)
     - 122.04 x 89.1
     - 123.12 x 89.1
   * - Utilization (floorplan check)
     - 52.5%
     - 51.7%
   * - Setup slack, slow corner
     - +7.7 ps
     - +15.4 ps
   * - Hold slack, fast corner
     - +10.5 ps
     - +10.9 ps
   * - IR drop
     - 0.26%
     - 0.27%
   * - Mutants caught
     - 29 of 30
     - 29 of 30 (96.7%)

Port register skew is 33.2 ps and clock slew 20.0 ps at the typical corner.
The views' slow check arcs moved by up to 45.4 ps from the model's values with the derates, and 130 input pins carry the 100 ps limit (``views_slow.log``).
Not run here: the top on these views.
