CI checks on the first tag_bank global placement
================================================

The first run of ``ci-place-tag_bank`` on the RTL placed the bank through global placement and then failed two of its checks::

   CI FAIL: macro u_sram0.u_macro lies outside the core
   CI FAIL: macro u_sram3.u_macro lies outside the core
   Supply pin input269/VDD is not on a POWER net.
   CI FAIL: 1832 supply pins are unconnected
   CI PLACE FAIL (5)

Cause
-----

The SRAM row was placed with its top edge on the core's north edge (82.62 um).
``place_macro`` then moved each origin up onto the 48 nm grid of the macro pins, from 40.620 to 40.656 um, so the row ended 36 nm above the core::

   [INFO MPL-0035] Macro g_sram\[0\].u_sram placed. Bounding box (0.540um, 40.656um), (17.260um, 82.656um). Orientation MY

The unconnected supply pins belong to the port buffers that global placement inserts.
ORFS applies the global connection rules again only in its final report, so every cell added between the floorplan and the end of the flow has open supply pins in the stage databases.

Fix
---

* ``flow/tag_bank/macros.tcl`` rounds the row's origin down to the 48 nm grid (40.608 um), 12 nm short of the core edge. The tracker's script rounds up from the south edge in the same way.
* ``flow/connect_supplies.tcl`` runs ``global_connect`` after global placement and after resizing, and ``flow/place_repair.tcl`` does the same after detailed placement.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Macros inside the core
     - 4 of 4 outside by 36 nm
     - all inside
   * - Unconnected supply pins
     - 1832
     - 0
   * - Verdict
     - CI PLACE FAIL (5)
     - CI PLACE PASS

The run took 2 min 31 s at 4 threads with synthesis already done.
Timing was not judged in these runs.
