Top built by make, with hold buffers on the routed database
==========================================================

Until this session the top had been placed and routed only in a scratch runner, on the netlist before commit ``2f9834d`` and the tracker's clock-tree views, and detailed routing had taken 3 h 27 min.
``make final-snoop_filter`` now builds it from synthesis to the merged GDS on the routed partitions' views, and ``make signoff`` can rebuild it.
Three runs of the top are recorded here: ``snoop_filter_route_5`` (the first build by make and its whole sign-off run), ``snoop_filter_route_6`` (hold buffers at a margin of 5 ps, partial sign-off run) and ``snoop_filter_route_7`` (hold buffers at a margin of 12 ps, whole sign-off run).

What stopped the first builds
-----------------------------

* Global placement diverged (GPL-0307) on the current netlist, in the small fences of the west port registers: overflow of the main region still 0.86 after 420 iterations, while a fence's overflow rose from its minimum. Three scratch trials from the same floorplan: nine slices with the default step diverged at iteration 180; three slices converged with the lower step (1,462 iterations, 206 mm) and with the default step (401 iterations, 216 mm). The west fence now has three slices of 30 um (``flow/snoop_filter/regions.tcl``).
* ``insert_buffer`` on ``scan_en`` after global placement stopped with EST-0104 (inconsistent parasitics state). The port buffer now goes in before the placement repair (``flow/snoop_filter/scan_enable_buffer.tcl``).
* After the tree, setup missed by 345.5 ps at ``request_wdata[6]/SI``. The stitcher had put the register port's ``reg_clk`` flops at the head of chain 4, the chain whose ``scan_in`` lay nearest to them in the new placement, while the constraints time only ``scan_in[7]`` against ``reg_clk``. ``scan_in[4]`` then reached a ``reg_clk`` flop under the 1 ns crossing bound, from a port budget counted from the mean ``core_clk`` arrival. ``SCAN_HEAD_CHAINS = reg_clk 7`` in ``flow/snoop_filter/config.mk`` now fixes the chain (``flow/scan_stitch.tcl``). The partitions have one clock domain and never reach that code, so their stage stamps were written again by hand for this edit rather than rebuilt; a clean build will redo them.

Build ``snoop_filter_route_5`` (commit ``0bad0fe``)
---------------------------------------------------

With 8 threads, beside the tracker's mutant run and a CI dry run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, floorplan, placement
     - 9 min
     - setup +28.4 ps, hold -39.8 ps before the tree (placement parasitics)
   * - Clock tree and repair
     - 2 min 53 s
     - setup +5.9 ps, hold +15.0 ps after 4,118 hold buffers
   * - Global routing and its repair
     - 7 min 42 s
     - 0 overflow (11.6% of resources); 40 buffers for slew; setup +21.2 ps and hold +13.8 ps with global-route parasitics, 7 hold buffers
   * - Detailed routing
     - 20 min 35 s
     - 8,949, 1,405, 877, 28, 6, 2, 2 and 0 violations, 257 mm
   * - Threshold swaps (``flow/route_repair.tcl``)
     - 3 min
     - setup -21.7 to +5.9 ps, 20 to 0 slew pins, 46 cells to LVT; hold -19.9 ps

Detailed routing took 21 minutes where the scratch run of ``snoop_filter_route_2`` took 3 h 27 min: that tree carried the tree builder's double-spacing rule, this one is built with ``-apply_ndr none`` as in the tracker.
The repair after global routing runs again at the top and found legal sites for all its buffers.

Whole sign-off run on it (``signoff run signoff/snoop_filter.toml -j 8 --record``)::

    SIGNOFF FAIL snoop_filter (not signed off): 25 passed; failed: slack, clocks, sdc; open: levels
    fail setup/func/SS: -0.000322 ns, m2s_req_valid to skid_valid; 1 of 16378 endpoints miss
    fail hold/func/SS: -0.019931 ns, u_bank2/result_request[73] to g_result[2].u_buffer.entries[1][73]; 199 of 16272 endpoints miss
    fail hold/func/FF: -0.019477 ns, u_egress.slot_valid[0] to u_egress.slot_request[5]/SI; 228 of 16272 endpoints miss
    fail slew/func/TT: 89.561 ps (at most 60), bisnp_out_valid/CLK; 6 of 5194 pins over
    fail limits/func: set_max_delay: 9.408 (at most 1)
    PASS drc 3 of 3 items passed, 3708 s (168 of 840 windows)
    ir drop/VSS pass 1.214 %, drop/VDD pass 1.4124 %

Against ``snoop_filter_route_4`` (the scratch top of the last session):

.. list-table::
   :header-rows: 1

   * - Item
     - ``snoop_filter_route_4``
     - ``snoop_filter_route_5``
   * - Data slew, slow corner
     - 485 pins over, 0.4618 ns
     - 0
   * - ``scan_en`` port buffer
     - missing
     - present
   * - Port register skew, slow corner
     - 67.2 ps at 218 registers
     - within 58.8 ps
   * - Clock slew, typical corner
     - 49 pins, 113.3 ps
     - 6 pins, 89.6 ps
   * - Static IR drop, VSS and VDD
     - 7.99% and 1.48%
     - 1.21% and 1.41%
   * - DRC in the top's grid
     - 21,321 markers (M6.W.2, M7.W.2, V7.M7.EN.1, V8.S.1-2)
     - 0
   * - Equivalence and RTL comparison
     - stopped by a configuration entry
     - pass
   * - Setup, slow corner
     - -14.0 ps
     - -0.3 ps
   * - Hold, slow and fast corners
     - -10.9 and -22.7 ps
     - -19.9 and -19.5 ps

