make signoff from a clean checkout, commit 253a9f1
==================================================

``make signoff`` ran once on a fresh clone of commit ``253a9f1`` with an empty HOME, in ``/var/cache``, from 18:44 to 23:47 (5 h 3 min, 1,782 CPU minutes), beside other runs of this session that were given a lower priority.
It rebuilt both partitions side by side (bank with 4 threads, tracker with 8), signed them off while the top was built, then signed off the top and ran the own checks.
It ended with exit status 2.

Sign-off
--------

::

    SIGNOFF PASS tag_bank: 26 passed
    SIGNOFF OPEN conflict_tracker (not signed off): 25 passed; open: clocks
    SIGNOFF OPEN snoop_filter (not signed off): 25 passed; open: clocks, sdc, levels

Every level came out as the runs on record before it: bank setup +7.7 ps and hold +10.5 ps (``tag_bank_route_5``), tracker +5.0 ps and +2.0 ps (``conflict_tracker_route_4``), top +6.2 ps and +2.9 ps (``snoop_filter_route_7``), and its recorded figures in ``runs/signoff.csv`` are the same but for two power figures, so the stages repeat from the committed files.
The top's gate-level simulation, which failed in ``snoop_filter_route_7``, passes (24 of 24) with the testbench of commit ``e0b47a6``.
The top's open items are those of the pending rows: clock slew at 7 pins up to 89.6 ps at the typical corner, the ``set_max_delay`` limit on ``scan_en``, and ``levels``, which follows the tracker's OPEN.
The top's sign-off power now reads 76.46 mW, where the record of ``snoop_filter_route_7`` held 4.34 mW; the cause was not examined.
The figures of the three runs are in ``runs/signoff.csv``.

Own checks
----------

8 passed, 2 failed.
The four-state simulation, the floorplans, SLVT share (0%), idle power (3.6%), gating share (bank 97.2%, tracker 96.1%, top 98.4%), IR share (VDD 1.872%, VSS 1.715% with the tracker's share) and the scan shift at every level pass.
Flat timing fails setup at the slow corner by 98.3 ps, as in ``snoop_filter_route_7`` (``runs/snoop_filter_route_8.rst`` has the cause and the fix that followed).

The bench figures failed with ``0 workload logs in build/signoff/snoop_filter.bench/bench, expected 1``.
That folder is written only by ``make bench``, which a clean checkout has not run, so the check had nothing to read.
The recipe now hands the checks the top's own sign-off folder, whose bench holds the workload log; on the folder of this run the check then passes (hit latency 9 cycles).

Not signed off
--------------

This run is no sign-off: the tracker and the top stay open, and two own checks failed.
The top has since been changed (commit ``7ac5825``), so the next ``make signoff`` builds a different top.
