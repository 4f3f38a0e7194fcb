# Ezhou-XSEQ

Ezhou-XSEQ is the exchange-send gather sequencer for eight tiles of a
bulk-synchronous AI processor, in ASAP7 at 1.125 GHz (888 ps at SS, 0.63 V,
100 C). Each of eight identical hardened partitions (`xseq_tile`) walks its
tile's compiled send descriptors, reads the tile memory's four 64-bit banks and
drives two 64-bit exchange lanes in exactly the slot that the program assigns.
The top (`xseq_top`) holds the send programs of all eight tiles in four
256x64 SRAMs, loads them from configuration packets on a 64-bit ingress, hands
descriptors to the tiles, and keeps the superstep slot timer, memory BIST and
a test access port.

![routed partition](doc/images/xseq_tile_routed.png)

The routed partition (58.86 x 117.72 um, run tile-route-r5): bank port on the
west edge, lanes, descriptor link and slots on the east edge, pins in bit order.
The placed pictures are in `doc/images/`.

**Status.** The partition is routed to GDS and signed off: `signoff run
signoff/xseq_tile.toml` printed `SIGNOFF PASS xseq_tile: 27 passed` on run
tile-route-r5, and its figures are recorded in `runs/signoff.csv`. The top is
placed and its clock tree built on the routed partition's views, with hold met at the tree stage, and has been routed once to GDS (run top-route), with two spacing violations and a missing partition layout in that GDS; those are fixed, and it has not been routed again to the end or signed off. The RTL is frozen at commit 9d228b2 (see below).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition throughput (`bench_lane_gbps`) | at least 143.75 Gb/s | 144.14 | `xseq_tile_tb` test=workload |
| block throughput (`bench_lane_gbps`) | at least 1150 Gb/s | 1153.2 | `xseq_top_tb` test=workload |
| partition cells | about 26,000 (limit 52,000 x 1.5) | 26,275 synthesized at `PREFETCH_ROWS` = 20; 22,843 logic cells routed | tile-synth-rows, tile-route-r5 |
| top's own cells | about 16,000 (limit 32,000 x 1.5) | 10,569 standard cells synthesized, reported as is | top_synth |
| partition sign-off | SIGNOFF PASS | PASS, 27 checks: setup +3.7 ps at SS, hold +4.0 ps at FF, 0 DRC and routing violations, LVS and equivalence clean | tile-route-r5 |
| partition drop at the peak workload | 0.4% per rail | VDD 0.324%, VSS 0.319%, at the register tree's second level near (21.6, 80.7) um, at 10.85 mW (sign-off `ir`) | tile-route-r5 |
| partition clock tree | registers at ports within 30 ps of the mean | insertion 156 ps mean at SS (105 at FF), 29 ps between first and last register, gates 34 ps ahead | tile-route-r5, `make clock-report-tile` |
| partition utilization, 2:1 outline | 58% at placement | 58.2% placed; 62.3% routed with the tree and hold buffers | tile-place-rows20, tile-route-r5 |
| SLVT share of partition cells | at most 25% | 11.4% | tile-route-r5 |
| scan chains of the partition | at most 600 flops | 8 chains of 447 or 448, every flop on a chain | tile-route-r5 |
| scan shift through every chain | every chain shifts | 8 of 8 chains of the routed partition; 69 of 69 chains of the placed top | `scripts/scan_shift/run.sh` |
| four-state reset simulation | no control output unknown after reset | passes at both levels, fails without reset | `tests/xprop/run.sh` |
| spine utilization | 54% at placement | 53.2% | top-route-r2 |
| scan chains of the top's own logic | at most 600 flops | 5 chains of 487 | top-route-r2 |
| mutants caught, partition | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `signoff --only mutants` |
| mutants caught, top | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | `signoff --only mutants` |
| coverage, lines and branches | 90% each | partition 93.3% and 100%, top 96.4% and 99.3% | `signoff --only coverage` |
| top clock tree at the tree stage | hold and setup met | top's registers 19 ps after the partitions' at SS, setup +1.5 ps, hold +5.0 ps after 106 hold buffers (estimated wires) | top-route-r2 |
| top global routing | no overflow | 0 edges over | top-route-r2 |
| top sign-off, routing, DRC, LVS, timing and IR | SIGNOFF PASS | not run on a routed top yet | |
| flat timing across the hierarchy (bank port, review finding B2) | setup and hold met at SS and FF | not run yet: needs the routed top | `scripts/flat_timing/run.sh` |
| drop per rail, both levels added, at 1.25 times the peak | 3% | partition 0.324% measured; top not measured on a routed top | `scripts/ir_report/run.sh` |
| memory BIST on the final top netlist | passes | not run yet: needs the routed top (sign-off `gatesim` runs `bist_pass` and `bist_stuck` on the final netlist) | |
The run records are in `runs/`. Figures that rest on the SRAM's typical view
only are estimates.

