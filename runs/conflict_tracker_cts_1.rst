Tracker clock tree: what its slew and skew misses come from
===========================================================

The tracker's whole run ``conflict_tracker_route_4`` misses clock slew at the typical corner (15 pins up to 106.1 ps against 60 ps) and port register skew at the slow corner (64.4 ps against 58.8 ps at 28 key registers of ``entries[4]``).
We read the routed database and the sign-off SPEF of that run, and tried two settings of the tree builder on the placed database, in scratch folders with 3 threads.

What was read
-------------

The 15 pins sit on 6 leaf nets of gated trees, each driven by a BUFx24, the largest buffer, with 9 to 12 flops::

    allocate_key[0]/CLK            106.0 ps   clknet_3_2_0__26535_      BUFx24, 9 pins
    entries[42].u_entry.key[31]    75.5 ps    clknet_2_3__leaf__26217_  BUFx24, 10 pins
    de_bank[0]/CLK                 68.8 ps    clknet_3_2__leaf__26537_  BUFx24, 10 pins

Their flops are spread over up to 60 um: ``clknet_3_2_0__26535_`` drives its buffer at (70.9, 44.8) um and ``allocate_key[0:1]`` at x = 17 um.
The routed leaf carries 3.6 kOhm and 22 fF in the SPEF.
The tree builder sizes these leaves by the buffer's capacitance limit, with the clock wires estimated on M5 (``flow/cts_wires.tcl``), while the leaves route on M4 and below.
Of the tracker's 1,961 clock nets, 294 have sinks spread over more than 40 um (half-perimeter), most of them roots and trunks of the 532 gated trees.

Trials
------

.. list-table::
   :header-rows: 1

   * - Setting added to ``CTS_ARGS``
     - Clock nets over 40 um
     - Estimated slack after the tree's repair
   * - none (``conflict_tracker_route_4``)
     - 294
     - setup +19.0 ps, hold +14.6 ps
   * - ``-sink_clustering_max_diameter 30``
     - 296
     - setup +13.8 ps, hold +14.6 ps
   * - ``-sink_buffer_max_cap_derate 0.003``
     - 294 (the database came out byte for byte the same)
     - setup +19.0 ps, hold +14.6 ps

Neither setting reaches the gated trees' leaves, which the tree builder clusters by capacitance and not by diameter.
Neither was taken further.

Next
----

The leaves need either a clock wire estimate that matches the layers they route on, for the tracker's tree alone, or a step after the tree that splits a leaf whose sinks lie far apart, with its latency matched for the port registers.
Any change to the tracker's tree also changes its views, so the top must be placed and routed again after it.
