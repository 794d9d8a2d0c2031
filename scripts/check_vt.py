#!/usr/bin/env python3
"""Threshold-voltage mix check for canopus_ats."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import read_def_components, read_lef_masters  # noqa: E402

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share of cells in percent")
    parser.add_argument("--output", default="build/backend/vt.txt")
    args = parser.parse_args()

    print(f"check_vt: reading {args.layout}")
    masters = read_lef_masters(args.lef)
    _, _, _, components = read_def_components(args.layout)

    # count logic cells by flavour
    # Macros, taps, fill and decap cells carry no logic and are left out.
    counts = collections.Counter()
    missing = set()
    for _, master in components:
        if master not in masters:
            missing.add(master)
            continue
        kind_class = masters[master][0]
        if kind_class.startswith("BLOCK") or "WELLTAP" in kind_class or "SPACER" in kind_class:
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        counts[FLAVOURS.get(match.group(1), "other") if match else "other"] += 1
    if missing:
        print(f"check_vt: FAIL: no LEF for {', '.join(sorted(missing))}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("check_vt: FAIL: no logic cells")
        return 1

    share = 100.0 * counts["SLVT"] / total
    lines = [f"{flavour} {count} cells, {100.0 * count / total:.1f}%" for flavour, count in sorted(counts.items())]
    lines.append(f"SLVT share {share:.1f}% of {total} cells (limit {args.limit:.1f}%)")
    for line in lines:
        print(f"check_vt: {line}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")

    if share > args.limit:
        print(f"check_vt: FAIL: SLVT share {share:.1f}% is over {args.limit:.1f}%")
        return 1
    print("check_vt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
