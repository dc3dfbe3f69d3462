Top GDS and its first whole sign-off runs
=========================================

The top's routed database is that of ``runs/snoop_filter_route_2.rst``: placed and routed in a scratch runner on the routed bank's views and the tracker's clock-tree views, from the top netlist synthesized before commit ``2f9834d`` (the egress multiplexer rewrite, same function).
This session finished it (``do-finish``) and merged its GDS with the partitions' GDS (``do-gds``, ``ADDITIONAL_GDS`` of ``flow/snoop_filter/backend.mk``), then copied ``6_final.odb`` and ``6_final.gds`` to ``build/snoop_filter/final.odb`` and ``final.gds``, where ``signoff/snoop_filter.toml`` reads them.
It was not built by ``make final-snoop_filter``, whose stamps would start the top again from synthesis.

The routed tracker's LEF differs from the clock-tree view in one place: its obstruction on M1 to M6 starts at y = 0.181 um instead of 0.517 um.
The top's DEF, read segment by segment, has no wire on M1 to M6 below y = 2 um, so no top wire lies in that strip of the tracker.

First run (``snoop_filter_route_3``)
------------------------------------

``signoff run signoff/snoop_filter.toml -j 4 --record --out build/signoff/snoop_filter`` on commit ``d7811cf``, with the first routed tracker of ``runs/conflict_tracker_route_3.rst``.
It was stopped in its DRC, after every other check but the mutants had ended, because the tracker was replaced (``conflict_tracker_route_4``), so it wrote no record.
Besides the misses that the second run repeats, it failed on four items that the configuration mended before the second run:

* structure: ``csr_wdata[31:20]`` are unread, since no register field lies above bit 19 (Interface note, Register port). They are now listed under ``[[allow]]``.
* crossings: 570 crossings between ``reg_clk`` and ``core_clk`` had no entry. They are the register port's held request fields and read data, now listed as ``qualified`` behind the synchronized ``request_level`` and ``ack_level``.
* equiv and rtl: the banks' ``scan_in`` pins differ from the synthesized netlist, because the top stitches the banks' chains into its own. They are now listed as inserted pins.
* slack and exceptions, shift mode: ``reg_rst_n`` to ``csr_ack`` (-3.2348 ns) and ``core_rst_n`` to ``m2s_req_ready`` (-0.129 ns) were timed as port-to-port paths under the 1 ns reset bound, since in test mode the resets come straight from the pins. The shift mode now holds both resets released, as the tester does while it shifts, and each exception's reason comment now stands beside it alone.

Second run (``snoop_filter_route_4``)
-------------------------------------

