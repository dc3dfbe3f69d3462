Bank rebuilt on a new machine: the same result as tag_bank_route_6
==================================================================

The bank's RTL and flow are those of ``tag_bank_route_6`` (the RTL changes of commit ``ecfc152`` are outside the bank).
It was built again from synthesis because the machine had been replaced and ``build/`` was empty, with 4 threads beside the tracker's build.

::

    setup_wns_ps 17.2
    hold_wns_ps 10.9
    cells 18671
    utilization_pct 51.7

Detailed routing took 1 h 49 min in 4 optimization iterations (2 h 27 min and 7 iterations in ``tag_bank_route_6``).

``signoff run signoff/tag_bank.toml -j 4 --record``: ``SIGNOFF PASS tag_bank: 27 passed``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``tag_bank_route_6``
     - ``tag_bank_route_7``
   * - Setup, slow corner
     - +15.4 ps
     - +15.4 ps
   * - Hold, fast corner
     - +10.9 ps
     - +10.9 ps
   * - Port register skew
     - 33.2 ps
     - 33.2 ps
   * - Clock slew at registers
     - 20.0 ps
     - 20.0 ps
   * - IR drop
     - 0.27%
     - 0.27%
   * - Mutants
     - 29 of 30
     - 29 of 30 (the top testbench now has the four tests of ``ecfc152``)
   * - Utilization
     - 51.7%
     - 51.7%

The figures agree to the last digit that the sign-off prints, so the flow repeats on the new machine with the thread count pinned.
