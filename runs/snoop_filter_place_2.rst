Top placement with constant BISnp bits driven in the top
========================================================

The first placed top (``snoop_filter_place_1``) met timing but failed the early sign-off on 32 unconstrained endpoints:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
           fail endpoints/func: 32 endpoints are unconstrained: s2m_bisnp_data[34]$_DFF_P_/D, s2m_bisnp_data[34]$_DFF_P_/SI, ...

Bits [49:34] of the BISnp are the address bits [51:40], which are zero because the filter covers [39:6], and the opcode, which is always BISnpInv.
The tracker drives them from constants, so its Liberty view has no arcs for those pins, and the top's output flops behind them were timed in no mode.
The top now drives the 16 bits as constants and registers only the others (``rtl/bisnp_credit.sv``).
The outputs are listed as constant in the sign-off configuration with that reason.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps, slow)
     - Hold (ps, fast)
     - Cells
     - Early sign-off
   * - ``snoop_filter_place_1``
     - +2.6
     - +2.4
     - 17,533
     - constrained 17 of 19
   * - ``snoop_filter_place_2``
     - +6.8
     - +8.3
     - 17,214
     - lock, taps, exceptions, constrained 19 of 19, sdc 23 of 23

Not checked here: routing, the clock tree, and the views, which are still placement-stage estimates with ideal clocks.
