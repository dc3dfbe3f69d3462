Repair on the routed bank, tried and stopped
============================================

We tried a repair on the routed database of ``tag_bank_route_1`` (``5_2_route_drt.odb``) in a scratch folder with 2 threads.
The script read the database with the SPEF that ``flow/route_repair.tcl`` had extracted from it (in a session of its own, since extraction drops the router's patches), and then ran ``global_route -start_incremental``, ``repair_design`` with 20% slew and capacitance margins, ``repair_timing`` for setup and hold with 5 ps margins, ``detailed_placement`` with the unchanged cells locked, ``odb::dbWire_destroy`` on every net of a new, resized or moved cell, ``global_route -end_incremental`` and ``detailed_route``.

The repair itself was small::

    [INFO FLW-0981] Before repair: setup -0.4 ps, hold 12.8 ps.
    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 18 nets.
    [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
    [INFO FLW-0982] 15 cells changed, 30 nets routed again.

Detailed routing then worked over the whole block instead of the 30 nets::

    Completing 80% with 1138 violations.
    elapsed time = 00:34:00, memory = 7186.85 (MB).

It had reached 80% of its first iteration after 34 minutes, with 1,138 violations, against 1 h 30 min with 4 threads for the whole first route.
We stopped it, so no figure after the repair exists.
The flow keeps measuring only, and the routed misses are to be avoided before routing: the partitions now repair with a setup margin of 20 ps and slew and capacitance margins of 20%.
