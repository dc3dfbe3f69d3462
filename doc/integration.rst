Snoop filter integration note
=============================

This note is for the chip team that places ``snoop_filter``.
It gives what the block needs at its boundary and what it promises there, for both revisions: the base and the ECO revision, which moves the memory-controller request pins and tightens two budgets.
The ports, formats and protocols themselves are in the Snoop filter interface note.

Status: neither revision is signed off at this writing (README, Status).
Figures below name the run that made them; a figure from placement parasitics or an abstract view is marked as an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Use
   * - ``core_clk``
     - west edge, in the channel between ``u_bank0`` and ``u_bank1``
     - 1176 ps (850 MHz) in function, 10 ns in scan shift
     - the core, both partitions
   * - ``reg_clk``
     - north edge
     - 10 ns
     - the register port

The clocks are asynchronous to each other. The register handshake crosses between them through two-flop synchronizers, each crossing bounded to 1 ns (Snoop filter specification, Clocks and resets).
Clock uncertainty in the constraints: 35 ps for setup and 8 ps for hold, on both clocks.

The port budgets are measured from the mean clock arrival at the block's own registers, not from the clock pin.
That arrival is the block's insertion delay: 868.2 ps on average at the top's ``core_clk`` registers after the tree of ``snoop_filter_route_14`` (slow corner, placement parasitics, estimate).
The chip's clock tree must deliver the launching and capturing registers outside the block at that same arrival, or the budgets shrink by the difference.
Inside, each partition's clock pin is set from its view's internal latency so that its registers arrive with the top's (banks 35 ps earlier, tracker 35 ps later, Snoop filter specification, Clock skew budgets).

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low, assert asynchronously and leave through two-flop synchronizers inside the block.
``core_rst_n`` must stay low for at least 4 ``core_clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles; neither needs edges of the other clock.
After ``core_rst_n`` the banks clear their tags (about 260 cycles) before ``m2s_req_ready`` and ``m2s_birsp_ready`` rise (Snoop filter interface note, Resets).
From the pin, each reset must reach every register within 1 ns (``set_max_delay 1000 -ignore_clock_latency``), and has no hold check.
In test mode (``test_mode`` high) the synchronizers are bypassed and the resets come straight from the pins.

Port budgets
------------

A budget is the part of the 1176 ps ``core_clk`` cycle that the outside takes: for an input, the delay from the outside register's clock to the pin; for an output, the delay from the pin to the outside register's capture, its setup included.
The block meets the rest of the cycle. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 5 fF load.
The budgets are the specification's targets, held by the locked limits of the block's sign-off; the constraints are ``constraints/snoop_filter.sdc``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Base (ps)
     - ECO revision (ps)
   * - ``m2s_req_valid``, ``m2s_req_data``
     - in
     - 470
     - 590
   * - ``m2s_req_ready``
     - out
     - 470
     - 590
   * - ``m2s_birsp_valid``, ``m2s_birsp_data``, ``s2m_bisnp_credit``
     - in
     - 530
     - 530
   * - ``m2s_birsp_ready``, ``s2m_bisnp_valid``, ``s2m_bisnp_data``
     - out
     - 530
     - 530
   * - ``mc_req_ready``
     - in
     - 470
     - 590
   * - ``mc_req_valid``, ``mc_req_data``
     - out
     - 470
     - 590
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in, ``reg_clk``
     - 4000
     - 4000
   * - ``csr_ack``, ``csr_rdata``, ``csr_error``
     - out, ``reg_clk``
     - 4000
     - 4000
   * - ``test_mode``, ``scan_in[6:0]``
     - in
     - 470
     - 470
   * - ``scan_in[7]``
     - in, ``reg_clk``
     - 470
     - 470
   * - ``scan_out``
     - out
     - 470
     - 470

``scan_en`` is a static test input: in function it must reach every scan flop and clock gate within 1 ns of the pin and has no hold check; the tester changes it only while the functional clocks are stopped.
Inside the block every partition input is held to 100 ps of transition (Snoop filter implementation, Clocks and constraints).

