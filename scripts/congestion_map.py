#!/usr/bin/env python3
"""Routing demand map from global-route guides"""

import argparse
import collections
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")

import matplotlib.pyplot as pyplot  # noqa: E402
import numpy  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import KIT_LEFS, macro_lefs, read_lef_masters  # noqa: E402


def fail(message):
    print(f"congestion_map: FAIL: {message}")
    sys.exit(1)


def read_directions(lef_path):
    directions = {}
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            start = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if start:
                layer = start.group(1)
                continue
            direction = re.match(r"\s*DIRECTION\s+(HORIZONTAL|VERTICAL)", line)
            if direction and layer:
                directions[layer] = direction.group(1)
    return directions


def read_def(path, directions):
    """Return the units, die, components and tracks per database unit of each routing layer."""
    units = None
    die = None
    density = collections.defaultdict(float)
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("TRACKS"):
                fields = line.split()
                axis, step, layer = fields[1], float(fields[6]), fields[8]
                # tracks across the preferred direction: Y lines for a horizontal layer
                if directions.get(layer) == ("HORIZONTAL" if axis == "Y" else "VERTICAL"):
                    density[layer] += 1.0 / step
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.split()[:1] == ["-"]:
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                master = line.split()[2]
                if place:
                    components.append((master, float(place.group(1)), float(place.group(2)), place.group(3)))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    return units, die, dict(density), components


def read_adjustments(route_script):
    """Return the capacity taken off each layer by the router's layer adjustments."""
    adjustments = {}
    with open(route_script) as handle:
        for line in handle:
            match = re.match(r"\s*set_global_routing_layer_adjustment\s+M(\d+)(?:-M(\d+))?\s+([\d.]+)", line)
            if match:
                low = int(match.group(1))
                high = int(match.group(2) or low)
                for index in range(low, high + 1):
                    adjustments[f"M{index}"] = float(match.group(3))
    if not adjustments:
        fail(f"no layer adjustment in {route_script}")
    return adjustments


def read_guides(path):
    guides = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                try:
                    box = [float(value) for value in fields[:4]]
                except ValueError:
                    fail(f"{path}: unread line '{line.strip()}'")
                guides[fields[4]].append(box)
            elif len(fields) == 1 or not fields:
                continue
            else:
                fail(f"{path}: unread line '{line.strip()}'")
    if not guides:
        fail(f"{path} holds no guide")
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides", help="guide file written after global routing")
    parser.add_argument("def_file", help="DEF of the same layout, for its die, tracks and macros")
    parser.add_argument("--lef", required=True, help="technology LEF, for each layer's direction")
    parser.add_argument("--route-script", default="flow/route.tcl")
    parser.add_argument("--bin", type=int, default=4, help="gcells per side of one map cell")
    parser.add_argument("--title", default="Routing demand on global routes")
    parser.add_argument("--image", required=True)
    parser.add_argument("--output", required=True, help="text summary")
    args = parser.parse_args()

    # read the layout and the guides
    print(f"congestion_map: reading {args.guides} and {args.def_file}")
    directions = read_directions(args.lef)
    units, die, density, components = read_def(args.def_file, directions)
    masters = read_lef_masters(KIT_LEFS)
    try:
        masters.update(read_lef_masters(macro_lefs({master for master, _, _, _ in components}, masters)))
    except ValueError as error:
        fail(str(error))
    macros = [component for component in components if masters[component[0]][0].startswith("BLOCK")]
    adjustments = read_adjustments(args.route_script)
    guides = read_guides(args.guides)
    layers = sorted(adjustments)
    missing = [layer for layer in layers if layer not in density or layer not in directions]
    if missing:
        fail(f"no tracks or direction for {missing}")

    # find the gcell from the guides' most common side
    sides = collections.Counter()
    for boxes in guides.values():
        for x0, y0, x1, y1 in boxes[:2000]:
            sides[min(x1 - x0, y1 - y0)] += 1
    gcell = sides.most_common(1)[0][0]
    columns = int(round((die[2] - die[0]) / gcell)) + 1
    rows = int(round((die[3] - die[1]) / gcell)) + 1
    print(f"congestion_map: gcell {gcell / units:.3f} um, {columns} x {rows} gcells, layers {', '.join(layers)}")

    # add up wire demand along each layer's direction
    # A box one gcell long is a via stack or a pin's access and takes no track across a gcell edge.
    demand = {"HORIZONTAL": numpy.zeros((rows, columns)), "VERTICAL": numpy.zeros((rows, columns))}
    capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
    for layer in layers:
        direction = directions[layer]
        capacity[direction] += density[layer] * gcell * (1.0 - adjustments[layer])
        for x0, y0, x1, y1 in guides.get(layer, []):
            column0 = int((x0 - die[0]) // gcell)
            column1 = int(round((x1 - die[0]) / gcell))
            row0 = int((y0 - die[1]) // gcell)
            row1 = int(round((y1 - die[1]) / gcell))
            if direction == "HORIZONTAL" and column1 - column0 > 1:
                demand[direction][row0:row1, column0:column1] += 1
            elif direction == "VERTICAL" and row1 - row0 > 1:
                demand[direction][row0:row1, column0:column1] += 1

    # bin the ratio of demand to tracks
    ratio = numpy.maximum(demand["HORIZONTAL"] / capacity["HORIZONTAL"], demand["VERTICAL"] / capacity["VERTICAL"])
    size = args.bin
    binned_rows = rows // size
    binned_columns = columns // size
    binned = ratio[:binned_rows * size, :binned_columns * size].reshape(binned_rows, size, binned_columns, size)
    binned = binned.mean(axis=(1, 3))
    step = gcell * size / units
    order = numpy.dstack(numpy.unravel_index(numpy.argsort(-binned, axis=None), binned.shape))[0]
    lines = [
        f"tracks per gcell after the adjustments: {capacity['HORIZONTAL']:.1f} horizontal, "
        f"{capacity['VERTICAL']:.1f} vertical",
        f"map cells of {step:.2f} um: highest {100 * binned.max():.0f}%, "
        f"{100 * (binned > 0.8).mean():.2f}% of the die over 80%, {100 * (binned > 0.9).mean():.2f}% over 90%",
        f"mean over the die {100 * binned.mean():.0f}%",
    ]
    for row, column in order[:5]:
        lines.append(f"crowded: {100 * binned[row, column]:.0f}% at x {column * step:.1f} to {(column + 1) * step:.1f}, "
                     f"y {row * step:.1f} to {(row + 1) * step:.1f} um")
    for line in lines:
        print(f"congestion_map: {line}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")

    # draw the map with the macros
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    figure, axes = pyplot.subplots(figsize=(8, 8 * height / width + 0.6))
    shown = axes.imshow(100 * binned, origin="lower", extent=(0, binned_columns * step, 0, binned_rows * step),
                        cmap="inferno", vmin=0, vmax=100)
    for master, x, y, _ in macros:
        _, macro_width, macro_height = masters[master]
        axes.add_patch(Rectangle((x / units, y / units), macro_width, macro_height, fill=False, edgecolor="cyan",
                                 linewidth=0.8))
    axes.set_xlim(0, width)
    axes.set_ylim(0, height)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(args.title, fontsize=10)
    figure.colorbar(shown, ax=axes, label="wire demand over tracks (%)", shrink=0.8)
    figure.tight_layout()
    os.makedirs(os.path.dirname(os.path.abspath(args.image)), exist_ok=True)
    figure.savefig(args.image, dpi=110)
    print(f"congestion_map: wrote {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
