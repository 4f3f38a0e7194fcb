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

The routed partition (58.86 x 117.72 um, runs release-r1 and release-r2, which built it alike): bank port on the
west edge, lanes, descriptor link and slots on the east edge, pins in bit order.
The placed pictures are in `doc/images/`.

**Status.** The partition is routed to GDS and signed off; the top is routed to GDS
and through its ECO but is not signed off. The last `make signoff` ran from an empty
build folder on a clean clone of commit 7b20401 (run release-r2,
`runs/release-r2.rst`). Its partition printed `SIGNOFF PASS xseq_tile: 27 passed`,
with setup +2.5 ps at SS and hold +2.2 ps at FF, the same figures as release-r1,
which are in `runs/signoff.csv`. The top printed `SIGNOFF FAIL xseq_top: 25 passed;
failed: routing, drc, record; open: slack, electrical`. The ECO's slew repair had
buffered the reset into partition 7 with a hold buffer (185 ps of slew, setup
-21.1 ps at SS), its last step then sped the partitions' clock branch up to mend
that, and hold on bank responses missed at FF into every partition but
partition 2, by up to 19.9 ps into partition 7. One M3
corner-spacing marker is the top's first DRC miss. The hold buffer is fixed at
42ef40c; with it the ECO, run again on release-r2's database, left each partition's
bank window (setup at SS plus hold at FF) between -12.7 and +1.6 ps in its own
extraction, so the bank port is still the open item (review finding B2, Open
items). The misses stand in `signoff/pending` with their cause. Every clock net
meets the 80 ps clock limit at SS at both levels. The top's last run to sign off was
top-eco-5 (SIGNOFF PASS, 29 checks), built before the clock trees changed, with
clock nets up to 261 ps. The RTL is frozen at commit 9d228b2 (see below).

![routed top](doc/images/xseq_top_routed.png)

The routed top (91.584 x 962.496 um, shown turned on its side, run release-r2):
the eight partitions in one column, the spine with the four SRAMs, and the bays.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition throughput (`bench_lane_gbps`) | at least 143.75 Gb/s | 144.14 | `xseq_tile_tb` test=workload |
| block throughput (`bench_lane_gbps`) | at least 1150 Gb/s | 1153.2 | `xseq_top_tb` test=workload |
| partition cells | about 26,000 (limit 52,000 x 1.5) | 26,275 synthesized at `PREFETCH_ROWS` = 20; 22,843 logic cells routed | tile-synth-rows, tile-route-r5 |
| top's own cells | about 16,000 (limit 32,000 x 1.5) | 10,570 standard cells synthesized (sign-off's count), reported as is; 2,858 um2 of cells routed | top-eco-5 |
| partition sign-off | SIGNOFF PASS | PASS, 27 checks: setup +2.5 ps at SS, hold +2.2 ps at FF, 11.75 mW, 0 DRC and routing violations, LVS and equivalence clean | release-r1 |
| partition drop at the peak workload | 0.4% per rail | VDD 0.326%, VSS 0.267%, at 11.75 mW (sign-off `ir`) | release-r1 |
| partition clock tree | registers on port paths within 44 ps (5% of the period) of the mean arrival at every corner, sign-off `clocks` | passed in sign-off; insertion 162.3 ps mean at SS (108.5 at FF), 39.1 ps between first and last register, port registers 144.5 to 183.6 ps; worst clock net slew 69.8 ps at SS against the 80 ps limit | release-r1, `make clock-report-tile` |
| partition utilization, 2:1 outline | 58% at placement | 58.2% placed (tile-place-rows20); 62.7% routed with the tree and hold buffers | release-r1 |
| SLVT share of partition cells | at most 25% | 12.1% | release-r1 |
| scan chains of the partition | at most 600 flops | 8 chains of 447 or 448, every flop on a chain | release-r1 |
| scan shift through every chain | every chain shifts | 8 of 8 chains of the routed partition; 69 of 69 chains of the placed and of the routed top, and 68 of 69 with one chain broken | `scripts/scan_shift/run.sh`, release-r2 |
| four-state reset simulation | no control output unknown after reset | passes at both levels, fails without reset | `tests/xprop/run.sh` |
| spine utilization | 54% at placement | 53.8% placed, 56.1% routed | release-r1 (release-r2 placed alike) |
| scan chains of the top's own logic | at most 600 flops | 5 chains of 487, whole on the routed top | release-r1 |
| mutants caught, partition | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `signoff --only mutants` |
| mutants caught, top | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; the survivor, mutant 19 in the descriptor queue, is proved equivalent as the walkers read the queue, with `scan_en` low (`make equivalence`) | `signoff --only mutants`, `tests/equivalence/run.sh` |
| coverage, lines and branches | 90% each | partition 93.3% and 100%, top 96.4% and 99.3% | `signoff --only coverage` |
| top detailed routing | no violation | 0 in the flow (12,537 after the first pass) and 0 after the ECO's routing (12,585 after the first pass); sign-off's routing and DRC checks found one M3 corner-spacing violation | release-r2 |
| top sign-off | SIGNOFF PASS | FAIL, 25 checks passed: setup -21.1 ps at SS (the reset into partition 7), hold -19.9 ps at FF (631 endpoints, bank responses into every partition but partition 2, worst into partition 7), the reset pin of partition 7 at 185 ps of slew against 80, one M3 corner-spacing marker; LVS and equivalence clean; rows in `signoff/pending` | release-r2 |
| top drop at the peak workload | 2.0% per rail | VDD 0.608% at `u_tile6`, VSS 0.614% at `u_tile4`, at 113.37 mW (sign-off `ir`) | release-r2 |
| drop per rail, both levels added, at 1.25 times the peak | 3% | VDD 1.168%, VSS 1.101% | `scripts/ir_report/run.sh`, release-r2 |
| top clock tree | registers on port paths within 44 ps (5% of the period) of the mean arrival at every corner, sign-off `clocks` | passed in sign-off; in the clock report (late arrivals, derated) port registers 565.4 to 611.9 ps at SS, the latest 36.5 ps after their mean of 575.4; all registers 565.1 to 632.6 ps (behind clock gates 610.3 mean, free 576.1); partition clock pins 414.4 to 465.9 ps at SS, 283.4 to 306.6 ps at FF; worst clock net slew 76.5 ps at SS against the 80 ps limit (70.7 at FF) | release-r2, `make clock-report-top` |
| SLVT share of the top's cells | at most 25% | 15.6% (2,939 of 18,849 cells of the final netlist) | release-r2 |
| flat timing across the hierarchy (bank port, review finding B2) | setup and hold met at SS and FF | missed: setup -23.5 ps at SS (inside partition 7, behind its slow reset), hold -20.4 ps at FF (bank responses into partition 7) and -6.7 ps at SS (inside partition 7); bank responses +3.8 ps setup at SS at worst (partition 1), bank requests +50.1 ps setup at SS and +50.1 ps hold at FF; each partition's window in `runs/release-r2.rst` | `scripts/flat_timing/run.sh`, release-r2 |
| memory BIST on the final top netlist | passes | passes: sign-off `gatesim`, 24 of 24 items, every top test on the synthesized and the final netlist | release-r2 |
The run records are in `runs/`. Figures that rest on the SRAM's typical view
only are estimates.

