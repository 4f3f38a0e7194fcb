#!/usr/bin/env python3
"""Drop per rail at the peak workload, from the sign-off run of each level.

usage: ir_report.py PARTITION_SIGNOFF_DIR TOP_SIGNOFF_DIR

Each folder is a sign-off output folder (report.json with the ir and power checks).
For each level and rail it prints the worst static drop, where it lies, and the
workload power behind it. The levels' drops add, and the specification allows 3% per
rail at 1.25 times the peak power: the script checks the sum of the two levels' worst
drops per rail, scaled by 1.25, against that, and each level against its share
(0.4% partition, 2.0% top, from the plan's power section). A missing file, check or
figure, or an item it cannot read, fails the script.
"""
import json
import re
import sys

SHARES = {"xseq_tile": 0.4, "xseq_top": 2.0}
LIMIT_AT_125 = 3.0
SCALE = 1.25
ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")


def fail(message):
    print(f"IR REPORT FAIL: {message}")
    sys.exit(1)


def read_level(folder):
    try:
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {folder}/report.json: {error}")
    name = report.get("name")
    if name not in SHARES:
        fail(f"{folder}: unknown design {name!r}")
    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        fail(f"{name}: the run has no ir or power check")
    figures = report.get("figures", {})
    for key in ("power_mw", "core_area_um2"):
        if key not in figures:
            fail(f"{name}: no figure {key}")
    rails = {}
    for item in checks["ir"].get("items", []):
        match = ITEM.match(item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not match:
            fail(f"{name}: cannot read ir item {item!r}")
        rail = item["name"].split("/", 1)[1]
        drop, _, millivolts, where, x, y = match.groups()
        rails[rail] = {"pct": float(drop), "mv": float(millivolts), "at": where,
                       "x": float(x), "y": float(y), "status": item.get("status")}
    if set(rails) != {"VDD", "VSS"}:
        fail(f"{name}: rails {sorted(rails)} instead of VDD and VSS")
    return name, figures, rails


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        sys.exit(2)
    levels = {}
    for folder in sys.argv[1:]:
        name, figures, rails = read_level(folder)
        levels[name] = (figures, rails)
    if set(levels) != set(SHARES):
        fail(f"levels {sorted(levels)} instead of {sorted(SHARES)}")
    failed = False
    print(f"{'level':10} {'rail':4} {'drop %':>7} {'share %':>7} {'mV':>6}  {'power mW':>9} {'mW/mm2':>7}  worst at")
    for name, (figures, rails) in levels.items():
        density = figures["power_mw"] / (figures["core_area_um2"] * 1e-6)
        for rail in ("VDD", "VSS"):
            r = rails[rail]
            over = r["pct"] > SHARES[name]
            failed |= over
            print(f"{name:10} {rail:4} {r['pct']:7.3f} {SHARES[name]:7.1f} {r['mv']:6.2f}  "
                  f"{figures['power_mw']:9.2f} {density:7.0f}  {r['at']} ({r['x']}, {r['y']} um)"
                  + ("  OVER SHARE" if over else ""))
    for rail in ("VDD", "VSS"):
        total = sum(rails[rail]["pct"] for _, rails in levels.values())
        scaled = total * SCALE
        over = scaled > LIMIT_AT_125
        failed |= over
        print(f"{rail}: partition and top add to {total:.3f}%, {scaled:.3f}% at {SCALE} times the peak "
              f"(at most {LIMIT_AT_125}%)" + ("  OVER" if over else ""))
    print("IR REPORT FAIL" if failed else "IR REPORT PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
