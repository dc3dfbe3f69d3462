Threshold swaps on the routed bank
==================================

The bank's last misses were 5 outputs up to 30.8 ps short and 3 pins up to 0.3415 ns of slew against 0.32 ns (``tag_bank_route_3``).
All 5 outputs are ``result_victim_address`` flops that drive an ``INVx1`` and the port buffer over long wires, and the slew pins are sinks of wide nets.
A repair that moved or added cells had sent detailed routing over the whole bank (``tag_bank_eco_1``), so the repair stage now swaps cells to their LVT twins only.
An RVT cell and its LVT twin share the footprint and the pin shapes, so the routed wires stay valid.

``flow/route_repair.tcl`` times the routed database with the extracted SPEF, swaps every RVT cell on a setup path within 5 ps of a miss (the launching flop included), gives back the swaps of a pass that takes hold below 5 ps, and gives an LVT driver to each pin over its slew limit.
``flow/route_swap.tcl`` applies the list to the saved database in a session of its own, since extraction drops the router's patches.
``make abstracts-tag_bank`` redid the repair, fill, finish, GDS and the three views on the routed database of ``tag_bank_route_3``, in 8 minutes with 4 threads::

    [INFO FLW-0971] Routed, before swaps: setup -30.7 ps, hold 9.9 ps, 3 slew pins over.
    [INFO FLW-0972] Setup pass 1: 21 cells swapped to LVT.
    [INFO FLW-0973] Slew pass 1: 2 drivers swapped to LVT.
    [INFO FLW-0971] Routed, after 23 swaps: setup 7.8 ps, hold 9.9 ps, 0 slew pins over.
    [INFO FLW-0975] 23 cells swapped to LVT on the routed database.

The LEF is unchanged, byte for byte, and so are the cell count and the utilization.
``signoff run signoff/tag_bank.toml -j 3 --record --out build/signoff/tag_bank`` judged it (run ``tag_bank_route_4``)::

    SIGNOFF FAIL tag_bank (not signed off): 25 passed; failed: slack, electrical
    fail pending/output_setup/func/SS: nothing fails under the pending row tag_bank:slack:output_setup/func/SS: remove the row
    fail pending/slew/shift/SS: nothing fails under the pending row tag_bank:electrical:slew/shift/SS: remove the row

Every check of the design passed, and the run failed only on the three pending rows for misses that are gone. This commit removes them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tag_bank_route_3``
     - ``tag_bank_route_4``
   * - Setup slack, slow corner
     - -30.8 ps (5 outputs)
     - +7.7 ps
   * - Hold slack, fast corner
     - +10.5 ps
     - +10.5 ps
   * - Slew pins over the limit
     - 3 (0.3415 ns)
     - 0
   * - Power, workload
     - 14.9 mW
     - 14.9 mW
   * - Cells swapped to LVT
     - none
     - 23

With those rows removed and the testbench of commit ``a1e046c`` committed, the same command ran again on the same database (run ``tag_bank_route_5``, commit ``a1e046c``)::

    SIGNOFF PASS tag_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It wrote the same 15 figures to ``runs/signoff.csv``. Its bench, gate-level, coverage and mutant builds date from 01:45 to 02:13 by their build logs, before the next uncommitted edit of the testbench at 02:28.
This is the first level signed off.

Own checks on the new final data passed: utilization 52.5% (band 47% to 55%), SLVT 0.0%, 97.2% of flops behind a clock gate, and the shift simulation of both chains (1,337 and 1,336 flops).
The bench, coverage and mutants of the first run ran on a testbench with uncommitted additions that were then being written, which is why the second run was made.
