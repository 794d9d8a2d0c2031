#!/usr/bin/env python3
"""Clock feeder wire resistance"""

import argparse
import heapq
import re
import sys

def fail(message):
    print(f"wide_wires: FAIL {message}")
    sys.exit(1)


def read_cut_ohms(script_path):
    match = re.search(r"set cut_ohms \{([^}]*)\}", open(script_path).read())
    if not match:
        fail(f"no cut_ohms in {script_path}")
    fields = match.group(1).split()
    return {layer: float(ohms) for layer, ohms in zip(fields[::2], fields[1::2])}


def read_tech(lef_path, cut_ohms):
    widths = {}
    sheet = {}
    cuts = {}
    layer = via = None
    for line in open(lef_path):
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) == 2:
            layer = fields[1]
        elif fields[:1] == ["VIA"] and len(fields) >= 2:
            via = fields[1]
        elif fields[:1] == ["END"]:
            layer = via = None
        elif layer and fields[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(fields[1])
        elif layer and fields[:2] == ["RESISTANCE", "RPERSQ"]:
            sheet[layer] = float(fields[2])
        elif via and fields[:1] == ["LAYER"] and fields[1] in cut_ohms:
            cuts[via] = fields[1]
    return widths, sheet, cuts


def read_rules(rules_path):
    # ohms per um of each metal at the width of its table
    per_um = {}
    lines = open(rules_path).read().split("\n")
    for index, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0$", line)
        if match:
            width = float(lines[index + 1].split()[-1])
            ohms = float(lines[index + 2].split()[3]) * 1000.0
            per_um[f"M{match.group(1)}"] = (ohms, width)
    return per_um


def read_nets(def_path, rule):
    """Nets on the rule, with the number of the line that names the rule."""
    units = None
    nets = {}
    rule_widths = {}
    in_rules = in_nets = False
    current = None
    text = []
    for number, line in enumerate(open(def_path)):
        fields = line.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(fields[3])
        elif fields[:1] == ["NONDEFAULTRULES"]:
            in_rules = True
            current = None
        elif fields[:2] == ["END", "NONDEFAULTRULES"]:
            in_rules = False
        elif in_rules:
            if fields[:1] == ["-"]:
                current = fields[1]
                rule_widths[current] = {}
            elif fields[:2] == ["+", "LAYER"]:
                rule_widths[current][fields[2]] = float(fields[4]) / units
        elif fields[:1] == ["NETS"]:
            in_nets = True
        elif fields[:2] == ["END", "NETS"]:
            break
        elif in_nets:
            if fields[:1] == ["-"]:
                current = fields[1]
                text = []
                marked = None
            text.append(line)
            if re.search(rf"\+ NONDEFAULTRULE {re.escape(rule)}(\s|$)", line):
                marked = number
            if line.rstrip().endswith(";") and marked is not None:
                nets[current] = (marked, "".join(text))
    if units is None:
        fail(f"no UNITS in {def_path}")
    if rule not in rule_widths:
        fail(f"rule {rule} is not in {def_path}")
    return units, rule_widths, nets


def parse_wires(name, body):
    """Wires as (layer, start, end, taper) and vias as (layer, via, point)."""
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", body, maxsplit=1)
    if len(routing) != 2:
        fail(f"{name} has no routing")
    wires = []
    vias = []
    for piece in re.split(r"\bNEW\b", routing[1].rstrip().rstrip(";")):
        tokens = re.findall(r"[()]|[^\s()]+", piece)
        layer = tokens.pop(0)
        taper = None
        points = []
        x = y = None
        while tokens:
            token = tokens.pop(0)
            if token == "TAPER":
                taper = ""
            elif token in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
                value = tokens.pop(0)
                if token == "TAPERRULE":
                    taper = value
            elif token in ("RECT", "VIRTUAL"):
                del tokens[:tokens.index(")") + 1]
            elif token == "(":
                values = tokens[:tokens.index(")")]
                del tokens[:len(values) + 1]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif re.fullmatch(r"[A-Za-z]\w*", token) and points:
                vias.append((layer, token, points[-1]))
            else:
                fail(f"{name}: cannot read '{token}' in '{piece.strip()}'")
        if not points or None in points[0]:
            fail(f"{name}: cannot read '{piece.strip()}'")
        for start, end in zip(points, points[1:]):
            wires.append((layer, start, end, taper))
    return wires, vias


def net_resistance(name, body, units, rule_widths, default_widths, per_um, via_cuts, cut_ohms, rule, least=False):
    wires, vias = parse_wires(name, body)

    # give every wire its drawn width and ohms
    edges = []
    nodes = {}
    for layer, start, end, taper in wires:
        nodes.setdefault(layer, set()).update((start, end))
    for layer, via, point in vias:
        if via not in via_cuts:
            fail(f"{name}: via {via} has no cut layer")
        top = f"M{int(layer[1:]) + 1}"
        nodes.setdefault(layer, set()).add(point)
        nodes.setdefault(top, set()).add(point)
        edges.append(((layer, point), (top, point), cut_ohms[via_cuts[via]], "via"))
    summary = {}
    for layer, start, end, taper in wires:
        if least:
            width = default_widths[layer]
        elif taper is None:
            width = rule_widths[rule][layer]
        elif taper:
            width = rule_widths[taper][layer]
        else:
            width = default_widths[layer]
        ohms_per_um, table_width = per_um[layer]
        on_line = sorted(point for point in nodes[layer]
                         if min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
                         and min(start[1], end[1]) <= point[1] <= max(start[1], end[1])
                         and (point[0] == start[0] == end[0] or point[1] == start[1] == end[1]))
        for first, second in zip(on_line, on_line[1:]):
            length = (abs(second[0] - first[0]) + abs(second[1] - first[1])) / units
            ohms = ohms_per_um * table_width / width * length
            edges.append(((layer, first), (layer, second), ohms, "wire"))
            key = (layer, width)
            summary[key] = [summary.get(key, [0, 0.0, 0.0])[index] + value
                            for index, value in enumerate((1, length, ohms))]

    # sum the segments and the longest path between two ends
    graph = {}
    for first, second, ohms, kind in edges:
        graph.setdefault(first, []).append((second, ohms))
        graph.setdefault(second, []).append((first, ohms))
    total = sum(edge[2] for edge in edges)
    ends = [node for node, links in graph.items() if len(links) == 1]
    if len(ends) < 2:
        fail(f"{name}: the route has {len(ends)} ends")
    longest = 0.0
    for source in ends:
        distance = {source: 0.0}
        queue = [(0.0, source)]
        while queue:
            ohms, node = heapq.heappop(queue)
            if ohms > distance[node]:
                continue
            for other, step in graph[node]:
                if ohms + step < distance.get(other, float("inf")):
                    distance[other] = ohms + step
                    heapq.heappush(queue, (ohms + step, other))
        if len(distance) != len(graph):
            fail(f"{name}: the route is not connected")
        longest = max(longest, max(distance[end] for end in ends))
    via_count = sum(1 for edge in edges if edge[3] == "via")
    via_ohms = sum(edge[2] for edge in edges if edge[3] == "via")
    return summary, via_count, via_ohms, total, longest, len(ends)


def narrow(args):
    cut_ohms = read_cut_ohms(args.extract_script)
    default_widths, sheet, via_cuts = read_tech(args.tech_lef, cut_ohms)
    per_um = read_rules(args.rules)
    units, rule_widths, nets = read_nets(args.def_file, args.rule)
    if not nets:
        fail(f"no net on rule {args.rule} in {args.def_file}")
    print(f"wide_wires: {len(nets)} nets on rule {args.rule}: {' '.join(nets)}")
    print(f"wide_wires: sheet resistance from the extraction rules, the technology LEF gives "
          f"{'some' if sheet else 'none'}")
    for layer, width in rule_widths[args.rule].items():
        if layer in per_um and width > default_widths[layer]:
            ohms, least = per_um[layer]
            print(f"wide_wires: {layer} least width {least:.3f} um, rule width {width:.3f} um, "
                  f"{ohms:.2f} ohm/um at least width ({ohms * least:.3f} ohm/sq)")

    # hand resistance of each net
    with open(args.hand, "w") as table:
        for name, (header, body) in nets.items():
            summary, via_count, via_ohms, total, longest, ends = net_resistance(
                name, body, units, rule_widths, default_widths, per_um, via_cuts, cut_ohms, args.rule)
            for (layer, width), (count, length, ohms) in sorted(summary.items()):
                print(f"wide_wires: {name} {layer} {count} segments {length:.3f} um at {width:.3f} um, {ohms:.1f} ohm")
            print(f"wide_wires: {name} {via_count} vias {via_ohms:.1f} ohm, {ends} ends")
            least = net_resistance(name, body, units, rule_widths, default_widths, per_um, via_cuts, cut_ohms,
                                   args.rule, least=True)[3]
            table.write(f"{name}\t{total:.3f}\t{longest:.3f}\t{least:.3f}\n")

    # drop the rule from the nets so every segment takes the least width
    marked = {number for number, body in nets.values()}
    dropped = 0
    with open(args.narrow_def, "w") as out:
        for number, line in enumerate(open(args.def_file)):
            if number in marked:
                line, count = re.subn(rf" ?\+ NONDEFAULTRULE {re.escape(args.rule)}(?=\s|$)", "", line)
                dropped += count
            out.write(line)
    if dropped != len(nets):
        fail(f"dropped the rule from {dropped} of {len(nets)} nets")
    print(f"wide_wires: wrote {args.narrow_def}")


def read_spef(path, wanted):
    names = {}
    nets = {}
    net = None
    section = None
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            section = "names"
        elif section == "names" and line.startswith("*") and line[1:2].isdigit():
            key, name = line.split(None, 1)
            names[key] = name.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], fields[1])
            section = None
            if net in wanted:
                nets[net] = [float(fields[2]), 0.0]
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = None
        elif section == "res" and net in nets:
            fields = line.split()
            if len(fields) == 4:
                nets[net][1] += float(fields[3])
    return nets


