Bank on its grown die, routed, and its second whole sign-off run
================================================================

``make abstracts-tag_bank`` on commit ``9baa9d8`` rebuilt the bank from synthesis (now with ``-nofsm``) on a die of 122.04 x 89.1 um, with repair margins of 15 ps for hold, 20 ps for setup and 20% for slew and capacitance.
Detailed routing ended with 0 violations after 1 h 32 min with 4 threads.
``signoff run signoff/tag_bank.toml -j 4 --record`` judged it (run ``tag_bank_route_2``, figures in ``runs/signoff.csv``)::

    SIGNOFF FAIL tag_bank (not signed off): 23 passed; failed: gatesim, rtl; open: slack, electrical
    fail output_setup/func/SS: -0.030835 ns (at least 0), result_victim_address[23]$_SDFFE_PN0P_/QN to result_victim_address[23]; 5 of 151 endpoints miss
    fail slew/func/SS: 3 pins over; worst _13583_/A 0.3415 ns (at most 0.32)
    fail synth/test=idle,seed=2: fails from seed2, seed3, ones: %Error: tracker_lists.sv:107: Assertion failed
    fail pending/registers: nothing fails under the pending row tag_bank:rtl:registers: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tag_bank_route_1``
     - ``tag_bank_route_2``
   * - Die
     - 122.04 x 83.16 um
     - 122.04 x 89.1 um
   * - Utilization after routing
     - 56.4%
     - 52.5% (target 52%)
   * - Hold buffers after the tree
     - 2,950
     - 2,166
   * - Setup slack, slow corner
     - -7.1 ps (one output)
     - -30.8 ps (5 outputs)
   * - Hold slack, fast corner
     - +12.5 ps
     - +10.5 ps
   * - Slew pins over the limit
     - 8
     - 3
   * - Comparison with the RTL
     - 297 registers differ (FSM recoding)
     - passes
   * - Static IR drop
     - 0.27%
     - 0.26% (1.83 mV)
   * - Power, workload
     - 15.0 mW
     - 14.9 mW

DRC, LVS, routing, grid, equivalence, coverage, mutants, clocks, crossings and power passed.

What the misses come from:

* The five outputs are ``result_victim_address`` bits whose flops see the clock 22 ps after the mean arrival, and whose ``SDFHx1`` drives an ``INVx1`` that drives a long wire to the port buffer. After the tree the estimate was +18.0 ps with the 20 ps margin, so the routed wires cost about 50 ps on these paths. The output flops are to be placed next to the pins, or the inverter sized, before routing.
* The gate-level runs fail at time 0, before any reset, from the random start states (``seed2``, ``seed3``, ``ones``). The bank's runs keep the tracker as RTL, and the tracker now registers its reset (design review, finding 34), so for one edge its list assertions judge random state. The tracker's own netlist has no assertions. The reset register is to be set asynchronously by ``core_rst_n``.
* Utilization is 0.5 points over its target. The lower hold margin removed 784 hold buffers, but the cell area fell only from 2,794 to 2,728 um2.
* The pending row for the RTL comparison is removed.
