Top on rebuilt partitions: a clock net round u_bank0, the edge strips closed, and the hold repair's routing
===========================================================================================================

The partitions and the top were built again on a new machine with the flow and RTL of commit ``a9dcf70`` (``tag_bank_route_8``, ``conflict_tracker_route_12``, 8 threads for the top).
``make signoff`` from a clean checkout of that commit had failed the top on these items:

::

    snoop_filter:electrical:slew/func/SS: 58 pins over; worst birsp_ready$_SDFF_PN0_/D 1.22 ns (at most 0.32), u_ingress.skid_request[0]$_DFF_P_/D 1.007 ns (at most 0.32)
    snoop_filter:slack:setup/func/SS: -0.11681 ns (at least 0), skid_valid$_SDFF_PN0_/QN to _28430_/ENA; 196 of 16380 endpoints miss, by 3.5 ns in all
    snoop_filter:slack:hold/func/FF: -0.099563 ns (at least 0), m2s_birsp_data[20] to u_ingress.birsp_port_data[20]$_DFF_P_/D; 30 of 11080 endpoints miss, by 2.303 ns in all
    snoop_filter:clocks:port_skew/func/SS/core_clk: 0.31703 ns (at most 0.0588), u_ingress.birsp_port_data[6]$_DFF_P_/CLK at 1.068, mean 0.7506; 78 of 481 port registers over

The build of this record reproduced the tree of that run (``Top registers arrive at 798.9 ps on average after the tree``, the same in two builds) and was stopped during the repair at global routing, at -219.4 ps of setup (``m2s_req_ready``) after 410 iterations.

Cause
-----

The tree's database was timed with placement parasitics and again after a global route of its own (slow corner, flow STA).
The mean clock arrival at the top's registers went from 801.7 to 872.5 ps, but the west BIRsp input registers went from 852.2 to 1,277.0 ps:

::

                                                   placement    global route
    clkbuf_1_0_1_core_clk_regs/Y, load             52.4 fF      106.9 fF
    on to clkbuf_3_1_0_core_clk_regs/Y             93.2 ps      459.5 ps
    u_ingress.birsp_port_data[6]$_DFF_P_/CLK       852.4 ps     1277.0 ps

