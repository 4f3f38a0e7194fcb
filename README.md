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
then put through an ECO on extracted parasitics (clock balance, repair, routing
again, and threshold-voltage steps that balance the partitions' clock branches and
mend slew and hold without changing the layout). It is signed off: on run top-eco-5
`signoff run signoff/xseq_top.toml` printed `SIGNOFF PASS xseq_top: 29 passed`, with
setup +8.2 ps at SS, hold +1.5 ps at FF and 106.02 mW at the peak workload, recorded
in `runs/signoff.csv`; `signoff/pending` is empty. Not yet run: `make signoff` from an
empty build folder since the partition's views changed (see Open items). The RTL is
frozen at commit 9d228b2 (see below).

![routed top](doc/images/xseq_top_routed.png)

The routed top (91.584 x 962.496 um, shown turned on its side, run top-eco-5):
the eight partitions in one column, the spine with the four SRAMs, and the bays.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition throughput (`bench_lane_gbps`) | at least 143.75 Gb/s | 144.14 | `xseq_tile_tb` test=workload |
| block throughput (`bench_lane_gbps`) | at least 1150 Gb/s | 1153.2 | `xseq_top_tb` test=workload |
| partition cells | about 26,000 (limit 52,000 x 1.5) | 26,275 synthesized at `PREFETCH_ROWS` = 20; 22,843 logic cells routed | tile-synth-rows, tile-route-r5 |
| top's own cells | about 16,000 (limit 32,000 x 1.5) | 10,570 standard cells synthesized (sign-off's count), reported as is; 2,858 um2 of cells routed | top-eco-5 |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks: setup +3.7 ps at SS, hold +4.0 ps at FF, 0 DRC and routing violations, LVS and equivalence clean | tile-route-r5 |
| partition drop at the peak workload | 0.4% per rail | VDD 0.324%, VSS 0.319%, at the register tree's second level near (21.6, 80.7) um, at 10.85 mW (sign-off `ir`) | tile-route-r5 |
| partition clock tree | registers at ports within 30 ps of the mean | insertion 156 ps mean at SS (105 at FF), 29 ps between first and last register, gates 34 ps ahead | tile-route-r5, `make clock-report-tile` |
| partition utilization, 2:1 outline | 58% at placement | 58.2% placed; 62.3% routed with the tree and hold buffers | tile-place-rows20, tile-route-r5 |
| SLVT share of partition cells | at most 25% | 11.4% | tile-route-r5 |
| scan chains of the partition | at most 600 flops | 8 chains of 447 or 448, every flop on a chain | tile-route-r5 |
| scan shift through every chain | every chain shifts | 8 of 8 chains of the routed partition; 69 of 69 chains of the placed top (and of the routed top, below) | `scripts/scan_shift/run.sh` |
| four-state reset simulation | no control output unknown after reset | passes at both levels, fails without reset | `tests/xprop/run.sh` |
| spine utilization | 54% at placement | 53.3% placed, 56.8% routed | top-route-r6, top-eco-5 |
| scan chains of the top's own logic | at most 600 flops | 5 chains of 487, whole on the routed top | top-eco-5 |
| mutants caught, partition | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `signoff --only mutants` |
| mutants caught, top | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | `signoff --only mutants` |
| coverage, lines and branches | 90% each | partition 93.3% and 100%, top 96.4% and 99.3% | `signoff --only coverage` |
| top detailed routing | no violation | 0 in the flow (14,057 after the first pass) and again after the ECO's routing (14,075 after the first, 0 after the tenth) | top-route-r7, top-eco-5 |
| top sign-off | SIGNOFF PASS | PASS, 29 checks: setup +8.2 ps at SS (bank responses into partition 1), hold +1.5 ps at FF, worst bank response pin slew 15.9 ps against its 20 ps budget, 0 DRC and routing violations, LVS and equivalence clean | top-eco-5 |
| top drop at the peak workload | 2.0% per rail | VDD 0.561% at `u_tile6`, VSS 0.567% at `u_tile4`, at 106.02 mW (sign-off `ir`) | top-eco-5 |
| drop per rail, both levels added, at 1.25 times the peak | 3% | VDD 1.106%, VSS 1.108% | `scripts/ir_report/run.sh`, top-eco-5 |
| scan shift through every chain of the routed top | every chain shifts | 69 of 69 | `scripts/scan_shift/run.sh`, top-eco-5 |
| top clock tree | registers at ports within 30 ps of the mean | port registers 545.4 to 592.0 ps at SS, mean 567.9 (sign-off's port skew 34.3 ps against its 44.4 ps limit); partition clock pins 410.6 to 422.1 ps at SS, 259.9 to 282.3 ps at FF | top-eco-5, `make clock-report-top` |
| SLVT share of the top's cells | at most 25% | 17.6% | top-eco-5 |
| flat timing across the hierarchy (bank port, review finding B2) | setup and hold met at SS and FF | met: setup +12.2 ps at SS, hold +1.5 ps at FF; bank responses +14.6 ps setup at SS and +3.5 ps hold at FF, bank requests +81.0 ps setup at SS and +31.4 ps hold at FF | `scripts/flat_timing/run.sh`, top-eco-5 |
| memory BIST on the final top netlist | passes | passes: sign-off `gatesim`, 24 of 24 items, every top test on the synthesized and the final netlist | top-eco-5 |
The run records are in `runs/`. Figures that rest on the SRAM's typical view
only are estimates.

## Open items

Both levels are signed off; `signoff/pending` holds no row. Left open:

- The bank port's window is narrow: on run top-eco-5 hold on bank responses keeps
  3.5 ps at FF in flat timing (2.2 ps into partition 1 in the ECO's own session),
  and setup into partition 1 +8.2 ps at SS in sign-off. The top's reference registers and the
  partitions' port flops still share only the clock port (review finding B2); the
  ECO's last step puts each partition in the middle of the window by threshold
  voltage on the partitions' clock branch, but does not widen it.
- Routing the whole block again in the ECO moves the partitions' clock pins apart
  (39 ps at SS on run top-eco-4, from a tree built symmetric); the last step mends
  it only as far as flavours of the tree's 25 buffers reach (12 ps left on run
  top-eco-5).
- The tree builder's first-level net `clknet_1_0_0_clk` (one BUFx24, 34 fF of wire
  and 23 to 32 fF of pins) reaches 8 of its 13 leaf buffers and one copy of the
  TAP's snapshot clock gate (`u_tap.u_snapshot_gate.u_icg_4`) with 203 to 261 ps
  of slew at SS on run top-eco-5. The leaf buffers restore it, so the registers'
  clock pins meet sign-off's clock slew limit, which does not cover a buffer's or a
  gate's input, and the cells' Liberty limits are met.
