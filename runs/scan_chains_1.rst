Scan chains at every level
==========================

``flow/scan_stitch.tcl`` was added as the hook after the first global placement at every level, and the partitions were placed again with it.
The chain lengths come from the hook's own report and the chain map::

    tag_bank          2 chains, 2,676 flops, 1338 and 1338
    conflict_tracker  8 chains, 5,802 flops, 725 or 726
    snoop_filter      8 chains, 5,057 own flops and 16,506 in the partitions, 2,695 or 2,696

The shift simulation (``scripts/scan_shift/scan_shift.py``) passed every chain on copies of the stitched partitions after placement, and on the top after its first placement step: tag_bank 2 of 2 in 9.5 s, conflict_tracker 8 of 8 in 34 s, snoop_filter 8 of 8 (with the lockup latch) in 417 s.
With one SI tied low (``tests/cases/scan_cut_link.sed``) it fails::

    FAIL chain 0 length 1338: SI of de_request[1]$_DFF_P_ is not reached from the element before it; 25 mismatches, 0 of them unknown
    SCAN FAIL: 2 chains of tag_bank

The placed bank with its chains:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without chains (``tag_bank_place_3``)
     - With chains
   * - WNS, slow corner, ideal clocks
     - +35.8 ps
     - +49.4 ps
   * - Hold WNS, fast corner
     - +1.8 ps
     - +5.3 ps
   * - Cells
     - 14,827
     - 14,897
   * - Detailed placement HPWL
     - 79.4 mm
     - 89.2 mm

The chain links are short QN to SI paths, so hold repair after the tree added 2,950 buffers in the bank (896 without chains) and 1,237 in the tracker.
The bank's area grew by 4% at that step, which is the main reason for its 56.4% utilization after routing (``tag_bank_route_1``).
The top failed its global placement with and without the hook::

    [WARNING RSZ-2007] buffering pin input239/Y: wire step options empty at round 0, falling back to last valid options
    [CRITICAL RSZ-2008] buffering pin input239/Y: wire step options empty

``input239`` is the port buffer of ``scan_en``, with 5,129 loads.
The net is now set dont-touch before global placement (``flow/snoop_filter/scan_enable_hold.tcl``) and released after it, and ``repair_design`` buffers it in the next step.
A scratch run of the top's global placement and resizing passed with that change.

Not checked: the chain order after timing-driven placement (the mean link on bank chain 1 grew from 1.7 to 5.0 um), shift timing of the lockup latch, and the bank SRAMs, which are written during shift.