## Open items

The top is not signed off on run release-r2; `signoff/pending` holds its rows:

- Bank port timing (review finding B2). Each partition's bank window (setup at SS
  plus hold at FF on its bank responses) must be positive before any balance of
  the clocks can meet both. The top's reference registers and the partitions' port
  flops share only the clock port, on branches of about 560 and 600 ps at SS, so
  the 5% OCV on both takes about 60 ps of the window at SS and 40 ps at FF. What
  is left depends on how each branch scales from SS to FF: the window grows when
  the partitions' branch carries buffer delay (which nearly halves at FF) and the
  top's branch carries wire delay. Measured windows:
  - release-r1: -6.3 to +5.1 ps after the ECO's last step (setup -11.0 ps at SS
    in sign-off);
  - release-r2: -1.1 to +11.0 ps before the last step, after the ECO had put two
    plain stages on the partitions' side; -8.3 to +23.9 ps in sign-off, after a
    last step misled by the reset path below;
  - the ECO run again on release-r2's database with the hold-buffer fix: -12.7 to
    +1.6 ps after the last step, which had to move every partition earlier;
  - the ECO run a third time with the top balanced 27 ps after the partitions:
    -4.4 to +15.5 ps (only partition 7 negative), and sign-off's timing group
    alone on that database met every bank port (hold +2.9 ps at FF) and missed
    only setup into partition 7's reset, by 8.9 ps at SS. The lead is now 27
    ps; `make signoff` has not run with it.
  Moving partitions later with slower flavours widened the windows by about 20 ps,
  and moving them earlier narrowed them by about 10 ps. `runs/release-r2.rst` gives
  the figures. Partition 7, the farthest from the top's logic, is held between its
  reset path in and its `tile_idle` path out; sharing more of the clock path between
  the top's registers and the partitions' branch would widen every window.
