Memory-controller pin ECO
=========================

The ECO revision of the snoop filter moves the memory-controller request pins from the east edge to the south edge and raises the M2S and memory-controller request budgets from 470 to 590 ps.
It is built on the routed base top (``build/snoop_filter/final.odb``).
Only the top's own cells change: the clock tree, the registers and both partitions stay as they are in the base, and the netlist stays equal to it up to buffers and sizes.
The base's RTL, constraints and flow scripts are not touched, and everything the ECO writes goes to ``build/snoop_filter_eco/``.

Pins
----

The 98 ``mc_req_`` pins stand on the south edge below the gap between ``u_tracker`` and ``u_bank3``, one on each M7 track, from west to east in the order below.
Each pin is 0.032 um wide and reaches 0.32 um into the die from y = 0.

.. list-table:: South pins, west to east
   :header-rows: 1

   * - Pins
     - Layer
     - x of the track (um)
   * - ``mc_req_valid``
     - M7
     - 283.472
   * - ``mc_req_ready``
     - M7
     - 283.536
   * - ``mc_req_data[0]`` to ``mc_req_data[52]``
     - M7
     - 283.600 to 286.928, every 0.064
   * - ``mc_req_data[53]``
     - M7
     - 287.120
   * - ``mc_req_data[54]`` to ``mc_req_data[95]``
     - M7
     - 287.312 to 289.936, every 0.064

The two gaps in the row are the M7 tracks that the via stacks from the M5 supply straps at x = 286.98 and 287.17 um up to M8 block.
The order follows the base's east edge, where ``mc_req_valid`` and ``mc_req_ready`` stood at the north end, so the port logic in the east channel keeps its order when the bus turns south into the gap.
``eco/south_pins.tcl`` derives the slots from the database, and ``make check-eco-pins CHECK_ODB=...`` checks a database against them.

We first placed the pins below ``u_bank3``, straight under the port logic, so that their wires would rise on M7 over the bank.
Global routing gives M7 over a partition no capacity, so it sent those nets along the 0.54 um strips around the bank and overflowed there.
Below the gap the same nets route without overflow, since M7 is almost free there.

Constraints
-----------

The ECO SDC is made by ``make`` from ``constraints/snoop_filter.sdc``: ``sed`` replaces the line ``set request_budget 470`` with ``set request_budget 590``, and the rule fails unless ``diff`` then shows exactly that line.
That variable sets the input and output budgets of both request interfaces, so nothing else in the file changes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Base (ps)
     - ECO (ps)
   * - ``m2s_req_valid``, ``m2s_req_data``
     - in
     - 470
     - 590
   * - ``m2s_req_ready``
     - out
     - 470
     - 590
   * - ``mc_req_ready``
     - in
     - 470
     - 590
   * - ``mc_req_valid``, ``mc_req_data``
     - out
     - 470
     - 590

Stages
------

``make eco-snoop_filter`` runs these steps on the base's final database, each an openroad session with four threads:

#. ``eco/route_pins.tcl`` moves the pins and routes their nets again, incrementally in global routing and then in detailed routing.
#. ``eco/request_paths.tcl`` extracts the result and reports the request paths. Extraction drops the router's patches from the database it runs on, so it never shares a session with a stage that writes one.
#. ``eco/route_requests.tcl`` repairs the request paths on that extraction, routes the changed nets again and fills the rows.
#. ``eco/route_slew.tcl`` gives a driver that the new wires took past its slew limit its LVT twin, on a fresh extraction. The twin keeps the footprint and the pins, so nothing is routed again.
#. ORFS ``do-finish`` and ``do-gds`` write ``final.odb`` and the merged ``final.gds``, and the request paths are reported for the base at 470 ps and for the result at 590 ps.

The repair may change only the combinational cells between a request port and its first registers, so the other cells and nets are held (``dont_touch``) for the session.
Registers stay free as loads, so that buffers can go in before them.
Setup repair is shown only the paths that end at a request port or at a register that an input cone reaches, through session-only false paths set after the SDC has been written.
Any other miss would otherwise hold up the resizer without a cell it may change.
Hold repair sees every path, because a cell made faster on a request path can also feed a scan link.

Each memory-controller port buffer moves to the west end of the east channel, beside the gap that its wire runs down.
Left where it was, a buffer that the resizer put on the port net would go on the straight line to the pin, which crosses ``u_bank3``.
The port nets lose their wires before incremental global routing starts, because it counts the wires that stand then.
With the old port wires still in the gap, it saw the gap full and sent the new routes round ``u_bank3`` or down the west gap.
``repair_design`` and ``repair_timing`` then buffer and size the rest, setup with a 30 ps margin and hold with 12 ps.
The setup repair skips buffer removal, pin swaps and gate cloning, which connect pins to held nets.
New and changed nets are timed on placement estimates, and the rest keep their extracted parasitics.
The estimates use 0.25 fF/um, because the platform's 0.173 fF/um read 10 to 50% under the extraction of the moved wires.
With the platform's figure and a 15 ps setup margin, as in the base's routed repair, the memory-controller outputs came out short after routing.

Resized and new cells are legalized around the others, which are locked.
The nets whose pins changed, or whose cells moved or took another footprint, lose their wires and are routed again.
Nets with a pin under the global routes of the memory-controller wires are cleared too.
Without that, the router ripped up a neighbour that had been routed before it started, found no access point on its pin and stopped (DRT-1231, on a result buffer flop at the channel mouth).
``eco/detail_route.tcl`` repeats a run that still stops there, with that net cleared.
The stage fails if more than 4% of the base's own cells are added or moved.

Build
-----

The Makefile includes the ECO's rules after the flow's::

    include eco/eco.mk

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``FLOW_BUILD``
     - ``build``
     - the base's build: ``snoop_filter/final.odb`` and the partitions' ``views/`` and ``final.gds``
   * - ``ECO_BUILD``
     - ``$(FLOW_BUILD)/snoop_filter_eco``
     - the ECO's results
   * - ``ECO_BASE``
     - ``final-snoop_filter``
     - the target that rebuilds the base first; empty to use the base as it stands
   * - ``ECO_THREADS``
     - 4
     - threads of every openroad session

``ECO_BUILD`` then holds ``snoop_filter_eco.sdc``, ``final.odb``, ``final.gds``, the logs of each step, and ``paths/`` with the request path reports and ``summary.txt``.
The target fails when a request figure is negative at either corner or a pin is out of place, and it reruns the stages only when their inputs change (``eco.stamp``).
With ``ECO_STOP=global_route`` the repair stops after global routing and writes ``eco_2_global_route.odb``, so that its routes can be judged before the long detailed routing.
``make check-eco-sdc`` and ``make check-eco-pins CHECK_ODB=...`` run the two own checks alone.
Sign-off uses ``signoff/snoop_filter_eco.toml``, which reads these files.
Its frozen table starts from the base's ``final.odb`` and keeps ports, logic, clock tree, outline, pins and pin order, with the ``mc_req_`` pins excepted, and a goal holds added and moved cells to 4% of the base's own.
The locked limits bind the request ports to 470 ps, and a tighter entry in the configuration does not replace them, so two faults there tie the own SDC and pin checks to sign-off.
