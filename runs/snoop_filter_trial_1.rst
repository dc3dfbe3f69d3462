Top trials after the port changes: tree, hold buffers and global routing
========================================================================

We ran the changed top (port inputs reach no gate enable, commit ``9baa9d8`` and its SDC follow-ups) through placement, the tree and global routing in scratch copies, with 3 threads, while the partitions were rebuilt.
The partition timing views were those of the first routed partitions (``tag_bank_route_1``, ``conflict_tracker_route_1``), so every slack below is an estimate.
Three trials were run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Die and partitions
     - Hold buffers after the tree
     - Setup after the tree
     - Global route
   * - 1
     - 369.414 x 179.28, old partition LEFs, BUFx2 for hold
     - 6,808
     - -282.9 ps (``scan_in[7]`` into a ``reg_clk`` flop)
     - overflow after 30 extra iterations, stopped
   * - 1b
     - as 1, HB cells allowed
     - 4,265 (``HB4xp67``)
     - -282.9 ps
     - not run
   * - 2
     - 377.46 x 191.16, grown bank and square tracker (116.1 um) from their placed databases
     - 1,954
     - -71.4 ps (bank results into the tracker)
     - 19,600 overflow on 8,388 cells after 15 extra iterations, stopped

Port paths after the tree in trial 1, at the base budgets::

    PORT m2s_req_valid     +235.2 ps
    PORT mc_req_ready      +212.6 ps   (u_egress.head, was -325.3 ps in snoop_filter_ecowhatif_1)
    PORT m2s_birsp_valid   +202.9 ps
    PORT s2m_bisnp_credit   +26.5 ps   (-30.5 ps in trial 2, through an HB4xp67 of 115 ps)

What each trial decided:

* Trial 1 showed that the SDC let a ``reg_clk`` copy of the ``scan_en`` input delay reach ``core_clk`` flops under the 1 ns crossing bound (-1,317 ps at placement), since ``-through`` a start port did not match. The copy is gone, and ``scan_en`` has 9.4 ns to the ``reg_clk`` flops by ``set_max_delay -from``. ``scan_in[7]`` feeds the ``reg_clk`` head of chain 7 and is now timed against ``reg_clk``.
* The top's scan links took 6,808 BUFx2 for hold, three quarters of them in the top logic north of the tracker. With the HB cells allowed (trial 1b) 4,265 cells did it, so the top and the tracker now use them.
* In trial 2 the congestion sat in the gaps beside the tracker and at the channel mouths (bins at x = 100 to 160 and 220 to 280 um, y = 80 to 120 um). The square tracker stood 27 um above the channels, so the 274 signal pins of each south bank and the port wires from the channels all ran north through the 8 um gaps. The tracker is now as tall as a bank (149.58 x 89.1 um) and the die 410.94 x 191.16 um (design review, finding 35).
* In trial 2 the credit input crossed six gates to the credit counter and an HB delay cell, and missed by 30.5 ps. The credit pulse now passes a port register.

The bank results into the tracker (-71.4 ps in trial 2, about 280 ps in the top against a share of 200 ps) were not changed. They are judged again on the routed views.
