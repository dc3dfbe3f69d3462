Top routed on the routed bank's views
=====================================

The top's trial route (``snoop_filter_route_1``) rested on views written from the partitions' clock-tree databases, and the routed bank's LEF obstructions then reached 0.31 um further.
This run placed and routed the top again in a scratch runner outside make's stamps, on the files of commit ``479b0b8``, with the views of the routed bank (``tag_bank_route_3``) and views of the tracker written from its clock-tree database.
The bank's LEF is the same, byte for byte, after the threshold swaps of ``tag_bank_route_4``.
The tracker's LEF obstruction already covers its core from the lowest rail to the die's top edge, so its routed LEF is expected to be the same, but that is not yet shown, since the tracker was still routing.
The top's timing figures are therefore estimates at the tracker's ports (run ``snoop_filter_route_2``).

Steps and times, with 5 threads beside the tracker's detailed routing (8 threads) and the bank's sign-off:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Global placement
     - 5 min 38 s
     - no divergence
   * - Clock tree and repair
     - 4 min 27 s
     - setup +19.9 ps, hold +14.8 ps (placement parasitics)
   * - Global route
     - 6 min 53 s
     - 0 overflow, 305 mm
   * - Detailed route
     - 3 h 27 min
     - 10,592, 2,013, 1,379, 62, 3, 2, 2 and 0 violations, 264 mm
   * - Threshold swaps and fill (``flow/route_repair.tcl``)
     - 2 min
     - 214 cells to LVT

The repair stage read the routed top with its extracted SPEF::

    [INFO FLW-0971] Routed, before swaps: setup -81.5 ps, hold -24.6 ps, 779 slew pins over.
    [INFO FLW-0972] Setup pass 1: 149 cells swapped to LVT.
    [INFO FLW-0973] Slew pass 1: 54 drivers swapped to LVT.
    [INFO FLW-0971] Routed, after 214 swaps: setup -14.0 ps, hold -24.6 ps, 485 slew pins over.

What is left:

* Setup: one clock gate's enable (``_27972_/ENA``), -14.0 ps, from ``g_pass[0].u_queue.push_request[4]`` through an XNOR compare chain whose cells are already LVT. The next endpoints are the tracker's ``result_victim_address`` inputs at +5.0 ps.
* Hold: the ``m2s_req_data`` inputs to ``u_ingress.skid_request``, up to -24.6 ps at the fast corner. These port registers are clocked at 509 ps, against the 386 ps mean arrival that the input budget counts from, and a BUFx2 and a BUFx4f stand between the pin and the flop. Swaps cannot mend hold, and a hold buffer needs detailed routing again.
* Slew: 485 pins over 0.32 ns, up to 0.46 ns, most of them the C inputs of cells on a few wide nets. The repair after global routing is skipped at the top (DPL-0036 in ``snoop_filter_route_1``), so nothing mended them after the tree. Swaps took the count from 779 to 485.

The top has no GDS yet, because its merge needs the tracker's, and no sign-off run.
The database and the scratch runner lived in the machine's cache and are not part of the repository; ``make final-snoop_filter`` rebuilds the top once the tracker's views exist.
The layout picture is ``runs/images/snoop_filter_route.png``.
