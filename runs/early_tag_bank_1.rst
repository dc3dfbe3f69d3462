Early sign-off of the tag_bank constraints
==========================================

``signoff run --early`` was run on the placed bank (``build/tag_bank/placed.odb``) with a scratch configuration that includes the locked limits and lists both modes.
The taps, exceptions and constrained checks passed, and the SDC check failed on two counts::

   fail driver/func: core_clk: no set_driving_cell for both edges, min and max; core_rst_n, ecc_inject, ecc_inject_double and 118 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
   fail input_delay/func: core_rst_n, ecc_inject, ecc_inject_double and 118 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.45] ns as written at SS)

Cause and fix
-------------

The clock port had no driving cell, which sign-off requires of every input.
Both partition SDCs now drive every input, the clock included, with ``BUFx4_ASAP7_75t_R``.
The session that writes the partition's views must leave the clock's driver out.

The partition limits give no port entries, so every port fails against an empty budget.
With this entry added to the scratch configuration the SDC check passed in both modes:

.. code-block:: toml

   [[timing.port]]
   name = "*"
   input_ns = [0.0, 0.450]
   output_ns = [0.0, 0.891]
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 5

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - sdc
     - 12 of 20 items
     - 20 of 20 items
   * - constrained, exceptions, placement (taps), lock
     - pass
     - pass
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL

The second run read the new SDC on a database placed with the old one, which the early check allows because it reads the committed SDC.
The conflict tracker, with the same entry, also passed (20 of 20 sdc items, taps judged on 26,528 cells).
