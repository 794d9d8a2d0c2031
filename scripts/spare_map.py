#!/usr/bin/env python3
"""Map of the spare cells over the floorplan."""

import argparse
import collections
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")

import matplotlib.pyplot as pyplot
from matplotlib.patches import Rectangle

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import KIT_LEFS, macro_lefs, read_lef_masters  # noqa: E402


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise ValueError(f"no COMPONENTS section in {path}")
    components = {}
    for statement in body.group(1).split(";"):
        words = statement.split()
        if len(words) < 3:
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                components[words[1].replace("\\", "")] = (words[2], int(words[index + 2]) / units,
                                                          int(words[index + 3]) / units)
                break
    return die, components


def read_spares(path):
    groups = {}
    cells = {}
    group = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "group":
            group = words[1]
            groups[group] = {"region": words[2], "cells": []}
        elif len(words) == 3 and group:
            groups[group]["cells"].append(words[0])
            cells[words[0]] = {"master": words[1], "clock": words[2], "group": group}
        else:
            raise ValueError(f"unreadable line in {path}: {line.strip()}")
    return groups, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spares")
    parser.add_argument("--used", help="list of spares that a patch uses, one name a line")
    parser.add_argument("--background", help="picture of the layout that covers the die exactly")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="Spare cells")
    args = parser.parse_args()

    die, components = read_components(args.def_file)
    groups, spares = read_spares(args.spares)

    # size the macros from their LEFs
    masters = read_lef_masters(KIT_LEFS)
    try:
        masters.update(read_lef_masters(macro_lefs({master for master, _, _ in components.values()}, masters)))
    except ValueError as error:
        print(f"spare_map: FAIL {error}")
        return 1
    macro_sizes = {name: (width, height) for name, (kind, width, height) in masters.items() if kind.startswith("BLOCK")}

    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}
        unknown = sorted(used - set(spares))
        if unknown:
            print(f"spare_map: FAIL used cells that are not spares: {unknown[:5]}")
            return 1
    missing = sorted(name for name in spares if name not in components)
    if missing:
        print(f"spare_map: FAIL spares missing from the layout: {missing[:5]}")
        return 1

    # draw die and macros, or the layout
    figure, axes = pyplot.subplots(figsize=(10, 10 * die[3] / die[2]))
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, linewidth=1.0))
    if args.background:
        axes.imshow(pyplot.imread(args.background), extent=(die[0], die[2], die[1], die[3]))
    else:
        for name, (master, x, y) in components.items():
            if master in macro_sizes:
                width, height = macro_sizes[master]
                axes.add_patch(Rectangle((x, y), width, height, color="0.8"))

    # draw spares by kind
    kinds = collections.Counter()
    for name, spare in spares.items():
        master, x, y = components[name]
        if name in used:
            colour, size = "red", 14
        elif spare["clock"] == "ring_clk":
            colour, size = "tab:green", 8
        elif spare["clock"] == "core_clk":
            colour, size = "tab:blue", 8
        elif args.background:
            continue
        else:
            colour, size = "0.3", 3
        kinds["used" if name in used else spare["clock"]] += 1
        if args.background:
            axes.scatter([x], [y], s=30, facecolors="white", edgecolors="black", marker="s", linewidths=0.8)
        else:
            axes.scatter([x], [y], s=size, color=colour, marker="s", linewidths=0)
    for group, entry in groups.items():
        if args.background:
            break
        master, x, y = components[entry["cells"][0]]
        axes.annotate(group.replace("spare_", ""), (x, y), xytext=(2, -8), textcoords="offset points", fontsize=6)

    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    if args.background:
        axes.set_title(f"{args.title}: the change's spare cells in white", fontsize=9)
    else:
        axes.set_title(f"{args.title}: gates grey, core_clk flops blue, ring_clk flops green"
                       + (", used by the patch red" if used else ""), fontsize=9)
    figure.savefig(args.output, dpi=120, bbox_inches="tight")
    print(f"spare_map: {len(groups)} groups, {len(spares)} spares, {len(used)} used, wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
