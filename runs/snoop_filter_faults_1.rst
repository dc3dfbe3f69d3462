Four RTL faults at the ports and the register crossing
======================================================

Four faults were found at the block's ports and in simulations of the register port.
They were mended in one change (commit ``ecfc152``), with a test each in the project's testbench, and every level was built again (``tag_bank_route_7``, ``conflict_tracker_route_9``, ``snoop_filter_route_15``).

Hang within the traffic limit
-----------------------------

With at most 54 new requests outstanding, four hosts on hot sets in every bank, BIConflict with a withheld BIRsp, and phases without BISnp credits, the filter stopped for good: nothing was accepted, forwarded or snooped, OCCUPANCY read 56 entries in use, and every host of the other 55 entries had answered.

Cause: the scheduler issued a replay or a release only with a free tracker entry. A replay's victim can take the kept entry, and then no entry is free. An entry whose list was used is freed only by its release, so every entry waited; the kept entry waited for a BIRsp that its host withheld until its BIConflict had left, and that BIConflict waited at the input behind new requests that waited for entries.
A release sends no result and allocates no entry, so it now issues with no credit, and the tracker picks an entry with a list only while an entry is free, so a replay that would wait never holds back a release (``rtl/issue_scheduler.sv``, ``rtl/tracker_replay.sv``).
The derivation of the limit (Snoop filter specification, BIConflict and the traffic limit) now counts entries that wait for a replay: each needs an outstanding request of its own, so a hang still needs 55.

The protocol models carry the rule under a switch (Protocol models, Releases). With the old rule the message model reaches the hang at 1 host, 3 requests, 5 entries and 3 replay slots (26.5 million states, 494 s), which is past the five-minute bound of ``make model``; the mended rule at that size searched 83.4 million states without error, and its liveness proof did not finish.

Register port
-------------

- Power-up: with ``reg_clk`` not yet running and ``request_level`` powered up high, the core half took the level as a request after its own reset and performed an access with the holding registers' power-up contents (a power-up write of 1 to address ``0x00`` left CONTROL at ``4'h1`` after both resets). The core half now sees the reg_clk half's reset through a reset synchronizer of its own (``u_port_ready``), which asserts without a clock edge, and makes no access until that half is out of reset.
- Core reset during a read: the reset cleared ``ack_level`` while the reg_clk half was still taking the acknowledge, the core performed the read again after the reset, and ``read_data`` changed 0.104 ns before the ``reg_clk`` edge that took it. ``ack_level`` is now reset with the reg_clk half and not by ``core_rst_n``, so an access that the core has acknowledged is not performed again after the reset, and ``read_data`` stays until the next request.
- OCCUPANCY: the highest field was loaded a cycle after the count rose. The read now returns the larger of the present count and the recorded highest.

Tests
-----

The tests were written from the specification and the fault descriptions by someone other than the RTL's author.
The sign-off command allows 12 bench runs, and there were 12, so each test runs at the end of the run it belongs with and can run alone with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - RTL before ``ecfc152``
     - RTL of ``ecfc152``
   * - ``hang_limit`` (``stall``): the hang built directly within the limit, then 30,000 cycles of hot sets, BIConflict with withheld BIRsp and phases without credits
     - ``filter stopped at cycle 1062, nothing accepted, forwarded or snooped for 4000 cycles with 50 new requests outstanding``, OCCUPANCY ``002c3838``
     - pass
   * - ``register_power_up`` (``reset_min``): 24 starts with ``reg_clk`` stopped inside an access, both resets, ``reg_clk`` back after 0 to 15 ns or up to 3 us
     - ``ECC_INJECT reads 00007f70 after both resets`` and CONTROL failures (346 lines)
     - pass
   * - ``read_core_reset`` (``core_reset``): core reset 8 to 38 ns after ``csr_req``, 4.704 to 12.8 ns long, four clock phases
     - the result depends on the reset's length (``0000000f`` up to 11.76 ns, ``00000003`` at 12.8 ns)
     - pass
   * - ``occupancy_peak`` (``registers``), and a check on every OCCUPANCY read
     - ``OCCUPANCY reads 00010001, highest 0 below 1 entries in use``
     - pass

The bench's simulation time went from 5.7 s to 11.5 s.
In the bench, RTL runs start from zeros, so ``register_power_up`` reaches power-up states by stopping ``reg_clk`` inside an access rather than from random flop values.
No random seed of the soak part hung the old RTL in 108 runs of 100,000 cycles, so the directed part is the one that shows the fault.
The reference model forwards a BIConflict whose lookup finds a double-bit error without poison, where the interface note now says that the filter sets it; no test reaches that case.

Crossing
--------

The crossing reason for ``read_data`` and ``read_error`` in ``signoff/snoop_filter.toml`` now says that the core half writes them only when it performs an access, which needs a new request after the reg_clk half has taken and dropped the acknowledge of the one before.
