First placement of the top
==========================

The top was placed at 850 MHz with the partitions as macros, from views written from the placed partitions.
The slow corner meets the placement target with +2.6 ps of WNS after the test-mode constraint was fixed.
Five runs led there, and each of the first three failed in a different way.

Fences in detailed placement
----------------------------

The first run stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 49 instances:
   [INFO DPL-0035]  input101
   ...
   [ERROR DPL-0036] Detailed placement failed.

The failed cells were the port buffers of the west pins and a few inverters, all inside the west fence and none of them in its group.
Global placement had put them there, but the legalizer keeps cells that are not in a group out of a fence.
``flow/snoop_filter/release_fences.tcl`` now removes the groups and regions after global placement, so the fences steer global placement only.

Reset bypass in the functional mode
-----------------------------------

The second run placed, but setup repair stopped on a path it could not mend::

   final |  5 |  118 |  4 |  1 |  2 | +0.0% | -3601.187 | -6733.4 | -6445.9 | 105 | csr_ack
   [WARNING RSZ-0062] Unable to repair all setup violations.

   csr_ack (output)        -3000.00   602.32 -3602.32 (VIOLATED)
   mc_req_valid (output)     671.00   910.12  -239.12 (VIOLATED)

``test_mode`` was free in the functional mode, so the reset synchronizers' bypass joined ``reg_rst_n`` to ``csr_ack`` and ``core_rst_n`` to the other outputs that the reset gates.
Those paths fell under ``set_max_delay 1000`` from the reset pins, less the output budget of 4000 ps, which asks for -3000 ps.
The repair worked on that path first and left the real ones, such as ``mc_req_valid`` at -239 ps.
The SDC now holds ``test_mode`` at 0 in the functional mode and at 1 in the shift mode.

Setup repair
------------

The third run reached the setup repair after detailed placement at -120.5 ps on 937 endpoints, the worst of them a scan enable behind the ``scan_en`` tree, and left none::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -120.526 | -120.5 | -43884.8 | 937 | g_queue\[0\].u_queue.entries\[3\]\[18\]$_DFF_P_/SE
   final |  6 | 25 |  0 |  0 |  0 | -0.0% |    1.451 |    0.0 |      0.0 |   0 | g_queue\[3\].u_queue.entries\[0\]\[25\]$_DFF_P_/SE

Supply pins
-----------

The flow's CI checks on that database found no terminals on the supplies::

   [ERROR PSM-0025] VDD does not contain any terminals
   CI FAIL: check_power_grid on VDD: PSM-0025

The core grid now makes its M9 straps the die's supply pins.
The fourth run gave the same placement and timing, and ``check_power_grid`` finds all shapes of both nets connected.

Synthesis without views
-----------------------

CI writes the top's netlist without placing the partitions, so synthesis now takes only the partitions' ports from their RTL and no longer reads their views.
The netlist is the same (14,110 cells with the five partitions, 2,099 um2).
The fifth run placed it against the tracker as placed again meanwhile, whose views were written anew::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -106.643 | -106.6 | -21977.0 | 610 | g_result\[3\].u_buffer.entries\[0\]\[80\]$_DFF_P_/SE
   final | 12 | 12 | 0 | 0 | 0 | -0.0% | 4.587 | 0.0 | 0.0 | 0 | s2m_bisnp_data\[34\]$_DFF_P_/SE

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clocks)
     - Second run
     - Fourth run
     - Fifth run
   * - WNS
     - -3602.3 ps
     - +1.0 ps
     - +2.6 ps
   * - TNS
     - -6529.8 ps
     - 0
     - 0
   * - WNS of the core_clk group
     - -239.1 ps
     - +1.0 ps
     - +2.6 ps
   * - Hold WNS, fast
     - +1.8 ps
     - +2.6 ps
     - +2.4 ps
   * - Cells
     - 17,498
     - 17,523
     - 17,533
   * - Cell area
     - 2,559 um2
     - 2,557 um2
     - 2,558 um2

The worst paths are now ``scan_en`` to the scan enables of the port and queue registers (+2.6 ps).
The worst register path runs from the input register through the bank hash and the queue full test back to the skid flop (+34.7 ps, +7.5 ps in the fourth run).

Early sign-off
--------------

``signoff run signoff/snoop_filter.toml --early build/snoop_filter/placed.odb`` passes lock, placement (taps), exceptions and sdc, and fails constrained::

   fail endpoints/func: 32 endpoints are unconstrained: s2m_bisnp_data[34]$_DFF_P_/D, s2m_bisnp_data[34]$_DFF_P_/SI, ...

Bits 34 to 49 of the tracker's ``bisnp_data`` are constants inside the tracker (the upper address bits and the opcode), so its Liberty view has no arc for them.
The top still registers them in the BISnp output register, whose 16 flops then have unclocked data.
This is left to the RTL, since a case analysis on the tracker's pins in the top's SDC would restate the tracker's contents.