The same command on commit ``e49bed1``, with the tracker of ``conflict_tracker_route_4`` (views and GDS; the top's GDS was merged again). Its checks as they ended::

    PASS  placement, size, design, structure, grid, parasitics, corners, crossings, exceptions, sdc, routing, lvs, power, bench, coverage, gatesim
    FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 485 pins over; worst _22503_/C 0.4618 ns (at most 0.32), _21768_/C 0.4612 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        26 of 33 items passed
        fail setup/func/SS: -0.014016 ns (at least 0), g_pass[0].u_queue.push_request[4]$_DFF_P_/QN to _27972_/ENA; 1 of 16310 endpoints miss
        fail hold/func/SS: -0.010875 ns (at least 0), u_bank2/result_request[28] to g_result[2].u_buffer.entries[0][28]$_DFF_P_/D; 84 of 16272 endpoints miss
        fail hold/func/FF: -0.022702 ns (at least 0), m2s_req_data[15] to u_ingress.skid_request[15]$_DFF_P_/D; 66 of 16272 endpoints miss
    FAIL  clocks       11 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.067193 ns (at most 0.0588), birsp_data[1]$_DFF_P_/CLK at 0.815, mean 0.7478; 218 of 5124 port registers over
        fail slew/func/TT: 113.25 ps (at most 60), birsp_valid$_SDFF_PN0_/CLK; 49 of 5194 pins over
    FAIL  constrained  18 of 19 items passed
        fail crossings/func: core_clk to reg_clk: no bound on the paths to _27966_/SE, _27967_/SE and 66 more
    FAIL  macros       10 of 11 items passed
        fail lef/conflict_tracker: 10 differences from the LEF that the layout was made with: the obstructions on LVTN, ... and 5 more
    FAIL  ir           1 of 2 items passed
        fail drop/VSS: 7.9923 % (at most 2), 55.9 mV at g_bank_gate[2].u_gate.u_cell (206.577, 90.72)

(The shift mode and the typical and fast corners repeat the slew and hold items with the figures in ``signoff/pending``.)
The four items mended after the first run now pass: structure, crossings (6 of 6), the exceptions' reasons and paths (3 of 3), and the shift mode's output budgets.
The run ended after 2 h 20 min (its DRC alone took 8,410 s with 4 workers on 168 windows)::

    SIGNOFF FAIL snoop_filter (not signed off): 19 passed; failed: equiv, rtl, macros, ir, drc, slack, clocks, electrical, constrained, levels
    ERROR rtl / equiv: [[inserted]] ports: u_bank*/scan_in* matches no port of the final netlist
    fail rule/M6.W.2: 163 of 'Max. vertical width of M6 : 640nm'
    fail rule/M7.W.2: 131 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V7.M7.EN.1: 2 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (125.04, 66.56), (287.04, 66.56)
    fail rule/V8.S.1-2: 21025 of 'Min. spacing between V8 : 57.nm' (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
    fail levels/conflict_tracker: no run of its own has judged this GDS

Mutants (2 of 2), gate-level simulation (24 of 24), LVS and the goals passed.
The inserted-pin entry for the banks' ``scan_in`` stopped equivalence and the RTL comparison: ``[[inserted]]`` takes ports only. It is taken out again, so those two checks fail as in the first run, on the 8 bank scan inputs, under pending rows. The DRC markers lie in the top's power grid on M6 to M8. The pending rows for the items of this paragraph were written after the run and have not been matched by a run yet; those for slack, electrical, clocks and constrained were matched by a run with ``--only slack,electrical,clocks,constrained`` (``build/signoff/snoop_filter.s7open``).

What the misses come from, as read in the reports:

* Data slew: C inputs of wide nets in the top logic, up to 0.46 ns. The top skips the repair after global routing (DPL-0036 there), and threshold swaps on the routed top mended 294 of 779 pins (``runs/snoop_filter_route_2.rst``).
* Hold at the slow and typical corners: bank result outputs into the result buffer registers. Flat timing of the same paths, with the banks' netlists and parasitics instead of their views, reads +7.6 ps at the slow corner, so the views are pessimistic here by about 18 ps.
* Hold at the fast corner: ``m2s_req_data`` into ``u_ingress.skid_request``, -22.7 ps (flat timing -13.4 ps); these port registers are late on their branch (port skew up to 67.2 ps).
* IR drop: the worst instances are the root clock gates ``g_bank_gate[0..3]``, ``u_top_gate`` and ``u_tracker_gate``, side by side in the row at y = 90.72 um, the first row above the tracker; the drop falls off along that row on both sides of x = 200 to 212 um. How the grid feeds that row has not been read yet. VDD reads 1.48%.
* ``scan_en`` reaches logic with no port buffer: the flow's ``buffer_ports`` skips inputs under case analysis.
* The unbounded crossings are the scan enable's paths to the 66 ``reg_clk`` flops of the register port and their lockup latch, cut by a false path since commit ``6081b89``.

Own checks on these databases
-----------------------------

``make check-...`` on the final databases, the final netlists and the sign-off folders of ``tag_bank_route_5``, ``conflict_tracker_route_4`` and this run:

* four-state simulation: 14 outputs known from cycle 1; floorplan: die 414.180 x 191.160 um (2.17), channels 11.832 and 9.708 to 9.732 um, bank 52.5%, tracker 49.0%; SLVT share 0% at every level; scan shift: bank 1337 and 1336, tracker 732 and 733, top 2717 and 2718 per chain through the partitions; bench figures: hit latency 9 cycles. All pass.
* idle power: standard cells 1.2193 mW idle against 33.6744 mW under the workload, 3.6% (at most 15%); gating share: bank 97.2%, tracker 96.1%, top 98.4%. Both pass.
* flat timing, every level's netlist and parasitics in one sta session: func at the slow corner, setup -63.3 ps from ``u_tracker/track_grant`` through the top into ``u_bank2/wr_set[217]``, hold +7.6 ps; func at the fast corner, setup +342.6 ps, hold -13.4 ps (``m2s_req_data[15]`` into ``u_ingress.skid_request[15]``); shift at the slow corner, +192.7 ps and +7.6 ps; shift at the fast corner, +572.1 ps and -13.4 ps. Three of the four fail.
* IR share: not run before landing; it reads the top's ``report.json``, which the run wrote at its end.

The flat timing script looked for flops whose clock net an ICG drives directly, which no flop is after the tree, so on these netlists it stopped with "no flop behind a clock gate found". It now traces each clock pin back through buffers and inverters to the gate (``scripts/checks/flat_timing.tcl``), and finds 202 sampled flops with timed inputs at each mode and corner.