- `make signoff` has not been run from an empty build folder since the partition's
  views changed. The top's result comes from `make final-top`, which reran only the
  ECO on the flow database of run top-route-r7.

Run top-eco-4, on the same flow database, had failed sign-off on slack (setup
-21.6 ps at SS) and electrical (135 bank response pins up to 27.5 ps against the
20 ps budget); `runs/top-eco-5.rst` gives the diagnosis.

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
both levels. `.ci/run` calls it. From a clean clone at commit 1098568, with an empty
HOME, it printed `16 passed, 0 failed` in 62 minutes on this machine (64 minutes on
commit 6211b13, beside the top's sign-off).
The other targets:

| target | what it does |
|---|---|
| `make synth-tile`, `place-tile`, `final-tile`, `abstract-tile` | partition synthesis, placement with scan, routing to GDS, and its LEF and Liberty views (one session a corner) |
| `make synth-top`, `place-top`, `final-top` | top synthesis, placement, and routing to GDS on the partition's views followed by the ECO on extracted parasitics (clock balance, slew, setup and hold repair, routing again, threshold-voltage steps for slew, setup, hold and the partitions' clock branches), whose results in the flow variant `eco` are the top's final ones |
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
took about 55 minutes (run top-eco-3; 50 minutes with its last step on run
top-eco-5), and sign-off 46 minutes for the top at 8 jobs.
Run top-route-r7 took 3 hours 14 minutes from the floorplan through the ECO, beside a
CI test.