- On release-r2 the ECO's slew repair buffered the reset into partition 7 with a
  hold buffer (185 ps of slew against the view's 80 ps, setup -21.1 ps at SS). The
  hold buffers are now allowed only for hold repair (42ef40c); the ECO run again
  with that change left no driver over its limit. `make signoff` has not run with it.
- Sign-off's routing and DRC checks found one M3 corner-spacing violation on
  release-r2 that the ECO's router did not report. Its cause was not looked into.
- The partition's Liberty views, as the top's model in `make handoff`, give each
  output one arc for early and late timing. For the top's model this is up to
  34 ps optimistic for hold at SS (release-r1's databases), and the partition's
  views are likely alike, so the top's sign-off may read hold on paths out of the
  partitions optimistically. Flat timing (`scripts/flat_timing/run.sh`) times the
  partitions as netlists and covers those paths; it was not measured separately.
- `make handoff` builds every hand-off view, but fails on the top's timing model:
  on release-r1's databases 13 ports miss their budgets at SS (12 bank responses,
  as the layout does) and its output arcs are optimistic for hold, as above.
- Mutant 19 of the top is proved equivalent only with `scan_en` low. With
  `scan_en` free a bounded run showed it at `walker_load`, since `scan_en` opens
  every clock gate. The interface specification defines the function only with
  `scan_en` low.
- CI took 19 minutes on an idle machine (aebcfba) and 24 minutes beside an ECO
  run (0dc4f19), against the aim of 20, so a busy machine puts it over. The top's
  bench, coverage and mutants group sets the time.
- The top model sets BIST's failed bits about three cycles before the RTL,
  which shows only through BIST_STATUS, read when settled.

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
flow and floorplan checks, the placed partition's scan shift, each of these checks
also on a broken input, the equivalence proof of the top's mutant 19 with a changed
line that must fail (`make equivalence`), and `signoff run --early` on both levels,
the top on its synthesized netlist. Independent steps run side by side, each into its own log in
`build/ci_steps/`. `.ci/run` calls it. From a clean clone at commit aebcfba, with
an empty HOME, it printed `9 passed, 0 failed in 19 minutes` (19 min 14 s) on this
machine with nothing else running. The top's bench, coverage and mutants group set
that time (17 minutes at 8 jobs, against the 20 minutes that the requirements aim
at for the whole run); the partition's flow took 12. At commit 0dc4f19, beside an
ECO run of the top at low priority, it took 24 min 38 s. The top's placement,
its floorplan check and bad case and its placed scan shift run in `make signoff`.
The other targets:

| target | what it does |
|---|---|
| `make synth-tile`, `place-tile`, `final-tile`, `abstract-tile` | partition synthesis, placement with scan, routing to GDS, and its LEF and Liberty views (one session a corner) |
| `make synth-top`, `place-top`, `final-top` | top synthesis, placement, and routing to GDS on the partition's views followed by the ECO on extracted parasitics (clock balance, slew, setup and hold repair, routing again, threshold-voltage steps for slew, setup, hold and the partitions' clock branches), whose results in the flow variant `eco` are the top's final ones |
| `make clock-report-tile`, `clock-report-top` | clock arrival by group of sinks at SS and FF (`TILE_CLOCK_STAGE` or `TOP_CLOCK_STAGE` = 6_final for the routed databases) |
| `make image-tile-routed`, `image-top-routed` | layout pictures of the routed levels |
| `make signoff` | the release build from an empty build folder: both levels to GDS, `signoff run` on both, and the project's own checks on the placed and final databases (floorplan and scan rules and the broken top, scan shift and broken chains, reset simulation, clock trees, a repeat of the ECO's last step, drop per rail, flat timing), listing each failure; independent steps run side by side, with logs in `build/signoff_steps/` |
| `make eco-skew-repeat` | the ECO's last step again on its own input, compared line by line with the first run (`scripts/eco_repeat.sh`) |
| `make model` | the Murphi models of the descriptor link and the partition pipeline |
| `make equivalence` | the descriptor queue with mutant 19's change proved equivalent by k-induction as the walkers read it, and a change to the same line that the proof must reject (`tests/equivalence/run.sh`) |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of both levels from the final databases of a `make signoff` run, into `build/handoff/` with `MANIFEST.csv`; it fails on a missing or empty file and on the checks of the top's timing model |
| `scripts/scan_shift/run.sh LEVEL ODB` | scan shift simulation through every chain |
| `scripts/flat_timing/run.sh TOP_ODB TOP_SPEF PARTITION_ODB PARTITION_SPEF` | the top with its eight partitions as netlists, at SS and FF |
| `scripts/ir_report/run.sh` | worst drop per rail and level, its place and the power behind it, from the sign-off runs, and the sum of both levels at 1.25 times the peak against 3% |

`make signoff` runs outside CI. On run release-r2 the partition reached its views in
38 minutes, the top its GDS through the ECO in 1 hour 29 minutes at 12 threads, and
the top's sign-off took 58 minutes at 8 jobs beside the top's own checks; the whole
run took 3 hours 17 minutes (`11 passed, 2 failed`). Its failures are the next work.
