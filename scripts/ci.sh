#!/usr/bin/env bash
# Checks of every landing: sign-off groups that need no layout, the flow of both levels
# through placement with their checks, early sign-off of both levels, and the project's
# own checks, each also seen to fail on a bad input.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- pass: $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "--- FAIL: $name ($((SECONDS - start)) s)"
  fi
}

# a check that must fail on its bad input
fails() {
  if "$@"; then
    echo "the check passed on a bad input: $*"
    return 1
  fi
  return 0
}

jobs=${CI_JOBS:-8}

# sign-off groups that need only the sources
step "signoff xseq_tile: lock, design, bench, coverage, mutants" \
  signoff run signoff/xseq_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile -j "$jobs"
step "signoff xseq_top: lock, design, bench, coverage, mutants" \
  signoff run signoff/xseq_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j "$jobs"

# four-state reset simulation
step "four-state reset simulation" tests/xprop/run.sh
step "four-state reset simulation fails without reset" tests/xprop/run.sh --bad

# partition flow through global placement, with the flow and floorplan checks
step "xseq_tile flow through placement and its checks" make --no-print-directory ci-tile-place
step "xseq_tile checks fail on bad inputs" make --no-print-directory ci-tile-bad

# scan shift through every chain of the placed partition
tile_placed=build/xseq_tile/results/asap7/xseq_tile/base/3_place.odb
step "scan shift simulation of xseq_tile" scripts/scan_shift/run.sh tile "$tile_placed"
step "scan shift simulation fails on broken chains" scripts/scan_shift/run.sh --bad tile "$tile_placed"

# partition views, then the top's synthesis on them
step "xseq_tile abstract views" make --no-print-directory abstract-tile-placed
step "xseq_top synthesis" make --no-print-directory synth-top

# top flow through placement on the partition's placed views, with its checks
top_placed=build/xseq_top/results/asap7/xseq_top/base/3_place.odb
step "xseq_top flow through placement and its checks" \
  bash -c "make --no-print-directory place-top && make --no-print-directory check-top-floorplan"
step "xseq_top checks fail on bad inputs" make --no-print-directory ci-top-bad
step "scan shift simulation of xseq_top" scripts/scan_shift/run.sh top "$top_placed" "$tile_placed"
step "scan shift simulation of xseq_top fails on broken chains" \
  scripts/scan_shift/run.sh --bad top "$top_placed" "$tile_placed"

# early sign-off of both levels
step "signoff --early xseq_tile" \
  signoff run signoff/xseq_tile.toml --early "$tile_placed" --out build/signoff/ci_tile_early -j "$jobs"
step "signoff --early xseq_top" \
  signoff run signoff/xseq_top.toml --early build/xseq_top/results/asap7/xseq_top/base/1_2_yosys.v --out build/signoff/ci_top_early -j "$jobs"

echo
for name in "${missed[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