## Open items

- The top is not signed off. Its flow runs to GDS; the last complete run (top-route)
  had two spacing violations at lane ports beside the SRAM grid's last strap pair
  (now dropped), a partition missing from the GDS merge (now named), and a 1,021 ps
  slew on the reset net of partition 0 once routed, which the repair on placement
  parasitics did not see.
- The top's repair after global routing is skipped: the flow's incremental global
  routing after it ran for more than 20 minutes without ending, three times. Its
  slew repair runs before global routing, on placement parasitics.
- The top's scan enable net (2,540 pins) has no buffer tree: the flow times the
  functional mode, where it is held at 0. Lifting that case analysis, or adding
  repeaters on wires over 150 or 250 um, put 202 to 1,378 buffers in, and global
  routing then left about 150 edges over at SRAM 1's pin edge. The flow's SDC should
  leave scan_en and test_mode free, as the partition's does, with the placement
  made for it.
- Flat timing, the top's scan shift on its routed database, its clock report, the
  drop report across both levels and BIST on the final top netlist wait for a
  routed top.

## RTL freeze

The RTL is frozen at commit 9d228b2, the last change under `rtl/` (the top's fifth
scan chain), as `doc/plan.rst` (RTL freeze) records. An RTL change after it needs
a reason from a report, a review finding or a failing test, named in its commit.
CI checks coverage at both levels with the bench and the mutants.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking benches of the partition and the top |
| `model/` | cycle-accurate reference models of both levels, the SRAM's behavioural model, and the Murphi models |
| `doc/` | the plan, the interface specification, integration notes, the review table and the protocol models |
| `flow/` | constraints by mode, and the Tcl flow of each level (setup, floorplan, pins, grid, clock) on ORFS |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/`, `tests/` | CI, the scan shift simulation, the four-state reset simulation and test inputs |
| `runs/` | run table and records |

## Tools

The project needs OpenROAD with ORFS (`$FLOW_HOME`), OpenSTA (`sta`, for the flat
timing script), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the
ASAP7 kit as installed on the `chip` machine, and the `signoff` command, which is
the project's sign-off. `make model` needs the Debian package rumur. No kit file
is kept here.

## Test command

```
make ci
```

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the four-state reset simulation, the partition's flow through placement with the
flow and floorplan checks, the top's flow through placement on the partition's
placed views with its floorplan check, the scan shift simulation of both placed
levels, each of these checks also on a broken input, and `signoff run --early` on
both levels. `.ci/run` calls it. From a clean clone at commit 2e85abb it printed `16 passed, 0 failed` in
60 minutes on this machine, 13 of them in the top's mutants and coverage. The other targets:

| target | what it does |
|---|---|
| `make synth-tile`, `place-tile`, `final-tile`, `abstract-tile` | partition synthesis, placement with scan, routing to GDS, and its LEF and Liberty views (one session a corner) |
| `make synth-top`, `place-top`, `final-top` | top synthesis, placement and routing to GDS on the partition's views |
| `make clock-report-tile`, `clock-report-top` | clock arrival by group of sinks at SS and FF (`TILE_CLOCK_STAGE` or `TOP_CLOCK_STAGE` = 6_final for the routed databases) |
| `make image-tile-routed`, `image-top-routed` | layout pictures of the routed levels |
| `make signoff` | the release build from an empty build folder: both levels to GDS, `signoff run` on both, and the project's own checks on the final databases (floorplan and scan rules, scan shift, reset simulation, clock trees, drop per rail, flat timing), listing each failure |
| `make model` | the Murphi models of the descriptor link and the partition pipeline |
| `scripts/scan_shift/run.sh LEVEL ODB` | scan shift simulation through every chain |
| `scripts/flat_timing/run.sh TOP_ODB TOP_SPEF PARTITION_ODB PARTITION_SPEF` | the top with its eight partitions as netlists, at SS and FF |
| `scripts/ir_report/run.sh` | worst drop per rail and level, its place and the power behind it, from the sign-off runs, and the sum of both levels at 1.25 times the peak against 3% |

`make signoff` runs outside CI, for about two hours on this machine; its failures
are the next work.
