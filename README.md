# Huia-SF snoop filter

Huia-SF (`snoop_filter`) is the back-invalidate snoop filter of a CXL 3 shared-memory expander.
It sits between the CXL.mem transaction layer and the DDR5 memory controllers, records which of up to four hosts may hold each 64-byte line, and sends BISnpInv to the holders before a conflicting request reaches memory.
It holds 4 tag banks of 256 sets x 8 ways (16 `fakeram_256x64`), and a conflict tracker of 48 entries with 128 replay slots (2 `fakeregfile_128x64`).
It is implemented in ASAP7 at 850 MHz as a top level with two hardened partitions, `tag_bank` (placed four times) and `conflict_tracker` (placed once).

![tag_bank after placement](runs/images/tag_bank_place.png)

## Status

The design is **not signed off**.
The RTL, testbench, constraints and the partitions' flow through placement exist.
Routing, GDS, scan chains, clock trees and the whole sign-off run are still open.
Figures below come from commit `FIGURES_COMMIT` and the runs named beside them (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests accepted per 1000 cycles (sustained workload) | at least 995 | RESULT_RPK | `signoff --only bench`, `+test=workload` |
| Hit latency, M2S Req in to memory-controller request out | at most 10 cycles | RESULT_LAT | `+test=workload` |
| Requests per 1000 cycles, eviction workload | recorded | RESULT_EVICT | `+test=evict` |
| `tag_bank` WNS after placement, slow corner | at least -59 ps | +50.1 ps | `runs/tag_bank_place_2.rst` |
| `conflict_tracker` WNS after placement, slow corner | at least -59 ps | -2.7 ps | `runs/conflict_tracker_place_2.rst` |
| `snoop_filter` WNS after placement, slow corner | at least -59 ps | RESULT_TOP_WNS | RESULT_TOP_RUN |
| Bank utilization | 52% | 49.7% (placed) | `runs/tag_bank_place_2.rst` |
| Tracker utilization | 50% | 48.9% (placed) | `runs/conflict_tracker_place_2.rst` |
| Flops behind clock gates | at least 90% | bank 97.0%, tracker 86.1% (synthesis) | `doc/implementation.rst` |
| SLVT share of cells | at most 35% | 0% (no SLVT cells used) | synthesis |
| Idle standard-cell power | at most 15% of full load | not measured | open |
| Static IR drop | top 2%, partitions 1% | not measured | open |

## Using the repository

The project needs the machine's EDA tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
The protocol models need Debian's `rumur`.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench` at every level, places `tag_bank` through global placement with the flow's own checks, runs `signoff run --early` on every level, and holds the placed bank and the flow settings to the floorplan targets.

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

Closed: specification, interface note, review table, RTL of every unit, the testbench against it, partition placement at 850 MHz within 5% of the period.

Open: top-level placement timing, the tracker's share of gated flops, mutants and coverage in CI, scan chains, clock trees, routing, GDS, every layout and timing sign-off check, idle power, IR drop, the ECO.
