#!/usr/bin/env bash
# Checks of every landing: sign-off groups that need no layout, the partition's flow
# through placement with its checks, early sign-off of both levels (the top on its
# synthesized netlist), the four-state reset simulation and the placed partition's scan
# shift, each check also seen to fail on a bad input. The top's placement and its checks
# run in make signoff.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci_steps
source scripts/steps.sh

jobs=${CI_JOBS:-4}
# The top's mutants take the longest, so they get twice the jobs.
top_jobs=${CI_TOP_JOBS:-8}
tile_placed=build/xseq_tile/results/asap7/xseq_tile/base/3_place.odb

# Sign-off groups that need only the sources, the reset simulation and the top's
# synthesis run beside the partition's flow.
start "signoff xseq_tile: lock, design, bench, coverage, mutants" \
  signoff run signoff/xseq_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile -j "$jobs"
start "signoff xseq_top: lock, design, bench, coverage, mutants" \
  signoff run signoff/xseq_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j "$top_jobs"
start "four-state reset simulation, and without reset" bash -c "tests/xprop/run.sh && tests/xprop/run.sh --bad"
start "xseq_top synthesized netlist" make --no-print-directory synth-top-netlist
start "xseq_tile flow through placement, its checks, and the checks on bad inputs" bash -c "
  make --no-print-directory ci-tile-place &&
  make --no-print-directory ci-tile-bad &&
  make --no-print-directory abstract-tile-placed"
finish

# on the placed partition and the top's netlist
start "scan shift simulation of xseq_tile, and on broken chains" bash -c "
  scripts/scan_shift/run.sh tile $tile_placed && scripts/scan_shift/run.sh --bad tile $tile_placed"
start "equivalence of the top's mutant 19, and a changed line that fails" make --no-print-directory equivalence
start "signoff --early xseq_tile" \
  signoff run signoff/xseq_tile.toml --early "$tile_placed" --out build/signoff/ci_tile_early -j "$jobs"
start "signoff --early xseq_top" \
  signoff run signoff/xseq_top.toml --early build/xseq_top/results/asap7/xseq_top/base/1_2_yosys.v \
  --out build/signoff/ci_top_early -j "$jobs"
finish

echo
for name in "${missed[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed in $(((SECONDS - started) / 60)) minutes"
[ "$failed" -eq 0 ]
