#!/usr/bin/env python3
"""usage: ir.py PARTITION_SIGNOFF_DIR TOP_SIGNOFF_DIR"""
import sys
from pathlib import Path

# The sign-off reports are read as the project's drop report reads them.
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "ir_report"))
from ir_report import LIMIT_AT_125, SCALE, SHARES, fail, read_level  # noqa: E402


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    levels = {}
    for folder in sys.argv[1:]:
        name, figures, rails = read_level(folder)
        levels[name] = (figures, rails)
    if set(levels) != set(SHARES):
        fail(f"levels {sorted(levels)} instead of {sorted(SHARES)}")

    print("Static IR drop at the peak workload (test=workload) and at 1.25 times its power")
    print()
    print("Power at the peak workload, from sign-off's power check (TT, activity of the workload run).")
    print("The top's blocks are its eight partitions, each at its own run's power, and its SRAMs.")
    print(f"{'level':10} {'total mW':>9} {'internal':>9} {'switching':>9} {'leakage':>8} {'blocks':>8}")
    for name, (figures, _) in levels.items():
        print(f"{name:10} {figures['power_mw']:9.2f} {figures.get('internal_power_mw', 0):9.2f} "
              f"{figures.get('switching_power_mw', 0):9.2f} {figures.get('leakage_power_mw', 0):8.3f} "
              f"{figures.get('macro_power_mw', 0):8.2f}")
    print()
    print("Worst drop per rail. The solver is linear, so the drop at 1.25 times the power is")
    print("1.25 times the drop at the peak, at the same place.")
    print(f"{'level':10} {'rail':4} {'mW':>8} {'drop %':>7} {'mV':>6} {'x1.25 mW':>9} {'drop %':>7} {'mV':>6}  worst at")
    for name, (figures, rails) in levels.items():
        for rail in ("VDD", "VSS"):
            r = rails[rail]
            print(f"{name:10} {rail:4} {figures['power_mw']:8.2f} {r['pct']:7.3f} {r['mv']:6.2f} "
                  f"{figures['power_mw'] * SCALE:9.2f} {r['pct'] * SCALE:7.3f} {r['mv'] * SCALE:6.2f}  "
                  f"{r['at']} ({r['x']}, {r['y']} um)")
    print()
    print("Across the hierarchy the two levels' worst drops add (partition under the top).")
    failed = False
    for rail in ("VDD", "VSS"):
        total = sum(rails[rail]["pct"] for _, rails in levels.values())
        millivolts = sum(rails[rail]["mv"] for _, rails in levels.values())
        scaled = total * SCALE
        over = scaled > LIMIT_AT_125
        failed |= over
        print(f"{rail}: {total:.3f}% ({millivolts:.2f} mV) at the peak, {scaled:.3f}% "
              f"({millivolts * SCALE:.2f} mV) at 1.25 times it, against at most {LIMIT_AT_125}%"
              + ("  OVER" if over else ""))
    for name, (_, rails) in levels.items():
        for rail in ("VDD", "VSS"):
            if rails[rail]["pct"] > SHARES[name]:
                failed = True
                print(f"{name} {rail}: {rails[rail]['pct']:.3f}% over its share of {SHARES[name]}%")
    print("FAIL" if failed else "PASS")


if __name__ == "__main__":
    main()