def compare(args):
    hand = {}
    for line in open(args.hand):
        name, total, longest, least = line.split("\t")
        hand[name] = (float(total), float(longest), float(least))
    if not hand:
        fail(f"no net in {args.hand}")
    wide = read_spef(args.wide_spef, hand)
    narrow = read_spef(args.narrow_spef, hand)
    for name, (total, longest, least) in hand.items():
        if name not in wide or name not in narrow:
            fail(f"{name} is missing from an extraction")
        print(f"wide_wires: {name} hand {total:.1f} ohm drawn (longest path {longest:.1f}), {least:.1f} ohm at least width; "
              f"extracted {wide[name][1]:.1f} ohm {wide[name][0] * 1000:.2f} fF drawn, "
              f"{narrow[name][1]:.1f} ohm {narrow[name][0] * 1000:.2f} fF at least width")

    # judge by the nets that the narrowing should change
    # Half the hand-computed rise is the threshold, so wire ends and merged segments do not decide it.
    changed = [name for name, (total, longest, least) in hand.items() if least > 1.1 * total]
    if not changed:
        print("wide_wires: no net has a wide segment, nothing to judge")
        return
    for name in changed:
        total, longest, least = hand[name]
        expected = 1 + 0.5 * (least / total - 1)
        ratio = narrow[name][1] / wide[name][1]
        verdict = "reads the drawn width" if ratio > expected else "ignores the drawn width"
        print(f"wide_wires: {name} least width over drawn: hand {least / total:.2f}, extracted {ratio:.3f}, "
              f"the extraction {verdict}")


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("narrow")
step.add_argument("--def", dest="def_file", required=True)
step.add_argument("--tech-lef", required=True)
step.add_argument("--rules", required=True)
step.add_argument("--extract-script", required=True)
step.add_argument("--rule", default="clock_feeder")
step.add_argument("--hand", required=True)
step.add_argument("--narrow-def", required=True)
step.set_defaults(run=narrow)
step = steps.add_parser("compare")
step.add_argument("--hand", required=True)
step.add_argument("--wide-spef", required=True)
step.add_argument("--narrow-spef", required=True)
step.set_defaults(run=compare)
args = parser.parse_args()
args.run(args)
