#!/usr/bin/env bash
# Compares two logs of the ECO's balancing step: every swap, margin, hold mend and the
# timing summary it printed must be the same.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 FIRST_LOG SECOND_LOG" >&2
  exit 2
fi

# the step's own messages and its closing timing summary, without times and memory
digest() {
  [ -s "$1" ] || { echo "missing or empty log: $1" >&2; return 1; }
  grep -E 'FLW-09(8[8-9]|9[0-9])|^  u_tile[0-9]|^ECO balanced:|^worst slack|^tns|max_slew|max_capacitance' "$1" \
    | grep -v -E 'Elapsed|elapsed|memory' || true
}

first=$(digest "$1")
second=$(digest "$2")
swaps=$(grep -c 'FLW-0993' <<<"$first" || true)
if ! grep -q 'FLW-0996' <<<"$first"; then
  echo "REPEAT FAIL: no balancing result (FLW-0996) in $1"
  exit 1
fi
if ! grep -q 'FLW-0998' <<<"$first"; then
  echo "REPEAT FAIL: no hold result (FLW-0998) in $1"
  exit 1
fi
if [ "$first" != "$second" ]; then
  echo "REPEAT FAIL: the runs differ"
  diff <(echo "$first") <(echo "$second") | head -20
  exit 1
fi
echo "REPEAT PASS: $(wc -l <<<"$first") lines alike, $swaps swaps"
echo "$first" | grep -E 'FLW-0993|FLW-0996|FLW-0998|worst slack'
