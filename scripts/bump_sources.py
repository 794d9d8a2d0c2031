#!/usr/bin/env python3
# Bump feed points for the IR-drop analysis
import argparse
import re
import sys

PITCH_UM = 50.0
PAD_UM = 16.0
STEP_UM = 4.0


def read_def(path):
    units = 1000.0
    die = None
    straps = {}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                shape = re.search(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if shape and net and int(shape.group(1)) > 0:
                    x1 = float(shape.group(2)) / units
                    y1 = float(shape.group(3)) / units
                    x2 = x1 if shape.group(4) == "*" else float(shape.group(4)) / units
                    y2 = y1 if shape.group(5) == "*" else float(shape.group(5)) / units
                    straps.setdefault(net, []).append((x1, min(y1, y2), x2, max(y1, y2)))
    if die is None:
        raise SystemExit(f"bump_sources: no DIEAREA in {path}")
    return die, straps


def bump_array(die, north_offset=None):
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int(width // PITCH_UM)
    rows = int(height // PITCH_UM)
    x0 = die[0] + (width - PITCH_UM * (columns - 1)) / 2
    y0 = die[1] + (height - PITCH_UM * (rows - 1)) / 2
    # hang the rows from the north edge, at the distance that another die of the same width puts them
    if north_offset is not None:
        y0 = die[3] - north_offset - PITCH_UM * (rows - 1)
        if y0 - PAD_UM / 2 < die[1]:
            raise SystemExit(f"bump_sources: FAIL: a north offset of {north_offset} um puts the south pads off the die")
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((net, x0 + column * PITCH_UM, y0 + row * PITCH_UM))
    return bumps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--part", default="both speed grades", help="parts that the file serves, for its title")
    parser.add_argument("--north-offset", type=float,
                        help="distance of the north bump row below the die's north edge in um; centred if left out")
    args = parser.parse_args()

    # read the die and the M9 straps
    print(f"bump_sources: reading {args.def_file}")
    die, straps = read_def(args.def_file)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            print(f"bump_sources: FAIL: no M9 strap on {net}")
            return 1
        print(f"bump_sources: {net} has {len(straps[net])} M9 straps")

    # find each bump's straps under its pad
    points = {"VDD": [], "VSS": []}
    failed = False
    for net, bx, by in bump_array(die, args.north_offset):
        half = PAD_UM / 2
        under = [strap for strap in straps[net]
                 if bx - half <= strap[0] <= bx + half and strap[1] <= by - half and strap[3] >= by + half]
        if not under:
            print(f"bump_sources: FAIL: the {net} bump at ({bx:.1f}, {by:.1f}) lands on no {net} strap")
            failed = True
            continue
        count = int(PAD_UM // STEP_UM) + 1
        for strap in under:
            for index in range(count):
                points[net].append((strap[0], by - half + index * STEP_UM))
        print(f"bump_sources: {net} bump at ({bx:.1f}, {by:.1f}) feeds {len(under)} straps")
    if failed:
        return 1

    # write the sources table
    width = die[2] - die[0]
    height = die[3] - die[1]
    bumps = bump_array(die, args.north_offset)
    first = bumps[0]
    with open(args.output, "w") as handle:
        handle.write(f"# Canopus-ATS bump feed points of the {width:.1f} x {height:.2f} um die, {args.part}\n")
        placement = "centred on the die" if args.north_offset is None else \
            f"centred across, {args.north_offset:.2f} um below the north edge"
        handle.write(f"# Written by scripts/bump_sources.py from the final DEF (make bumps). One 50 um bump array\n"
                     f"# {placement}, its south-west bump at ({first[1]:.2f}, {first[2]:.2f}) um,\n"
                     f"# VDD and VSS alternating. A feed point is where an M9 strap crosses a 16 um pad.\n")
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            cells = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
            handle.write(f"sources.{net} = [{cells}]\n")
    print(f"bump_sources: wrote {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
