#!/usr/bin/env bash
# Release build and sign-off of both levels: the partition to GDS and its views, the top
# to GDS on them, the sign-off command at each level, and the project's own checks on the
# placed and final databases. Every step runs, and the summary lists the failures.
# Each level's sign-off runs with --record, so that it writes its figures into this
# checkout's runs/signoff.csv: a release commits that file only from a run whose
# sign-off passed at both levels.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_steps
source scripts/steps.sh

jobs=${SIGNOFF_JOBS:-8}
tile_placed=build/xseq_tile/results/asap7/xseq_tile/base/3_place.odb
tile_final=build/xseq_tile/results/asap7/xseq_tile/base/6_final.odb
top_placed=build/xseq_top/results/asap7/xseq_top/base/3_place.odb
top_final=build/xseq_top/results/asap7/xseq_top/eco/6_final.odb

# partition to GDS and its views, beside the top's synthesis
start "xseq_tile to GDS and its views" make --no-print-directory abstract-tile
start "xseq_top synthesized netlist" make --no-print-directory synth-top-netlist
finish

# top to GDS, beside the partition's sign-off and checks
start "xseq_top to GDS, with the ECO on extracted parasitics" make --no-print-directory final-top
start "signoff xseq_tile" signoff run signoff/xseq_tile.toml --out build/signoff/xseq_tile -j 3 --record
start "xseq_tile checks" bash -c "
  make --no-print-directory check-tile-floorplan &&
  make --no-print-directory check-tile-floorplan TILE_CHECK_ODB=$(realpath -m "$tile_final") TILE_CHECK_LATER_STAGE=1 &&
  scripts/scan_shift/run.sh tile $tile_final &&
  make --no-print-directory clock-report-tile TILE_CLOCK_STAGE=6_final"
start "four-state reset simulation" tests/xprop/run.sh
finish

# top sign-off, beside the top's own checks on its placed and final databases
start "signoff xseq_top" signoff run signoff/xseq_top.toml --out build/signoff/xseq_top -j "$jobs" --record
start "xseq_top floorplan and scan checks, placed and final, and a bad top" bash -c "
  make --no-print-directory check-top-floorplan &&
  make --no-print-directory check-top-floorplan TOP_CHECK_ODB=$(realpath -m "$top_final") TOP_CHECK_LATER_STAGE=1 &&
  make --no-print-directory ci-top-bad"
start "scan shift simulation of xseq_top, placed, final and broken" bash -c "
  scripts/scan_shift/run.sh top $top_placed $tile_placed &&
  scripts/scan_shift/run.sh --bad top $top_placed $tile_placed &&
  scripts/scan_shift/run.sh top $top_final $tile_final"
start "clock trees of xseq_top, and the ECO's last step repeated" bash -c "
  make --no-print-directory clock-report-top TOP_CLOCK_STAGE=6_final &&
  make --no-print-directory eco-skew-repeat"
finish

# checks on both sign-off runs
start "drop per rail at the peak workload, both levels" scripts/ir_report/run.sh
start "drop report fails on a bad input" scripts/ir_report/run.sh --bad
start "flat timing across the hierarchy" scripts/flat_timing/run.sh \
  "$top_final" build/signoff/xseq_top/parasitics "$tile_final" build/signoff/xseq_tile/parasitics
finish

echo
for name in "${missed[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed in $(((SECONDS - started) / 60)) minutes"
[ "$failed" -eq 0 ]
