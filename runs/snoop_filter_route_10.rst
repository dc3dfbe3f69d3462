Top on derated partition views, with mended clock leaves
========================================================

Two changes since ``snoop_filter_route_8``: the partitions' views carry the SDC's derates in their setup and hold arcs (``flow/snoop_filter/views.tcl``), and the top's far clock leaves are mended after the tree (``flow/clock_leaves.tcl``).
The top was built by ``make final-snoop_filter`` from the floorplan on (commit ``ba651d8``, 8 threads), and signed off with every check but coverage, mutants, LVS and DRC (``--only``, 8 cores); LVS and DRC were started in a folder of their own and stopped when the next change came.

Why flat timing read worse than the top
---------------------------------------

``snoop_filter_route_8`` met setup at the top (+6.4 ps) while flat timing of the same layout missed by 39.7 ps, and most of the gap lay in the tracker's view.
We wrote the tracker's slow view again in a session of our own and compared its arcs with the timer's paths in the same session (input delay zero, no uncertainty):

.. list-table::
   :header-rows: 1

   * - Tracker input, slow corner
     - Setup arc in the view
     - Derated path in the timer
     - Difference
   * - ``result_victim_address[0]`` falling, to ``de_match[1]``
     - 211.7 ps
     - 255.3 ps
     - 43.6 ps
   * - ``result_victim_address[17]`` falling
     - 230.3 ps
     - 274.9 ps
     - 44.6 ps
   * - ``birsp_data[0]`` rising
     - 181.5 ps
     - 224.6 ps
     - 43.1 ps
   * - ``lookup_request[7]`` rising, to ``lookup_key[7]``
     - -176.1 ps
     - -152.4 ps
     - 23.7 ps

Hold arcs were short by 24.8 to 39.3 ps on the same inputs.
A view written with the derates set to 1.0 came out the same line for line apart from its library name, so ``write_timing_model`` leaves the derates out.
Each difference is 5% of the path inside the tracker plus 5% of its clock latency there (for ``de_match[1]``: 524.7 ps of data and 348.1 ps of clock, nominal).
The top derates a view's delay arcs (clock to output) but not its check arcs, so it read every setup and hold arc into a partition too short.
Changing the clock pin's slew does not explain it: that shifts every arc alike.

The view session now finds each input's setup and hold arc again from the derated paths and writes them into the view.
At the tracker 718 arcs changed, by up to 47.0 ps at the slow corner, 32.4 ps at the typical and 25.0 ps at the fast; at the bank 492 arcs, by up to 42.5, 31.3 and 24.8 ps.
The check failed no input: the script stops if the model has an arc that the timer gives no path for.
Still open: the clock-to-output arcs are single tables, which the top uses for both setup and hold. On the tracker's ``birsp_unexpected`` the table gives 546.8 ps at 5.76 fF, where the derated timer gives 494.3 ps for the earliest path and 561.7 ps for the latest, so the top's hold from a partition output reads up to about 25 ps better than flat timing.

Clock leaves
------------

The tree builder had placed leaf buffers of the top's register tree at H-tree nodes up to 67 um from their registers, and the west ports' ready and valid registers saw up to 81.0 ps of clock slew.
After the tree, 21 leaves were mended: each buffer moves towards its largest group of registers until every register of that group lies within 25 um, and 8 far groups got a copy of their buffer.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - ``snoop_filter_route_8``
     - ``snoop_filter_route_10``
   * - Clock slew, typical corner
     - 81.0 ps at 15 pins (fail)
     - 54.3 ps (pass)
   * - Port skew, slow corner
     - 38.5 ps
     - 43.4 ps (pass, limit 58.8)
   * - Setup, slow corner
     - +6.4 ps
     - -33.0 ps at 15 endpoints (-151.7 ps in all)
   * - Hold
     - +8.3 ps
     - +11.1 ps (fast corner)
   * - Checks passed (of those run)
     - 23
     - 22; open: slack, sdc, levels

The setup miss is the one that flat timing had shown: ``u_bank0/result_valid`` through the result multiplexers into ``u_tracker/result_arm``.
The bank's result leaves at 1,017 ps, the top's gates and wires take 234 ps, and the tracker's honest setup arc is 289.7 ps.
The top's repair after the tree stopped at -32.9 ps, and two scratch trials on the routed database did not mend it: the resizer's setup repair with sizing and buffering allowed (-39.2 to -38.2 ps on the flow's extraction), and every buffer and single-strength gate on the 200 worst paths sized up (-33.8 ps).
The wires are already buffered with BUFx12f where they are long.

What has room is the clock: the tracker's clock pin was reached at 345 ps and the banks' at 437 ps, paths out of the tracker had 155.3 ps of setup to spare at the slow corner (to ``u_bank2/track_match``) and paths into it 93.6 ps of hold at the fast corner.
The next run (``snoop_filter_route_11``) delays the tracker's clock after the tree.
