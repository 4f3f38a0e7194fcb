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
signoff/xseq_tile.toml` printed `SIGNOFF PASS xseq_tile: 28 passed` on run
tile-route-r5, rebuilt from an empty build folder with the same figures, which are
recorded in `runs/signoff.csv`. The top is routed to GDS on the partition's views,
then put through an ECO on extracted parasitics (clock balance, repair and routing
again). It is **not signed off**. The partition's views now carry its on-chip
variation and a slew budget on each input, which views written by the timer alone
left out (see `doc/plan.rst`, Partition views), and on them the top misses setup on
the bank responses. On run top-eco-4 the full sign-off printed `SIGNOFF FAIL xseq_top
(not signed off): 26 passed; failed: slack, clocks, electrical`, with its figures
recorded in `runs/signoff.csv`: setup -21.6 ps at SS, hold -1.2 ps at FF, 106.01 mW at
the peak workload. `clocks` failed only on a stale pending row, since the clock slew
of run top-eco-3 is mended; with `signoff/pending` brought up to date,
`signoff run --only slack,electrical,clocks` reads slack and electrical as open and
clocks as passed. The open items are listed below. The RTL is frozen at commit 9d228b2 (see below).

![routed top](doc/images/xseq_top_routed.png)

The routed top (91.584 x 962.496 um, shown turned on its side, run top-eco-4):
the eight partitions in one column, the spine with the four SRAMs, and the bays.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition throughput (`bench_lane_gbps`) | at least 143.75 Gb/s | 144.14 | `xseq_tile_tb` test=workload |
| block throughput (`bench_lane_gbps`) | at least 1150 Gb/s | 1153.2 | `xseq_top_tb` test=workload |
| partition cells | about 26,000 (limit 52,000 x 1.5) | 26,275 synthesized at `PREFETCH_ROWS` = 20; 22,843 logic cells routed | tile-synth-rows, tile-route-r5 |
| top's own cells | about 16,000 (limit 32,000 x 1.5) | 10,570 standard cells synthesized (sign-off's count), reported as is; 2,858 um2 of cells routed | top-eco-4 |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks: setup +3.7 ps at SS, hold +4.0 ps at FF, 0 DRC and routing violations, LVS and equivalence clean | tile-route-r5 |
| partition drop at the peak workload | 0.4% per rail | VDD 0.324%, VSS 0.319%, at the register tree's second level near (21.6, 80.7) um, at 10.85 mW (sign-off `ir`) | tile-route-r5 |
| partition clock tree | registers at ports within 30 ps of the mean | insertion 156 ps mean at SS (105 at FF), 29 ps between first and last register, gates 34 ps ahead | tile-route-r5, `make clock-report-tile` |
| partition utilization, 2:1 outline | 58% at placement | 58.2% placed; 62.3% routed with the tree and hold buffers | tile-place-rows20, tile-route-r5 |
| SLVT share of partition cells | at most 25% | 11.4% | tile-route-r5 |
| scan chains of the partition | at most 600 flops | 8 chains of 447 or 448, every flop on a chain | tile-route-r5 |
| scan shift through every chain | every chain shifts | 8 of 8 chains of the routed partition; 69 of 69 chains of the placed top (and of the routed top, below) | `scripts/scan_shift/run.sh` |
| four-state reset simulation | no control output unknown after reset | passes at both levels, fails without reset | `tests/xprop/run.sh` |
| spine utilization | 54% at placement | 53.3% placed, 56.8% routed | top-route-r6, top-eco-4 |
| scan chains of the top's own logic | at most 600 flops | 5 chains of 487, whole on the routed top | top-eco-4 |
| mutants caught, partition | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `signoff --only mutants` |
| mutants caught, top | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | `signoff --only mutants` |
| coverage, lines and branches | 90% each | partition 93.3% and 100%, top 96.4% and 99.3% | `signoff --only coverage` |
| top detailed routing | no violation | 0 in the flow (14,057 after the first pass) and again after the ECO's routing (14,300 after the first, 0 after the ninth) | top-route-r7, top-eco-4 |
| top sign-off | SIGNOFF PASS | FAIL, 26 passed; failed: slack (setup -21.6 ps at SS on bank responses into the partitions, 782 endpoints; hold -1.2 ps at FF on one path), electrical (135 bank response pins up to 27.5 ps against their 20 ps slew budget), clocks (a stale pending row only) | top-eco-4 |
| top drop at the peak workload | 2.0% per rail | VDD 0.561% at `u_tile6`, VSS 0.567% at `u_tile4`, at 106.01 mW (sign-off `ir`) | top-eco-4 |
| drop per rail, both levels added, at 1.25 times the peak | 3% | VDD 1.106%, VSS 1.108% | `scripts/ir_report/run.sh`, top-eco-4 |
| scan shift through every chain of the routed top | every chain shifts | 69 of 69 | `scripts/scan_shift/run.sh`, top-eco-4 |
| top clock tree | registers at ports within 30 ps of the mean | port registers 545 to 592 ps at SS, mean 570; all registers 583 ps mean, 118 ps spread; partition pins 376 to 417 ps | top-eco-4, `make clock-report-top` |
| SLVT share of the top's cells | at most 25% | 17.8% | top-eco-4 |
| flat timing across the hierarchy (bank port, review finding B2) | setup and hold met at SS and FF | not met: setup -14.7 ps at SS on bank responses into the partitions, hold -1.2 ps at FF on one path; bank responses' hold +3.0 ps at FF, bank requests' setup +86.2 ps at SS and hold +20.9 ps at FF | `scripts/flat_timing/run.sh`, top-eco-4 |
| memory BIST on the final top netlist | passes | passes: sign-off `gatesim`, 24 of 24 items, every top test on the synthesized and the final netlist | top-eco-4 |
The run records are in `runs/`. Figures that rest on the SRAM's typical view
only are estimates.

## Open items

The top's open sign-off items on run top-eco-4, each a row of `signoff/pending`:

- Slack: setup -21.6 ps at SS on bank responses into the partitions (782 endpoints,
  -5.47 ns in all), and hold -1.2 ps at FF on one path from a reset copy into the
  descriptor distributor. Flat timing reads -14.7 ps of setup on the same paths; the
  views, whose setup times are worst-case scalars at the slew budget, read 7 ps worse.
  The top's reference registers and the partitions' port flops share only the clock
  port, so the 5% derate falls on two branches of 350 to 600 ps each (review finding
  B2). The balance between the two trees can't gain more: hold at FF on the same
  ports has 3.0 ps flat. Closing it needs a clock structure in which the top's tree
  hangs off the partitions' trunk, so that most of both branches is shared.
- Electrical: 135 bank response pins of the partitions see up to 27.5 ps of slew at SS
  against their 20 ps budget in the views; the top's repair and its last threshold
  voltage step did not reach it.

The project's own check that fails on run top-eco-4 is flat timing, with the same
two misses (setup -14.7 ps at SS on bank responses, hold -1.2 ps at FF).

Run top-eco-3 had read setup +1.6 ps at SS on views that left out the partition's
on-chip variation and input slew; flat timing then missed by 29 ps inside partition 6
and by 12.3 ps on bank responses (`runs/top-route-r7.rst`).

Known weaknesses of the flow, outside sign-off:

- Routing the whole block again in the ECO moved the bank responses' setup from
  +0.5 to -24 ps (run top-eco-4); the ECO's last step can mend only by threshold
  voltage.
- One copy of the TAP's snapshot clock gate (`u_tap.u_snapshot_gate.u_icg_4`) sees
  219.6 ps of slew at its clock input at SS; sign-off's clock slew limit, which its
  registers' clock pins meet, does not cover a gate's input.
- `make signoff` has not been run from an empty build folder since the views changed.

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
both levels. `.ci/run` calls it. From a clean clone at commit c82d46a, with an empty
HOME, it printed `16 passed, 0 failed` in 78 minutes on this machine, with the top's
flow running beside it.
The other targets:

| target | what it does |
|---|---|
| `make synth-tile`, `place-tile`, `final-tile`, `abstract-tile` | partition synthesis, placement with scan, routing to GDS, and its LEF and Liberty views (one session a corner) |
| `make synth-top`, `place-top`, `final-top` | top synthesis, placement, and routing to GDS on the partition's views followed by the ECO on extracted parasitics (clock balance, slew, setup and hold repair, routing again), whose results in the flow variant `eco` are the top's final ones |
| `make clock-report-tile`, `clock-report-top` | clock arrival by group of sinks at SS and FF (`TILE_CLOCK_STAGE` or `TOP_CLOCK_STAGE` = 6_final for the routed databases) |
| `make image-tile-routed`, `image-top-routed` | layout pictures of the routed levels |
| `make signoff` | the release build from an empty build folder: both levels to GDS, `signoff run` on both, and the project's own checks on the final databases (floorplan and scan rules, scan shift, reset simulation, clock trees, drop per rail, flat timing), listing each failure |
| `make model` | the Murphi models of the descriptor link and the partition pipeline |
| `scripts/scan_shift/run.sh LEVEL ODB` | scan shift simulation through every chain |
| `scripts/flat_timing/run.sh TOP_ODB TOP_SPEF PARTITION_ODB PARTITION_SPEF` | the top with its eight partitions as netlists, at SS and FF |
| `scripts/ir_report/run.sh` | worst drop per rail and level, its place and the power behind it, from the sign-off runs, and the sum of both levels at 1.25 times the peak against 3% |

`make signoff` runs outside CI, for about three hours on this machine; its failures
are the next work. From an empty build folder the partition reached its views in 29
minutes and the top its GDS in 41 (run top-route-r4, 8 threads each); the top's ECO
took about 55 minutes (run top-eco-3), and sign-off 46 minutes for the top at 8 jobs.
Run top-route-r7 took 3 hours 14 minutes from the floorplan through the ECO, beside a
CI test.
