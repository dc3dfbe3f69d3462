# Huia-SF snoop filter

Huia-SF (`snoop_filter`) is the back-invalidate snoop filter of a CXL 3 shared-memory expander.
It sits between the CXL.mem transaction layer and the DDR5 memory controllers, records which of up to four hosts may hold each 64-byte line, and sends BISnpInv to the holders before a conflicting request reaches memory.
It holds 4 tag banks of 256 sets x 8 ways (16 `fakeram_256x64`), and a conflict tracker of 48 entries with 128 replay slots (2 `fakeregfile_128x64`).
It is implemented in ASAP7 at 850 MHz as a top level with two hardened partitions, `tag_bank` (placed four times) and `conflict_tracker` (placed once).

![snoop_filter after placement, partitions as macros](runs/images/snoop_filter_place.png)

## Status

The design is **not signed off**.
The RTL, testbench, protocol models, constraints and the flow through placement exist at every level.
Routing, GDS, scan chains, clock trees and the whole sign-off run are still open.
Figures below come from commit `f299e4c` and the runs named beside them (records and the run table in `runs/`). Placement figures use ideal clocks and typical-only SRAM views, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests accepted per 1000 cycles (sustained workload) | at least 995 | 1000 | `signoff --only bench`, `+test=workload` |
| Hit latency, M2S Req in to memory-controller request out | at most 10 cycles | 8 cycles | `+test=workload` |
| Requests per 1000 cycles, eviction workload | recorded | 1000 (hosts answer in 20 to 40 cycles) | `+test=evict` |
| `tag_bank` WNS after placement, slow corner | at least -59 ps | +35.8 ps | `tag_bank_place_3` in `runs/runs.csv` |
| `conflict_tracker` WNS after placement, slow corner | at least -59 ps | +29.6 ps | `runs/conflict_tracker_place_3.rst` |
| `snoop_filter` WNS after placement, slow corner | at least -59 ps | +6.8 ps | `runs/snoop_filter_place_2.rst` |
| Bank utilization | 52% | 49.6% (placed) | `tag_bank_place_3` |
| Tracker utilization | 50% | 48.5% (placed) | `runs/conflict_tracker_place_3.rst` |
| Flops behind clock gates | at least 90% | bank 97.0%, tracker 96.1%, top 96.1% of flops behind inferred gates, plus the root gates (synthesis) | `doc/implementation.rst` |
| SLVT share of cells | at most 35% | 0% (the flow uses RVT and LVT only) | flow settings |
| Plain channels between partitions | at most 12 um | 11.8 um | `runs/snoop_filter_place_1.rst` |
| Die aspect | about 2:1 | 369.4 x 179.3 um (2.06:1) | `runs/snoop_filter_place_1.rst` |
| Idle standard-cell power | at most 15% of full load | not measured | open |
| Static IR drop | top 2%, partitions 1% | not measured | open |

## Using the repository

The project needs the machine's EDA tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
The protocol models need Debian's `rumur`.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at every level (partition mutant misses stand in `signoff/pending`), places `tag_bank` through global placement with the flow's own checks, runs `signoff run --early` on every level, and holds the placed bank and the flow settings to the floorplan targets.

Other targets:

| Target | What it does |
|---|---|
| `make place-tag_bank`, `make place-conflict_tracker` | Synthesis, floorplan and placement of a partition under `build/` |
| `make model` | Both Murphi protocol models (outside CI) |
| `make bench`, `make mutants` | The testbench and mutant runs through `signoff` |
| `make check-floorplan-LEVEL` | The floorplan check on a placed level |

`build/` is a link to a folder under `/var/cache` on the development machine and a plain folder elsewhere.
Every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the implementation specification (partitions, pipeline, credits, clocks, resets).
- `doc/interface.rst`: ports, formats, decisions, orders and registers, enough to verify from.
- `doc/design_review.rst`: the review findings and their fixes.
- `doc/implementation.rst`: the flow, floorplan, power grid and port budgets.
- `doc/protocol_models.rst`: the Murphi models and what they found.

## Closed and open

Closed: specification, interface note, review table, protocol models, RTL of every unit, the testbench against it (12 runs pass at every level), every level placed at 850 MHz with positive slack at the slow corner, early sign-off at every level.

Open:

- `TRACKER_ENTRIES` is still 48. The placed cell count (104,364 with 18 SRAMs) points at 56 entries to come nearest 113,000; see `runs/sizing.rst`.
- Mutants run in CI at every level. The top passes (28 of 30, 18 of 20 control). The partitions miss: `tag_bank` control 12 of 20, `conflict_tracker` 22 of 30, listed in `signoff/pending`; their survivors need tests that reach every set's PLRU and high-numbered tracker entries. Coverage passes at the top (100% of lines, 99.7% of branches) but is not yet in CI.
- A BIConflict behind a request that waits for a tracker entry in its bank queue, or at the input, still waits (Design review, finding 14). The message model shows the fix that would close it.
- Scan chains, clock trees, routing, GDS, partition views from routed blocks, every layout and timing sign-off check, idle power, IR drop, the own sign-off scripts, the ECO what-if and the ECO.
