#!/usr/bin/env bash
# Drop per rail at the peak workload of both levels, from their sign-off runs
# usage: run.sh [--bad] [PARTITION_SIGNOFF_DIR TOP_SIGNOFF_DIR]
# The folders default to build/signoff/xseq_tile and build/signoff/xseq_top. With --bad,
# copies of both reports get a partition drop of 0.45% on VDD, and the script exits 0
# only when the report fails on them.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
partition=${1:-build/signoff/xseq_tile}
top=${2:-build/signoff/xseq_top}

if [ "$bad" -eq 0 ]; then
  exec python3 "$here/ir_report.py" "$partition" "$top"
fi

work=build/ir_report_bad
rm -rf "$work"
mkdir -p "$work/xseq_tile" "$work/xseq_top"
cp "$top/report.json" "$work/xseq_top/report.json"
python3 - "$partition/report.json" "$work/xseq_tile/report.json" <<'PY'
import json, re, sys
report = json.load(open(sys.argv[1]))
for item in report["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = re.sub(r"^[0-9.]+ %", "0.45 %", item["text"])
json.dump(report, open(sys.argv[2], "w"))
PY
if python3 "$here/ir_report.py" "$work/xseq_tile" "$work/xseq_top"; then
  echo "the IR report passed on a partition drop of 0.45%"
  exit 1
fi
echo "the IR report failed on the bad input, as it must"