The grid's fixes are in ``flow/snoop_filter/pdn.tcl``: a 0.5 um keep-out around the partitions, so that the VSS straps reach the first row above the tracker, where the root clock gates stand; V8 cuts at a pitch of 0.114 um; at most six cut rows in the M5-to-M8 stacks and three cut columns in the M6-to-M9 stacks, so that their M6 and M7 pads stay under 0.64 um.
Equivalence and the RTL comparison hold the top's ``scan_in`` ports and the banks' ``scan_in`` pins at 0 (``[[inserted]]`` in ``signoff/snoop_filter.toml``), as they hold ``scan_en``.

Hold buffers on the routed top
------------------------------

Routing took about 35 ps of hold from the bank result registers (``g_result[2]``, fed by ``u_bank2/result_request``) and from a few scan links.
``flow/route_hold.tcl`` now runs in the top's repair stage after the swaps: it reads the extracted parasitics, swaps thresholds on setup paths within 15 ps, inserts hold buffers with every placed cell locked, removes the wires of the nets whose pins changed, and routes them again.

* ``snoop_filter_route_6``, hold margin 5 ps: 90 hold buffers, 180 nets rerouted, detailed routing 440, 24, 8, 4, 4 and 0 violations. The flow's final report read setup +6.2 ps and hold -2.1 ps. The partial sign-off run passed setup at every corner and hold at the slow corner, and missed hold by 2.7 ps at 5 endpoints at the typical corner and by 2.1 ps at 9 at the fast corner, all bank result registers. It was stopped after its timing checks.
* ``snoop_filter_route_7``, hold margin 12 ps (commit ``a4791b7``): the repair swapped 4 cells and added hold buffers to +12.1 ps in its own timing, 249 nets were rerouted, and detailed routing ended at 0 violations (494, 17, 5, 3, 3 and 0). Its whole sign-off run (``-j 8``)::

    SIGNOFF FAIL snoop_filter (not signed off): 25 passed; failed: gatesim, levels; open: clocks, sdc
    setup/func/SS 0.006225 ns, u_bank1/result_valid to u_tracker/result_victim_address[29]
    hold/func/FF 0.002938 ns, u_bank2/result_request[35] to g_result[2].u_buffer.entries[1][35]
    ir drop/VSS 1.002 %, drop/VDD 0.52314 %
    PASS drc 3 of 3 items passed (168 of 840 windows)
    fail final/test=idle,seed=2: fails from seed2: %Error: tracker_lists.sv:110: Assertion failed in snoop_filter_tb.dut.u_u_tracker.u_lists

  Gate-level simulation failed from one random start state in all 12 tests, at the first clock edge, where the tracker's reset still read high with a random state behind it. The testbench's power-on reset set both resets low at time 0 with no falling edge when the random start had already given them 0, so the asynchronous reset flops of the synchronizers kept their random value up to the first edge. The same runs passed on the database of ``snoop_filter_route_5``, whose random start put other values there.
  ``levels`` failed because the run read the partitions' sign-off folders at its start, while mistaken whole runs of both partitions (README, Status) had just emptied them. ``--only levels`` afterwards passes the bank and leaves the tracker open.

Own checks on ``snoop_filter_route_7``
--------------------------------------

``make check-...`` with the top's sign-off folder of that run:

* four-state simulation, floorplan (die 2.17, channels 11.832 and 9.708 um, bank 52.5%, tracker 49.0%), SLVT share 0%, scan shift (top chains of 2,717 and 2,718 through the partitions), bench figures (9 cycles), idle power (1.1929 mW against 33.3895 mW, 3.6%), gating share (98.4% at the top) and IR share (VSS 1.503%, VDD 0.982%, against 3%): pass.
* Flat timing: hold passes at both corners (+5.9 ps slow, +2.0 ps fast; the fast corner read -13.4 ps on ``snoop_filter_route_4``). Setup at the slow corner fails by 98.3 ps, from ``u_bank1/result_valid`` (clocked at 933 ps) through the top's result multiplexer into ``u_tracker/result_victim_address[29]`` and on to ``u_tracker/de_match[1]``, a register behind one of the tracker's clock gates (clocked at 720 ps). The top's sign-off timing, with the tracker's Liberty view, reads +6.2 ps on the same pin, so the view misstates this path by about 100 ps. Why is not yet known.

What is left at the top
-----------------------

* Clock slew at the typical corner, 6 pins up to 89.6 ps: three leaf nets of the ``core_clk_regs`` tree (``clknet_3_3_0``, ``clknet_3_0_0`` and ``clknet_3_5_0``), each a BUFx24 driving 7 to 14 flops, with the ready and valid port registers of the west ports at the far end of the leaf. A larger driver does not exist; the leaf needs splitting, and the port registers' skew must stay within 58.8 ps when it is.
* ``set_max_delay`` of 9.408 ns from ``scan_en`` to the 66 ``reg_clk`` flops of the register port, where the specification's limit is 1 ns. The path starts from the 470 ps port budget counted from the mean ``core_clk`` arrival at 883.6 ps, which ``-ignore_clock_latency`` keeps, and reaches the flops at 1683.4 ps, so a 1 ns bound fails by 772.1 ps (read on the routed database). ``scan_en`` is static while the functional clocks run, so the bound that matters is the tester's 10 ns. The row stays pending with that reason.
* ``levels``: the tracker's own run does not pass yet.
* Flat setup at the slow corner, -98.3 ps, and the gap between the tracker's view and its netlist behind it.
