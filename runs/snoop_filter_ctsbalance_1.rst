Partition clock pins set from the views' latency
================================================

The tree builder decides where the partitions' root gates take their clock, so a different shape of the root moved the banks' clock 71.5 ps in ``snoop_filter_slewtrial_1``.
``flow/snoop_filter/post_cts.tcl`` now sets each partition's clock pin after the tree from the mean arrival at the top's own ``core_clk`` registers and the partition's internal latency, which the view session writes.
Run ``snoop_filter_ctsbalance_1`` tried it in scratch: the tree step of the top (``do-cts`` of the flow) on the placed database of ``snoop_filter_route_12``, with views of that run's partitions written by the new view script (bank latency 370.3 ps, tracker 397.5 ps at the slow corner).
The placed database keeps the SDC written at its placement, with the old ``scan_en`` multicycle, so the repair after the tree spent its effort on ``scan_en`` endpoints, and its slacks are not those of a rebuilt top.

First, every partition balanced to the top (skew budget 0), placement parasitics::

    [INFO FLW-0961] Top registers arrive at 836.0 ps on average after the tree.
    [INFO FLW-0962] u_bank0 clock pin from 419.5 to 469.1 ps against 465.7 ps (internal latency 370.3 ps), gate raised 0 levels, 4 delay buffers.
    [INFO FLW-0962] u_tracker clock pin from 389.0 to 431.1 ps against 438.5 ps (internal latency 397.5 ps), gate raised 0 levels, 3 delay buffers.

The worst path then ran from ``u_bank0/result_valid`` through the four-bank OR into ``u_tracker/result_ecc_uncorrectable`` and missed by 80.6 ps (OpenSTA on the result, slow corner).
The bank's clock to output was 598.9 ps, 229 ps after its registers, within the 250 ps of the port budgets, and the tracker's setup arc 275 ps, within its share, but the top took 278 ps for the OR and about 150 um of wire where the budgets give it 200 ps.
In ``snoop_filter_route_12`` the tree had happened to clock the banks' registers 37 ps before the top's and the tracker's 33 ps after, which gave that path 70 ps and let it close.

With skew budgets of -35 ps for the banks and +35 ps for the tracker (Snoop filter specification, Clock skew budgets)::

    [INFO FLW-0962] u_bank0 clock pin from 419.5 to 426.3 ps against 430.7 ps (internal latency 370.3 ps, skew budget -35 ps), gate raised 0 levels, 2 delay buffers.
    [INFO FLW-0962] u_tracker clock pin from 389.0 to 473.9 ps against 473.5 ps (internal latency 397.5 ps, skew budget +35 ps), gate raised 0 levels, 5 delay buffers.

the same path read -73.2 ps on this placement, whose result wires still carry the BUFx2 drivers (183 ps of slew) that placement gave them under the old views.
Whether a rebuilt top closes it is not known from this run.
The mean insertion delay at the top's registers was 836.0 ps.
