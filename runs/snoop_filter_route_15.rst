Top on the mended RTL: routed clean, setup short by 254.7 ps at the queue clock gates
====================================================================================

The top was built from synthesis with the RTL of commit ``ecfc152`` and the flow of commit ``680febc`` (unchanged since), 8 threads, on the views of ``tag_bank_route_7`` and ``conflict_tracker_route_9``.

Flow
----

::

    [INFO FLW-0961] Top registers arrive at 891.5 ps on average after the tree.
    [INFO FLW-0962] u_tracker clock pin from 307.3 to 542.7 ps against 544.2 ps (internal latency 382.3 ps, skew budget +35 ps), gate raised 0 levels, 12 delay buffers.
        final |       5 |     284 |       70 |      0 |    12 |    +0.0% |   -0.209 |   -51793.8 |       -0.2 |      3 | _28447_/ENA
    Total          3780608        493420           13.05%             0 /  0 /  0
    [INFO FLW-1002] 136 cells moved off the partitions before detailed placement.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -732.199 |   -65446.6 |  -608521.5 |   1729 | _28434_/ENA
        final |      24 |     539 |       34 |     12 |    12 |    +0.0% | -258.540 |   -58911.2 |  -171357.0 |   1380 | _28447_/ENA
    [WARNING FLW-1005] No global routes to estimate from after incremental routing; the design is routed again.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0971] Routed, after 1777 swaps: setup -254.2 ps, hold -60.3 ps, 41 slew pins over.

- After the tree and its repair the flow read setup -0.2 ps (placement estimates). Global routing had no overflow, and with its parasitics 1,729 endpoints missed setup by up to 732.2 ps before the stage's repair and 1,380 by up to 258.5 ps after it.
- Detailed routing ended without violations. The swaps and the hold buffers on the routed database left setup at -254.6 ps and hold at +4.9 ps (flow final report, 28,315 cells of the top's own).

Sign-off
--------

``signoff run signoff/snoop_filter.toml -j 8 --record``: ``SIGNOFF FAIL snoop_filter (not signed off): 25 passed; failed: slack, clocks, electrical, levels``.
The first run failed its crossings check on the new reset synchronizer of the register port (``u_reg_reset.second`` to ``u_port_ready``), which had no ``[[crossing]]`` entry; it was stopped, the entry was added with its reason, and the run above started again.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup, slow corner
     - -254.7 ps, 900 of 16,380 endpoints (``u_ingress.skid_request[8]`` to the enable of clock gate ``_28434_``); +28.1 ps typical, +124.5 ps fast
   * - Hold
     - +7.5 ps (fast corner)
   * - Pins over the 320 ps slew limit
     - 42 at the slow corner, the worst 808.5 ps at ``wire11076/A``
   * - Port buffers
     - the 8 ``scan_out`` ports meet logic with no buffer between
   * - Port register skew
     - 103.2 ps at the slow corner (``g_queue[0].u_queue.push_request[52]`` at 999.8 ps against a mean of 896.6 ps), 250 of 481 over
   * - Clock slew at registers, typical corner
     - 43.5 ps
   * - IR drop
     - 1.75% (top share 2%)
   * - Levels
     - ``conflict_tracker`` fails
   * - Crossings, LVS, DRC, equivalence, gate-level simulation, coverage, mutants (96.7%), bench
     - pass

The scan stitch after the main placement (commit ``7a8e238``) takes the buffers off the scan port nets, so the chains' last flops now drive ``scan_out`` directly, which the port buffer item does not allow; no top had been routed with that stitch before.

Cause
-----

Every worst path runs from the skid register of the input stage to the enable of an inferred clock gate of the bank and pass queue registers (``_28434_``, ``_28447_``), through the bank hash of the skid request and the queue write decode:

::

     1   42.6821    0.0116    0.0305    1.2309 v wire10972/Y (BUFx16f_ASAP7_75t_L)
     1    9.3336    0.0304    0.2304    1.4613 v wire10971/Y (BUFx12f_ASAP7_75t_L)
                    0.1908    0.0194    2.0447 ^ _28434_/ENA (ICGx1_ASAP7_75t_R)
                    0.0163    0.0006    1.8828 ^ _28434_/CLK (ICGx1_ASAP7_75t_R)
                                       -0.2546   slack (VIOLATED)

- The skid register's clock passes 16 delay buffers, which balance the top's registers to the partitions' clock pins, and a clock gate, and arrives at 1,061 ps. The clock gate that the path ends at sits above its own registers and sees the clock at 707 ps. The enable therefore has 354 ps less than a cycle.
- The skid register stands in the west channel beside its pins, and the queue logic at the die centre. The net from the register crosses that distance with a 42.7 fF load and long-wire buffers of the repair at global routing.
- With placement parasitics the same database reads -249.3 ps (scratch probe on the stage's database), so the loss is in the placement and buffering of the route stage, which moved 136 cells off the partitions, and not in the parasitics alone. On a scratch top with an early bank view the clock arrivals at the top's registers grew by 37 to 118 ps from placement to global-route parasitics, which adds about 80 ps of skew.

A fix needs either the queue write enables to come from registers beside their clock gates (the bank and class of a request computed when it enters the input register, an RTL change), or the gates of those queues clocked later in the tree. Neither was tried.