Pins
----

The signal pins stand on M4 and M6 on the west edge, on M4 on the east edge, on M5 on the north edge and, in the ECO revision, on M7 on the south edge, placed by ``flow/snoop_filter/pins.tcl`` in these groups:

- West edge, in the 11.8 um channel between ``u_bank0`` and ``u_bank1``, from north to south: ``m2s_req_valid``, ``m2s_req_ready``, ``m2s_req_data``; ``core_clk``, ``core_rst_n``; ``m2s_birsp_valid``, ``m2s_birsp_ready``, ``m2s_birsp_data``; ``s2m_bisnp_credit``, ``s2m_bisnp_valid``, ``s2m_bisnp_data``.
- East edge, in the channel between ``u_bank2`` and ``u_bank3``, from north to south: ``mc_req_valid``, ``mc_req_ready``, ``mc_req_data`` (base only).
- North edge, above the top's own logic (x from 202.5 to 211.6 um in ``snoop_filter_route_14``), from west to east: ``scan_in[3:0]``; ``reg_clk``, ``reg_rst_n``; ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``; ``csr_ack``, ``csr_error``, ``csr_rdata``; ``test_mode``, ``scan_en``, ``scan_out``; ``scan_in[7:4]``.
- ECO revision: the 98 ``mc_req_`` pins stand on the south edge on M7, below the gap between ``u_tracker`` and ``u_bank3``, from west to east ``mc_req_valid``, ``mc_req_ready``, ``mc_req_data[0]`` to ``[95]`` (``eco/README.rst``, Pins, with the track of each). Every other pin keeps its place and order.

The exact coordinates are in each revision's LEF.

Power
-----

The supply pins are the M9 straps (``VDD``, ``VSS``), 1.6 um wide at a pitch of 21.6 um, over an M8 mesh (``flow/snoop_filter/pdn.tcl``). M8 and M9 carry power only; signals use M2 to M7 at the top and M2 to M6 in the partitions.
The static IR drop limit of 3% per rail is shared as 2% for the top and 1% inside each partition. Last whole runs: top 1.22% on VSS and 1.41% on VDD (``snoop_filter_route_12``, previous partitions), bank 0.27% (``tag_bank_route_6``), tracker 0.53% on each rail (``conflict_tracker_route_8``), each from ideal supplies at its own pins.

Scan and test
-------------

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``, each through a segment of the top's flops, a chain of one bank and a chain of the tracker, balanced within one flop.
Chain 7 starts with the 66 ``reg_clk`` flops and a lockup latch (``scan_lockup_7``). In shift, ``scan_en`` and ``test_mode`` are high, both resets are held released, and the shift clock period is 10 ns.
``SDFHx1`` has only QN, so each chain inverts at every flop; the chain maps (``scan_chains.txt`` of each level's results) give the order, and ``make check-scan-shift`` simulates a shift on each final netlist.
In function ``scan_out`` follows the last flop of its chain and has no meaning.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - ECO revision
   * - ``mc_req_`` pins
     - east edge, M4
     - south edge, M7
   * - ``m2s_req`` and ``mc_req`` budgets
     - 470 ps
     - 590 ps
   * - Netlist
     - as built
     - equivalent to the base; only the top's combinational cells on the request paths are added, moved or resized (at most 4% of the top's own cells)
   * - Clock tree, partitions, outline
     - as built
     - unchanged

Views
-----

``make`` builds each level's database and GDS (``build/LEVEL/final.odb``, ``final.gds``), and the partitions' LEF and Liberty per corner (``build/LEVEL/views``, from the routed database and its extracted parasitics, one session a corner, input pins limited to 100 ps).
The Liberty views are abstracts and count as estimates wherever the top's figures rest on them; the SRAM views have no layout and a model of their own.
A single target that writes the hand-off set for both revisions (GDS, database, LEF, Liberty, netlist, SPEF per corner, SDC per mode) is not written yet.
