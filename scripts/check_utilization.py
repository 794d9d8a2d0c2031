#!/usr/bin/env python3
"""Core utilization check for canopus_ats."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import read_def_components, read_lef_masters, read_lef_sites, row_box  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--target", type=float, default=53.0, help="planned utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target in points")
    parser.add_argument("--frozen-core", default="260.23x162.54", help="core frozen at RTL freeze, WIDTHxHEIGHT in um")
    parser.add_argument("--judge-lower", action="store_true",
                        help="fail under the band's lower edge too, for an outline sized from this logic")
    parser.add_argument("--output", default="build/backend/utilization.txt")
    args = parser.parse_args()

    print(f"check_utilization: reading {args.layout}")
    masters = read_lef_masters(args.lef)
    sites = read_lef_sites(args.lef)
    units, rows, die, components = read_def_components(args.layout)
    core = row_box(rows, sites, units)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # sum areas by kind
    # Fill and decap cells are spacers in the LEF and count as free room.
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {kind: 0 for kind in areas}
    missing = set()
    for _, master in components:
        if master not in masters:
            missing.add(master)
            continue
        kind_class, width, height = masters[master]
        if kind_class.startswith("BLOCK"):
            kind = "macros"
        elif "WELLTAP" in kind_class:
            kind = "taps"
        elif "SPACER" in kind_class:
            kind = "fill"
        else:
            kind = "cells"
        areas[kind] += width * height
        counts[kind] += 1
    if missing:
        print(f"check_utilization: FAIL: no LEF for {', '.join(sorted(missing))}")
        return 1

    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core_area
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = math.sqrt(utilization / args.target)
    lines = [
        f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.0f} um2",
        f"standard cells {counts['cells']}, {areas['cells']:.0f} um2",
        f"taps {counts['taps']}, {areas['taps']:.0f} um2",
        f"macros {counts['macros']}, {areas['macros']:.0f} um2",
        f"fill and decap {counts['fill']}, {areas['fill']:.0f} um2 (not counted)",
        f"utilization {utilization:.1f}% (target {args.target:.1f}% within {args.tolerance:.1f} points)",
        f"die for the target at this aspect ratio {die_width * scale:.1f} x {die_height * scale:.1f} um",
    ]
    for line in lines:
        print(f"check_utilization: {line}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")

    # judge the core and the band
    # The band's lower edge sized the standard outline at RTL freeze. From then on the locked die area holds that
    # outline, so a layout that needs less room is reported below the band but not failed. The compact outline
    # was sized from the logic that it holds, so it is judged on the whole band.
    failed = False
    frozen = [float(value) for value in args.frozen_core.split("x")]
    if abs(core[2] - core[0] - frozen[0]) > 0.005 or abs(core[3] - core[1] - frozen[1]) > 0.005:
        print(f"check_utilization: FAIL: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um is not the frozen "
              f"{frozen[0]:.2f} x {frozen[1]:.2f} um")
        failed = True
    if utilization > args.target + args.tolerance:
        print(f"check_utilization: FAIL: {utilization:.1f}% is over the band's upper edge of "
              f"{args.target + args.tolerance:.1f}%")
        failed = True
    elif utilization < args.target - args.tolerance and args.judge_lower:
        print(f"check_utilization: FAIL: {utilization:.1f}% is under the band's lower edge of "
              f"{args.target - args.tolerance:.1f}%")
        failed = True
    elif utilization < args.target - args.tolerance:
        print(f"check_utilization: {utilization:.1f}% is under the band's lower edge of "
              f"{args.target - args.tolerance:.1f}%, which sized the frozen outline; not judged")
    if failed:
        return 1
    print("check_utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
