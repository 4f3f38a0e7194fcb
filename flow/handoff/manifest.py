#!/usr/bin/env python3
"""usage: manifest.py --dir DIR --run RUN --commit COMMIT --scripts COMMIT [locations] FILE..."""
import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path


def origins(args):
    """(pattern of a file's name, what made it); {0} is the name's first group."""
    tile, top, tile_signoff, top_signoff = (args.tile_results, args.top_results,
                                            args.tile_signoff, args.top_signoff)
    scripts = f"at {args.scripts}"
    return [
        (r"gds/xseq_tile\.gds", f"copy of {tile}/6_final.gds"),
        (r"gds/xseq_top\.gds", f"flow/handoff/gds.py {scripts}, from {top}/6_final.gds with the SRAM's LEF abstract merged in"),
        (r"lef/xseq_tile\.lef", f"copy of {tile}/xseq_tile.lef"),
        (r"lef/xseq_top\.lef", f"flow/handoff/lef.tcl {scripts}, from {top}/6_final.odb and {args.bumps}"),
        (r"lib/xseq_tile_(\w+)\.lib", f"copy of {tile}/xseq_tile_{{0}}.lib"),
        (r"lib/xseq_top_(\w+)\.lib", f"flow/handoff/top_model.tcl {scripts}, from {top}/6_final.odb"),
        (r"lib/xseq_top_(\w+)\.(check\.txt|budgets\.csv)", f"flow/handoff/check.tcl {scripts}, on lib/xseq_top_{{0}}.lib"),
        (r"netlist/xseq_tile\.v", f"copy of {tile}/6_final.v"),
        (r"netlist/xseq_top\.v", f"copy of {top}/6_final.v"),
        (r"netlist/xseq_tile\.pg\.v", f"flow/handoff/netlist.tcl {scripts}, from {tile}/6_final.odb"),
        (r"netlist/xseq_top\.pg\.v", f"flow/handoff/netlist.tcl {scripts}, from {top}/6_final.odb"),
        (r"spef/xseq_tile_(\w+)\.spef", f"copy of {tile_signoff}/parasitics/{{0}}.spef (sign-off extracts once, for every corner)"),
        (r"spef/xseq_top_(\w+)\.spef", f"copy of {top_signoff}/parasitics/{{0}}.spef (sign-off extracts once, for every corner)"),
        (r"sdc/(xseq_tile|xseq_top)_(\w+)\.sdc", f"flow/handoff/sdc.tcl {scripts}, write_sdc after flow/{{0}}/{{1}}.sdc on the final database"),
        (r"ir/ir_report\.txt", f"flow/handoff/ir.py {scripts}, from {tile_signoff}/report.json and {top_signoff}/report.json"),
    ]


def main():
    parser = argparse.ArgumentParser()
    for option in ("dir", "run", "commit", "scripts", "tile-results", "top-results", "bumps",
                   "tile-signoff", "top-signoff"):
        parser.add_argument(f"--{option}", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if not args.run:
        print("MANIFEST FAIL: no run name")
        sys.exit(1)
    folder = Path(args.dir)

    # Every file must be there and hold something, and nothing else may be.
    problems = []
    rows = []
    for name in args.files:
        path = folder / name
        if not path.is_file():
            problems.append(f"missing: {name}")
            continue
        if path.stat().st_size == 0:
            problems.append(f"empty: {name}")
            continue
        made_by = None
        for pattern, origin in origins(args):
            match = re.fullmatch(pattern, name)
            if match:
                made_by = origin.format(*match.groups())
                break
        if made_by is None:
            problems.append(f"no origin known: {name}")
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        rows.append([name, path.stat().st_size, digest, args.run, args.commit, made_by])
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()}
    for name in sorted(present - set(args.files) - {"MANIFEST.csv"}):
        problems.append(f"not listed: {name}")
    if problems:
        for problem in problems:
            print(f"MANIFEST FAIL: {problem}")
        sys.exit(1)

    with open(folder / "MANIFEST.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["file", "bytes", "sha256", "run", "commit", "made_by"])
        table.writerows(sorted(rows))
    print(f"MANIFEST: {len(rows)} files of run {args.run}, commit {args.commit}")


if __name__ == "__main__":
    main()
