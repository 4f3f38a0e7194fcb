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

![placed partition](doc/images/xseq_tile_placed.png)

The placed partition (58.86 x 117.72 um, run tile-place-rows20): bank port on
the west edge, lanes, descriptor link and slots on the east edge, pins in bit
order. The placed top is in `doc/images/xseq_top_placed.png`.

**Status: placed at full size, not routed and not signed off.** Both levels
are synthesized and placed with scan, clock gates and the power grid in place.
Clock trees, routing, GDS and the sign-off run are the next work, and every
sign-off check that needs a routed database is open.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition throughput (`bench_lane_gbps`) | at least 143.75 Gb/s | 144.14 | `xseq_tile_tb` test=workload |
| block throughput (`bench_lane_gbps`) | at least 1150 Gb/s | 1153.2 | `xseq_top_tb` test=workload |
| partition cells | about 26,000 (limit 52,000 x 1.5) | 26,275 synthesized at `PREFETCH_ROWS` = 20 | tile-synth-rows |
| top's own cells | about 16,000 (limit 32,000 x 1.5) | 10,569 standard cells, reported as is | top_synth, top_reset_copies |
| spine utilization | 54% | 53.6% | top_reset_copies |
| partition utilization, 2:1 outline | 58% | 58.2%, 58.86 x 117.72 um | tile-place-rows20 |
| partition placed setup slack at SS, 5% OCV | no worse than -44 ps | -25.2 ps (TNS -85.9 ps) | tile-place-rows20 |
| SLVT share of partition cells | at most 25% | 12.1% | tile-place-rows20 |
| scan chains of the partition | at most 600 flops | 8 chains of 447 or 448, every flop on a chain | tile-place-rows20, scan shift simulation |
| scan shift through every chain | every chain shifts | 8 of 8 partition chains, 69 of 69 top chains | `scripts/scan_shift/run.sh` |
| top drop at peak, early estimate | 2.0% per rail | VDD 1.071% at `u_tile2`, VSS 1.059% at `u_tile4` (estimated power) | top_reset_copies |
| partition drop at peak, early estimate | 0.4% per rail | 0.40% (estimated activity) | tile-grid-ir |
| top placed setup slack at SS, 5% OCV | 0 | no failing endpoint, worst +54.4 ps, with scan and the partition scan ports beside their partitions (-68.4 ps on 9 endpoints before) | top_scan5, top_scan |
| scan chains of the top's own logic | at most 600 flops | 5 chains of 487 | top_scan5 |
| mutants caught, partition | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `signoff --only mutants` |
| mutants caught, top | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | `signoff --only mutants` |
| coverage, lines and branches | 90% each | partition 93.3% and 100%, top 96.4% and 99.3% | `signoff --only coverage` |
| routing, DRC, LVS, sign-off timing and IR | SIGNOFF PASS | not run yet | |

The figures marked estimate rest on assumed activity or on the SRAM's typical
view only. The run records are in `runs/`.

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

The project needs OpenROAD with ORFS (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and the ASAP7 kit as installed on the
`chip` machine, and the `signoff` command, which is the project's sign-off.
`make model` needs the Debian package rumur. No kit file is kept here.

## Test command

```
make ci
```

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
four-state reset simulation, the partition's flow through placement with the
flow and floorplan checks (and their failing cases), and `signoff run --early`
on both levels. `.ci/run` calls it. From a clean clone it printed `12 passed,
0 failed` in 27 minutes, of which the top's mutants took 11. The other
targets:

| target | what it does |
|---|---|
| `make synth-tile`, `place-tile`, `abstract-tile` | partition synthesis, placement with scan, and its LEF and Liberty views |
| `make synth-top`, `place-top`, `ir-top` | top synthesis, placement on the partition's views, early drop map |
| `make model` | the Murphi models of the descriptor link and the partition pipeline |
| `scripts/scan_shift/run.sh LEVEL ODB` | scan shift simulation through every chain |

`make signoff` is not assembled yet, since no level is routed.
