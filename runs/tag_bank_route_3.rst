Bank rebuilt on a new machine, and its third whole sign-off run
===============================================================

The machine was replaced before this session, and ``build/`` started empty.
``make -f flow/flow.mk abstracts-tag_bank`` rebuilt the bank from synthesis to GDS and its three views, on the files of commit ``17706f0`` (the bank's RTL and flow are those of ``9baa9d8``; ``17706f0`` only hides the RTL assertions from synthesis).
The synthesized netlist is the same, byte for byte, as the one written before the assertion change, and the whole flow took 3 h 13 min with 4 threads on a machine loaded with the tracker's and the top's runs (detailed routing 2 h 45 min, 6 iterations, 0 violations at the end).
``signoff run signoff/tag_bank.toml -j 4 --record --out build/signoff/tag_bank`` judged it (run ``tag_bank_route_3``)::

    SIGNOFF FAIL tag_bank (not signed off): 24 passed; failed: gatesim; open: slack, electrical
    fail output_setup/func/SS: -0.030835 ns (at least 0), result_victim_address[23]$_SDFFE_PN0P_/QN to result_victim_address[23]; 5 of 151 endpoints miss
    fail slew/func/SS: 3 pins over; worst _13583_/A 0.3415 ns (at most 0.32), _13849_/B 0.341 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row tag_bank:gatesim: remove the row

What it shows:

* The rebuild repeats run ``tag_bank_route_2`` exactly: ``--record`` wrote the same 15 figures to ``runs/signoff.csv`` (setup -30.835 ps, hold +10.472 ps, 2,727.54 um2 of cells, 125,570 um of wire, 14.8998 mW), and git sees no change in the file.
* Gate-level simulation now passes: 24 of 24 runs, on the synthesized and on the final netlist, from three random starts and from all ones. The only gatesim item that failed is the pending row written for the old failure, which this commit removes.
* The output setup miss (5 outputs, -30.8 ps) and the 3 slew pins (0.3415 ns) stay open under their pending rows.

Own checks on the final data, run after it: ``make check-floorplan-bank`` (utilization 52.5%, band 47% to 55%), ``make check-slvt-tag_bank`` (0.0% SLVT), ``make check-gating-tag_bank`` (97.2%, 2,598 of 2,673 flops) and ``make check-scan-shift-tag_bank`` (chains of 1,337 and 1,336 flops) passed.
