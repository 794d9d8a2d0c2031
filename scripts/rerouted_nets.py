#!/usr/bin/env python3
"""Nets whose wiring differs between a base DEF and a patched DEF."""

import argparse
import re
import sys


def read_nets(path):
    text = open(path).read()
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not body:
        raise ValueError(f"no NETS section in {path}")
    nets = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        words = statement.split()
        name = words[1].replace("\\", "")
        routed = statement.find("+ ROUTED")
        nets[name] = " ".join(statement[routed:].split()) if routed >= 0 else ""
    return nets


def segment_boxes(routing):
    boxes = []
    for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+) [^()]*((?:\( [^)]* \) ?)+)", routing):
        coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
        xs = []
        ys = []
        for x, y in coordinates:
            if x != "*":
                xs.append(int(x))
            if y != "*":
                ys.append(int(y))
        if xs and ys:
            boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return boxes


def wire_length(routing):
    total = 0
    for points in re.findall(r"(?:ROUTED|NEW) \S+ [^()]*((?:\( [^)]* \) ?)+)", routing):
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("patched_def")
    parser.add_argument("--patch-nets", required=True, help="nets that the patch connects, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    base = read_nets(args.base_def)
    patched = read_nets(args.patched_def)
    own = {line.strip().replace("\\", "") for line in open(args.patch_nets) if line.strip()}
    if not own:
        print("rerouted_nets: FAIL empty patch net list")
        return 1
    removed = sorted(set(base) - set(patched))
    added = sorted(set(patched) - set(base))
    changed = sorted(name for name in set(base) & set(patched) if base[name] != patched[name])
    others = [name for name in changed if name not in own]

    # Name the patch nets whose new wires lie nearest each other net's wires, as the likely cause.
    patch_boxes = {name: segment_boxes(patched[name]) for name in own if name in patched}
    with open(args.output, "w") as report:
        report.write("# net, kind, cause\n")
        for name in added:
            report.write(f"{name} new patch net\n")
        for name in changed:
            if name in own:
                report.write(f"{name} patch net, pins changed\n")
                continue
            old_boxes = set(segment_boxes(base[name]))
            new_boxes = set(segment_boxes(patched[name]))
            moved = (old_boxes ^ new_boxes) or new_boxes
            nearest = []
            for patch_name, boxes in patch_boxes.items():
                distance = min((max(box[1] - other[3], other[1] - box[3], box[2] - other[4], other[2] - box[4], 0)
                                for box in moved for other in boxes), default=None)
                if distance is not None:
                    nearest.append((distance, patch_name))
            nearest.sort()
            cause = ", ".join(f"{patch_name} at {distance / 1000:.2f} um" for distance, patch_name in nearest[:2])
            report.write(f"{name} neighbour rerouted by the detailed router, nearest patch wires: {cause}\n")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.patched_def).read(4000)).group(1))
    added_wire = sum(wire_length(patched[name]) for name in added + changed) - \
        sum(wire_length(base[name]) for name in changed)
    print(f"rerouted_nets: {added_wire / units:.1f} um of wire added, in {len(added)} new nets and {len(changed)} rewired")
    print(f"rerouted_nets: {len(changed)} nets rewired, {len(changed) - len(others)} of them the patch's own, "
          f"{len(others)} others; {len(added)} new nets, {len(removed)} removed; list in {args.output}")
    for name in others:
        print(f"rerouted_nets: other net {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
