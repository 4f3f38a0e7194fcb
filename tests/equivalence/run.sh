#!/usr/bin/env bash
# Descriptor queue against a copy with derive_second changed, by k-induction; an argument replaces its right-hand side
set -euo pipefail
cd "$(dirname "$0")/../.."
out=$(pwd)/build/equivalence
rm -rf "$out"
mkdir -p "$out"

# The default is mutant 19 of the top's mutation check, !pop held at 1.
expression=${1:-"product_second && 1'b1"}

# changed copy
line="  assign derive_second = product_second && !pop;"
if [ "$(grep -cxF "$line" rtl/xseq_desc_queue.sv)" != 1 ]; then
  echo "FAILED: rtl/xseq_desc_queue.sv does not hold the derive_second line exactly once"
  exit 1
fi
awk -v line="$line" -v changed="  assign derive_second = $expression;" '
  $0 == "module xseq_desc_queue" { print "module xseq_desc_queue_changed"; next }
  $0 == line { print changed; next }
  { print }
' rtl/xseq_desc_queue.sv > "$out/xseq_desc_queue_changed.sv"
grep -n '^  assign derive_second' "$out/xseq_desc_queue_changed.sv"

# run NAME TASK: one task of NAME.sby, whose file paths are relative to this folder
status=0

run() {
  local log="$out/$1_$2.log"
  if (cd tests/equivalence && sby -f -d "$out/$1_$2" "$1.sby" "$2") > "$log" 2>&1; then
    echo "$1 $2: PASS ($(grep -o 'summary: Elapsed clock time.*' "$log" | sed 's/.*(\([0-9]*\))/\1 s/'))"
  else
    echo "$1 $2: FAIL"
    grep -E 'summary: .*(returned|failed|unreached|successful)|DONE' "$log" | sed 's/^SBY [0-9:]* \[[^]]*\] /  /'
    status=1
  fi
}

# Outputs only, ten cycles from reset, for a difference that the walkers act on.
run queue search

# Outputs and the invariant, proved for every depth.
run queue prove

# Both covers must be reached, so the change does alter the queue's state.
run queue reach

# A walker takes load_row only while load is high.
run walker prove
run walker reach

if [ $status = 0 ]; then
  echo "PROVED: with derive_second = $expression the queue's outputs are unchanged as the walkers read them"
else
  echo "FAILED: derive_second = $expression (logs in $out)"
fi
exit $status