- ``clkbuf_1_0_1_core_clk_regs`` stands in the top logic at (141.0, 118.9) um and drives seven leaves, three of them in the west channel at x = 52 to 77 um, where ``flow/clock_leaves.tcl`` had moved them (up to 98.0 um) to their registers.
- Global routing gave that net 295 um of M4 and 204 um of M5. Its guides run north through the top logic to the die's north edge, west along the strip above ``u_bank0`` (y = 190 um, x = 0 to 124 um), down the strip at the west edge and into the channel: about 500 um, for pins 180 um apart.
- Those strips were to be closed to global routing by a capacity adjustment of 1.0 over their boxes (``flow/snoop_filter/global_route.tcl``), but routes still ran through them with no overflow reported. How full the channel is was not measured; closed by obstructions, the strips leave an overflow of 33 (below).
- The late clock at the west port registers is behind the sign-off misses: the port skew item, the hold misses at the BIRsp and request inputs (the input delay is counted from the port registers' mean), and the slew misses at their D pins. In the tree's database the input buffer of ``m2s_req_data[0]`` was already an ``HB3xp67`` delay cell at x = 102 um driving ``skid_request[0]`` at x = 51 um, and ``m2s_birsp_data[20]`` passed two ``HB4xp67`` and an ``HB3xp67`` to its register.

Fix
---

The strips are closed by routing obstructions on M2 to M7 over the same boxes, which detailed routing keeps as well.
Scratch global routes of the tree's database (8 threads):

.. list-table::
   :header-rows: 1

   * - Strips
     - Overflow
     - Latest top register clock
     - Setup before repair
     - Hold before repair
   * - capacity adjustment (commit ``a9dcf70``)
     - 0
     - 1,277.0 ps
     - not read
     - -278.1 ps
   * - obstructions on M2 to M7
     - 33
     - 925.4 ps
     - -98.2 ps
     - -22.7 ps
   * - obstructions on M4 to M7
     - 16
     - 926.8 ps
     - -717.4 ps
     - -5.5 ps

The stage then ran with the obstructions on every layer: global routing ended with an overflow of 58 (3 horizontal, 1 vertical at most), its repair at -79.6 ps of setup (``g_queue[0].u_queue.push_request[62]``, 61 endpoints) and +15.1 ps of hold, and the routing after the repair with 16. Detailed routing ended with 0 violations after 14 min 41 s.

Timed with extracted parasitics before the repair stage of the routed database (flow STA, slow corner), setup was -123.1 ps and hold -33.7 ps, and the 475 port registers that a scratch script counts (registers on paths from the data inputs and to the data outputs) arrived at 808.3 ps on average, from 763.5 ps (``u_egress.slot_request[130]``) to 884.3 ps (``u_ingress.birsp_port_data[6]``): 76.0 ps late at the west BIRsp registers against the 58.8 ps allowed.
The worst setup paths were the request inputs, through the delay cells that the hold repair after the tree had put on them (``m2s_req_data[17]``: an ``HB4xp67`` of 237.8 ps and the port buffer as an ``HB3xp67`` of 246.4 ps at the slow corner, where they gave +107.8 ps of hold at the fast corner with placement parasitics).

Port register clocks (scratch, dropped)
---------------------------------------

A round of leaf changes on the routed database, timed with its extracted parasitics, fed each leaf whose port registers came more than 25 ps late on average from one level higher, and gave each that came more than 25 ps early a BUFx12f in front.
It raised 9 leaves and delayed 16, and detailed routing of the changed nets ended with 6 violations.
Its timer then read the farthest port register 124.0 ps from the mean, but the new buffers and their nets shared names, so 529 parasitic records of those nets were not read (STA-1652) and the figure is not sound.
The same rounds run at global routing, before its repair, raised nothing and delayed 2 leaves, but the repair then stopped with EST-0104 (inconsistent parasitics state).
Neither is in the flow.

Repair stage
------------

::

    [INFO FLW-0971] Routed, before swaps: setup -123.1 ps, hold -33.7 ps, 26 slew pins over.
    [INFO FLW-0971] Routed, after 175 swaps: setup -45.5 ps, hold -33.8 ps, 8 slew pins over.
    [INFO RSZ-0032] Inserted 24 hold buffers.
    [INFO FLW-0977] 186 nets changed by the hold repair.
    [INFO DRT-0199]   Number of violations = 471.

The hold buffers went in beside the port registers in the west channel, and detailed routing of the changed nets, with every other wire kept, stayed at 471 violations from its fourth iteration to its seventeenth (296 shorts, 126 end-of-line keep-outs, 23 metal spacings and others, mostly on M2, at x = 8 to 130 um in the channel and at the channel's mouth).
A sign-off run on that database was stopped after its timing checks: setup -45.3 ps at 7 endpoints (``u_bank1/result_valid`` to ``u_tracker/result_victim_address[15]``), hold -10.0 ps at 2 request inputs at the fast corner, 11 pins over the slew limit at the slow corner (347.5 ps at ``g_queue[0].u_queue.push_request[38]``), port register skew 64.6 ps at the slow corner only (28 of 481 over), and the ``scan_out`` ports without buffers.

``flow/route_reroute.tcl`` now follows the hold repair at the top: every signal net with a pin within 3 um of the box round the listed violations loses its wires, and detailed routing joins them again from their guides, for up to three rounds.
On a copy of that database, one round released 9,679 nets in (5.0, 84.8) to (190.5, 109.4) um and detailed routing ended with 0 violations after 13 min 52 s (6 threads).

Result
------

The repair stage ran again with ``flow/route_reroute.tcl`` after the hold repair (one round, 0 violations after 11 min), and the finish step wrote the GDS (flow report: setup -48.4 ps, hold -1.9 ps, 27,915 cells of the top's own, utilization 77.7%).

``signoff run signoff/snoop_filter.toml -j 8 --record``: ``SIGNOFF FAIL snoop_filter (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels``. The run read ``signoff/pending`` before its top rows were written. With them, ``signoff run --only slack,electrical,clocks`` gives ``SIGNOFF PARTIAL snoop_filter: open: slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``make signoff`` of ``a9dcf70``
     - This build
   * - Setup, slow corner
     - -116.8 ps, 196 endpoints (skid register to a queue clock gate)
     - -48.4 ps, 7 endpoints (``u_bank1/result_valid`` to ``u_tracker/result_victim_address[15]``)
   * - Hold, fast corner
     - -99.6 ps, 30 endpoints (BIRsp inputs)
     - -8.5 ps, 1 endpoint (``m2s_req_data[25]`` to ``u_ingress.skid_request[25]``)
   * - Pins over the 320 ps slew limit, slow corner
     - 58, up to 1.22 ns
     - 8, up to 330.6 ps (2 at the typical and fast corners, up to 325.1 ps at ``_28464_/CLK``)
   * - Port register skew, slow corner
     - 317.0 ps, 78 of 481 over
     - 66.1 ps, 28 of 481 over (typical and fast pass)
   * - Port buffers
     - ``scan_out`` without buffers
     - unchanged
   * - Routing, DRC, LVS, IR drop (1.48%), equivalence, gate-level simulation, coverage, mutants (29 of 30)
     - not listed there
     - pass

- Setup: the partitions' clock pins are set after the tree from placement parasitics (``u_bank1`` 398.3 ps, ``u_tracker`` 462.7 ps at the slow corner). After routing, ``u_bank1``'s pin arrives at 456.1 ps and the tracker's at 423.4 ps, so the bank's result reaches a tracker that is clocked 32.7 ps before the bank where the targets put it 62.7 ps after.
- Hold and the clock gate slew: the request input registers hang below clock gates ``_28463_`` and ``_28464_`` in the west channel, which ``clknet_leaf_0_core_clk`` reaches from the trunk over about 170 um (70.9 fF). ``skid_request[25]`` is clocked 109.0 ps after the input's reference register at the fast corner.
- The 8 data pins over the slew limit at the slow corner were not examined.

``make checks``, run as its steps on this build: four-state simulation, floorplan, SLVT, idle power (3.9%), gating share, bench figures, IR share and scan shift pass; flat timing fails (setup -46.5 ps, hold -13.7 ps, 10 slew pins at the slow corner).
The ECO what-if on this tree (``make whatif-snoop_filter``) fails after repair of the top's cells at ``mc_req`` out (-34.2 ps) and ``m2s_req`` in (-34.1 ps) (estimates). The ECO itself was not run on this base.
