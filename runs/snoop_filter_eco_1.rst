ECO revision on the base of snoop_filter_route_15
=================================================

``make eco-snoop_filter`` ran on the routed base of ``snoop_filter_route_15`` (commit ``2af3518``, 4 threads): the 98 memory-controller pins moved to the south edge, the request paths were repaired on the top's own cells at 590 ps, and the changed nets were routed again.
It is the first run of the ECO on a base of the present flow.

::

    [INFO FLW-0981] Moved 98 memory-controller pins to the south edge.
    [INFO FLW-0985] South pins, before repair: setup -625.9 ps, hold 7.0 ps.
    [INFO FLW-0985] Port buffers moved: setup -462.8 ps, hold 7.0 ps.
    [INFO FLW-0985] Repaired, placement estimates on the changed nets: setup -118.0 ps, hold -20.1 ps.
    [INFO FLW-0992] Cells: 267 added, 141 moved, 470 resized, 0 removed, of 24930 in the base.
    PASS eco pins: 98 memory-controller pins on the south edge, west to east
    FAIL eco timing: 2 of 16 request figures missing or negative

Cells added or moved: 408 of 24,930, 1.64% (limit 4%).

Request paths, worst slack in ps, extracted parasitics (``build/snoop_filter_eco/paths/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Paths
     - Check, corner
     - Base at 470 ps
     - South pins at 590 ps, before repair
     - ECO at 590 ps
   * - ``m2s_req`` in
     - setup, slow
     - -137.3
     - -258.1
     - -71.7
   * - ``m2s_req`` in
     - hold, fast
     - +6.7
     - +7.0
     - -35.0
   * - ``m2s_req_ready`` out
     - setup, slow
     - +186.9
     - +67.9
     - +68.3
   * - ``mc_req`` out
     - setup, slow
     - +130.7
     - -625.9
     - +89.5
   * - ``mc_req_ready`` in
     - setup, slow
     - +35.7
     - -275.0
     - +63.1
   * - ``mc_req_ready`` in
     - hold, fast
     - +44.9
     - +148.7
     - +28.6

The memory-controller paths that the ECO moves meet at 590 ps.
The ``m2s_req`` inputs miss in the base already (-137.3 ps at 470 ps): they end at the queue clock gates of the base's setup miss (``runs/snoop_filter_route_15.rst``), which the ECO may not change, since the registers and the clock tree are frozen. Their hold at the fast corner went from +7.0 ps before the repair to -35.0 ps after it; which change of the repair did that was not examined.

``signoff run signoff/snoop_filter_eco.toml -j 6 --record``: ``SIGNOFF FAIL snoop_filter_eco (not signed off): 26 passed; failed: crossings, slack, clocks, electrical, levels``.

- The frozen check, LVS, DRC, equivalence, gate-level simulation, coverage and mutants pass.
- Setup misses by 262.5 ps at 902 endpoints (``u_ingress.skid_request[8]`` to ``_28434_/ENA``, as in the base), and hold by 28.6 ps at 52 ``m2s_req`` inputs at the fast corner.
- 35 pins exceed the 320 ps slew limit, and the port register skew is 106.8 ps.
- Crossings failed because this configuration did not yet list the register port's new reset synchronizer; the entry was added after the run, and ``signoff run signoff/snoop_filter_eco.toml --only crossings`` then passed (7 of 7). The whole run was not repeated.
