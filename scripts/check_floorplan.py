#!/usr/bin/env python3
"""Floorplan and scan check for canopus_ats."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import KIT_LEFS, macro_lefs  # noqa: E402

# macros by the instance of their wrapper, and the number that the floorplan places
ROLES = {
    "partial-row": (r"gen_row\[\d+\]\.u_row_ram\.u_macro", 8),
    "work-queue": (r"u_queue_ram_(low|high)\.u_macro", 2),
    "tile-queue": (r"u_tile_ram\.u_macro", 1),
    "slot-state": (r"u_slot_ram\.u_macro", 1),
}
MIRRORED = {"FN", "MY", "FS", "MX"}
LAYER_ORDER = [f"M{index}" for index in range(1, 10)]
TOLERANCE = 0.05


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, text):
        print(f"check_floorplan: {text}")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def clean(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [body.split() for body in match.group(1).split(";") if body.strip()]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    for words in statements(text, "COMPONENTS"):
        entry = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["x"] = int(words[index + 2]) / units
                entry["y"] = int(words[index + 3]) / units
                entry["orient"] = words[index + 5]
        components[clean(words[1])] = entry
    pins = {}
    for words in statements(text, "PINS"):
        entry = {"layer": None, "x": None, "y": None, "direction": None}
        for index, word in enumerate(words):
            if word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM") and entry["x"] is None:
                entry["x"] = int(words[index + 2]) / units
                entry["y"] = int(words[index + 3]) / units
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
        pins[clean(words[1])] = entry
    nets = {}
    for words in statements(text, "NETS"):
        members = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            members.append((clean(words[index + 1]), clean(words[index + 2])))
            index += 4
        nets[clean(words[1])] = members
    blockages = []
    for words in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            box = [int(words[at + offset]) / units for offset in (2, 3, 6, 7)]
            blockages.append({"box": box, "soft": "SOFT" in words})
    return {"die": die, "components": components, "pins": pins, "nets": nets, "blockages": blockages}


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_utilization(design, macros, settings, report):
    margin = float(settings["core_margin"])
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    for name, component in design["components"].items():
        width, height = macros[component["master"]]["size"]
        if macros[component["master"]]["class"].startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
        if component["status"] is None:
            unplaced.append(name)
    utilization = (cell_area + macro_area) / core_area
    limit = float(settings["utilization_limit"])
    report.result("placed", not unplaced, f"{len(design['components'])} instances, {len(unplaced)} unplaced {unplaced[:3]}")
    report.result("utilization", utilization <= limit,
                  f"cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 over core {core_area:.0f} um2 "
                  f"is {100 * utilization:.1f}% (limit {100 * limit:.0f}%), cells over free area "
                  f"{100 * cell_area / (core_area - macro_area):.1f}%")
    return core


def check_macros(design, macros, settings, core, memory, report):
    halo = float(settings["macro_halo"])
    channel = float(settings["pin_channel"])
    placed = collections.defaultdict(list)
    masters = collections.Counter()
    strays = []
    for name, component in design["components"].items():
        if not macros[component["master"]]["class"].startswith("BLOCK"):
            continue
        masters[component["master"]] += 1
        role = next((role for role, (pattern, _) in ROLES.items() if re.fullmatch(pattern, name)), None)
        if role is None:
            strays.append(name)
        else:
            placed[role].append((name, component, box_of(component, macros)))
    counts = {role: len(placed[role]) for role in ROLES}
    planned = {role: count for role, (_, count) in ROLES.items()}
    if memory == "wide":
        planned["partial-row"] = 4
    report.result("macro count", counts == planned and not strays,
                  f"{counts} (planned {planned}), masters {dict(sorted(masters.items()))}, without a role {strays[:5]}")
    if counts != planned or strays:
        return []
    everything = [entry for role in ROLES for entry in placed[role]]

    # pin edges face a channel
    # The SRAM pins are on the left edge in R0, so a mirrored macro has them on its right.
    blocked = []
    for name, component, box in everything:
        pin_east = component["orient"] in MIRRORED
        if pin_east:
            front = (box[2], box[1], box[2] + channel - TOLERANCE, box[3])
        else:
            front = (box[0] - channel + TOLERANCE, box[1], box[0], box[3])
        inside = core[0] <= front[0] and front[2] <= core[2]
        crowded = [other for other, _, other_box in everything if other != name and overlaps(front, other_box)]
        if not inside or crowded:
            blocked.append(f"{name} ({'east' if pin_east else 'west'} side: {crowded or 'core edge'})")
    report.result("macro pin channels", not blocked, f"{len(everything)} macros, blocked {blocked}")

    # partial-row pairs on the south edge, or wide macros each with a channel of its own
    rows = sorted(placed["partial-row"], key=lambda entry: entry[2][0])
    south = core[1] + halo + 0.5
    if memory == "wide":
        units_bad = []
        for unit, (name, component, box) in enumerate(rows):
            if component["orient"] in MIRRORED or box[1] > south or not name.startswith(f"gen_row[{unit}]"):
                units_bad.append(f"{name} {component['orient']} at x {box[0]:.2f}")
        report.result("partial-row macros", not units_bad,
                      f"4 wide macros on the south edge in lane order, pins west to a {channel} um channel each, "
                      f"bad {units_bad}")
    else:
        pairs_bad = []
        for pair in range(4):
            (west_name, west, west_box), (east_name, east, east_box) = rows[2 * pair], rows[2 * pair + 1]
            gap = east_box[0] - west_box[2]
            if west["orient"] not in MIRRORED or east["orient"] in MIRRORED or abs(gap - channel) > 0.5 \
                    or west_box[1] > south or east_box[1] > south:
                pairs_bad.append(f"{west_name} {west['orient']} / {east_name} {east['orient']} gap {gap:.2f}")
        report.result("partial-row pairs", not pairs_bad,
                      f"4 mirrored pairs on the south edge with {channel} um channels, bad {pairs_bad}")

    # work and tile queues south-west, slot state between the lane halves
    west_limit = design["die"][0] + (design["die"][2] - design["die"][0]) / 3
    queues = placed["work-queue"] + placed["tile-queue"]
    far = [name for name, _, box in queues if box[2] > west_limit or box[1] > core[1] + (core[3] - core[1]) / 2]
    report.result("queue macros", not far, f"in the south-west third, outside it {far}")
    _, _, slot_box = placed["slot-state"][0]
    centre = (slot_box[0] + slot_box[2]) / 2
    if memory == "wide":
        channel_west = rows[2][2][0] - channel
        between = rows[1][2][0] <= centre and slot_box[2] + halo <= channel_west + TOLERANCE
        report.result("slot-state macro", between, f"centre at x {centre:.2f} um over wide macro 1, east edge and halo "
                      f"at {slot_box[2] + halo:.2f} um, west of channel 2 at {channel_west:.2f} um")
    else:
        between = rows[3][2][2] - (slot_box[2] - slot_box[0]) <= centre <= rows[4][2][0] + (slot_box[2] - slot_box[0])
        report.result("slot-state macro", between, f"centre at x {centre:.2f} um, between partial-row pairs 1 and 2")

    # soft blockages in the pin channels
    soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
    missing = []
    for name, component, box in everything:
        edge = box[2] if component["orient"] in MIRRORED else box[0]
        beside = [blockage for blockage in soft if blockage[1] < box[3] and box[1] < blockage[3]
                  and min(abs(blockage[0] - edge), abs(blockage[2] - edge)) <= halo + TOLERANCE]
        if not beside:
            missing.append(name)
    report.result("channel blockages", not missing, f"{len(soft)} soft blockages, SRAM pin edges without one {missing}")
    return [box for _, _, box in everything]


def check_keepouts(design, macros, settings, macro_boxes, report):
    halo = float(settings["macro_halo"]) - TOLERANCE
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macro_boxes]
    intruders = []
    for name, component in design["components"].items():
        if macros[component["master"]]["class"].startswith("BLOCK") or component["status"] is None:
            continue
        box = box_of(component, macros)
        if any(overlaps(box, zone) for zone in zones):
            intruders.append(name)
    report.result("macro halos", not intruders, f"{len(intruders)} cells inside a {halo + TOLERANCE} um halo {intruders[:5]}")
    in_channels = collections.Counter()
    for name, component in design["components"].items():
        if component["status"] is None or macros[component["master"]]["class"].startswith("BLOCK"):
            continue
        x = component["x"] + macros[component["master"]]["size"][0] / 2
        y = component["y"] + macros[component["master"]]["size"][1] / 2
        for blockage in design["blockages"]:
            box = blockage["box"]
            if blockage["soft"] and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                kind = "taps" if component["master"].startswith("TAP") else \
                    "buffers" if re.match(r"(BUF|INV|HB)", component["master"]) else "logic"
                in_channels[kind] += 1
    report.note(f"cells in pin channels: {dict(in_channels)}")


def check_pins(design, settings, order_path, report):
    order = collections.defaultdict(list)
    for line in open(order_path):
        if line.strip() and not line.startswith("#"):
            edge, pin = line.split()
            order[edge].append(pin)
    listed = order["north"] + order["west"]
    ports = {name for name, pin in design["pins"].items() if pin["direction"] != "INOUT"}
    report.result("pin list", set(listed) == ports and len(listed) == len(set(listed)),
                  f"{len(listed)} listed, {len(ports)} signal ports, missing {sorted(ports - set(listed))[:5]}, "
                  f"unknown {sorted(set(listed) - ports)[:5]}")
    die = design["die"]
    problems = []
    for edge, axis, layer in (("north", "x", settings["north_pin_layer"]), ("west", "y", settings["west_pin_layer"])):
        last = None
        for pin in order[edge]:
            entry = design["pins"].get(pin)
            if entry is None or entry["x"] is None:
                problems.append(f"{pin} unplaced")
                continue
            on_edge = abs(entry["y"] - die[3]) < 1.0 if edge == "north" else abs(entry["x"] - die[0]) < 1.0
            if not on_edge:
                problems.append(f"{pin} off the {edge} edge")
            if entry["layer"] != layer:
                problems.append(f"{pin} on {entry['layer']}")
            if last is not None and entry[axis] <= last:
                problems.append(f"{pin} out of order")
            last = entry[axis]
    report.result("pin sides and order", not problems,
                  f"{len(order['north'])} north (west to east), {len(order['west'])} west (south to north), "
                  f"{len(problems)} problems {problems[:5]}")


def net_index(design, macros):
    pin_net = {}
    drivers = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            else:
                master = design["components"][inst]["master"]
                if macros[master]["pins"].get(pin) == "OUTPUT":
                    drivers[net] = (inst, pin)
    return pin_net, drivers


def is_storage(master, macros):
    return macros[master]["class"].startswith("BLOCK") or re.match(r"(DFF|SDF|DHL|DLL)", master)


def clock_port(inst, design, macros, pin_net, drivers):
    master = design["components"][inst]["master"]
    pin = next((name for name in ("CLK", "clk", "rclk") if name in macros[master]["pins"]), None)
    net = pin_net.get((inst, pin))
    for _ in range(16):
        if net is None or net not in drivers:
            return None
        source, source_pin = drivers[net]
        if source == "PIN":
            return source_pin
        source_master = design["components"][source]["master"]
        follow = "CLK" if "CLK" in macros[source_master]["pins"] else "A"
        net = pin_net.get((source, follow))
    return None


def cone_clocks(inst, design, macros, pin_net, drivers, limit=64):
    clocks = set()
    seen = set()
    pending = [pin_net.get((inst, "D"))]
    while pending:
        net = pending.pop()
        if net is None or net not in drivers or drivers[net][0] == "PIN":
            continue
        source = drivers[net][0]
        if source in seen:
            continue
        seen.add(source)
        if len(seen) > limit:
            return None
        master = design["components"][source]["master"]
        if is_storage(master, macros):
            clocks.add(clock_port(source, design, macros, pin_net, drivers))
            continue
        for pin, direction in macros[master]["pins"].items():
            if direction == "INPUT" and (source, pin) in pin_net:
                pending.append(pin_net[(source, pin)])
    return clocks


def check_chains(design, macros, settings, chains_path, report, spares=None):
    pin_net, drivers = net_index(design, macros)
    chains = []
    for line in open(chains_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "clock": words[2], "flops": [], "in": words[4], "out": words[5]})
        else:
            chains[-1]["flops"].append(clean(words[0]))
    core_count = int(settings["core_chains"])
    ring_count = int(settings["ring_chains"])
    clocks = collections.Counter(chain["clock"] for chain in chains)
    report.result("chain count", clocks == {"core_clk": core_count, "ring_clk": ring_count}, dict(clocks))

    core_lengths = [len(chain["flops"]) for chain in chains if chain["clock"] == "core_clk"]
    balance = (max(core_lengths) - min(core_lengths)) / max(core_lengths) if core_lengths else 1.0
    limit = float(settings["chain_balance"])
    report.result("chain balance", balance <= limit,
                  f"core chains of {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops, "
                  f"{100 * balance:.1f}% apart (limit {100 * limit:.0f}%), ring chain "
                  f"{[len(chain['flops']) for chain in chains if chain['clock'] == 'ring_clk']}")

    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    stitched = collections.Counter(flop for chain in chains for flop in chain["flops"])
    doubled = [flop for flop, count in stitched.items() if count > 1]
    report.result("chain coverage", set(stitched) == scan_flops and not doubled,
                  f"{len(scan_flops)} scan flops, {len(stitched)} stitched, {len(scan_flops - set(stitched))} left out, "
                  f"{len(doubled)} twice")

    # follow each chain through the netlist
    # Repair may buffer the scan wires, so each SI is traced back through buffers and inverters.
    def source_of(inst, pin):
        net = pin_net.get((inst, pin))
        for _ in range(32):
            if net not in drivers:
                return None
            source, source_pin = drivers[net]
            if source == "PIN" or not re.match(r"(BUF|INV|HB)", design["components"][source]["master"]):
                return source, source_pin
            net = pin_net.get((source, "A"))
        return None

    broken = []
    domains = []
    test_source = ("PIN", "test_mode")
    for chain in chains:
        flops = chain["flops"]
        if not flops:
            broken.append(f"chain {chain['index']} empty")
            continue
        previous = ("PIN", chain["in"])
        for flop in flops:
            if source_of(flop, "SI") != previous:
                broken.append(f"chain {chain['index']} at {flop}")
                break
            if clock_port(flop, design, macros, pin_net, drivers) != chain["clock"]:
                domains.append(flop)
            previous = (flop, "QN")
        out_net = pin_net.get(("PIN", chain["out"]))
        gate = drivers.get(out_net, ("PIN", None))[0]
        gate_inputs = {source_of(gate, pin) for pin in ("A", "B")} if gate != "PIN" else set()
        if gate_inputs != {previous, test_source}:
            broken.append(f"chain {chain['index']} at {chain['out']}")
    report.result("chain wiring", not broken, f"scan_in to scan_out through SI and QN, gated by test_mode, broken {broken[:5]}")
    report.result("chain clocks", not domains, f"{len(domains)} flops on another clock than their chain {domains[:5]}")

    # plain flops left are synchronizers' first stages
    plain = [name for name, component in design["components"].items()
             if re.match(r"DFF|SDFL", component["master"]) and "RESETN" not in macros[component["master"]]["pins"]]
    strays = []
    spare_first = [name for name in plain if spares and name in spares]
    for name in plain:
        if name in spare_first:
            continue
        own = clock_port(name, design, macros, pin_net, drivers)
        cone = cone_clocks(name, design, macros, pin_net, drivers)
        if cone is None or not cone or own in cone:
            strays.append(name)
    asynchronous = sum(1 for component in design["components"].values()
                       if "RESETN" in macros[component["master"]]["pins"])
    report.result("unscanned flops", not strays,
                  f"{len(plain)} plain flops, {len(spare_first)} of them spares for a first stage, "
                  f"all others synchronizer first stages but {strays[:5]}; "
                  f"{asynchronous} reset-synchronizer flops")
    last_flops = [chain["flops"][-1] for chain in chains if chain["flops"]]
    report.result("chain ends", all(design["components"][flop]["master"].startswith("SDFH") for flop in last_flops),
                  "every chain ends on a scan flop, never on a synchronizer's first stage")


def read_spares(path):
    spares = {}
    group = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "group":
            group = words[1]
        elif len(words) == 3 and group is not None:
            spares[words[0]] = {"master": words[1], "clock": words[2], "group": group}
        else:
            raise ValueError(f"unreadable spare list line: {line.strip()}")
    if not spares:
        raise ValueError(f"no spares listed in {path}")
    return spares


# spares as the specification plans them
PLANNED_SPARES = 454
PLANNED_SPARE_GROUPS = 28


def check_spares(design, macros, spares, report):
    pin_net, drivers = net_index(design, macros)
    loads = collections.Counter(net for (inst, pin), net in pin_net.items()
                                if inst != "PIN" and macros[design["components"][inst]["master"]]["pins"].get(pin) == "INPUT")
    missing = [name for name, spare in spares.items()
               if design["components"].get(name, {}).get("master") != spare["master"]]
    counts = collections.Counter(spare["master"].split("_")[0] for spare in spares.values())
    area = sum(macros[spare["master"]]["size"][0] * macros[spare["master"]]["size"][1] for spare in spares.values())
    groups = len(set(spare["group"] for spare in spares.values()))
    planned = len(spares) == PLANNED_SPARES and groups == PLANNED_SPARE_GROUPS
    report.result("spare cells", not missing and planned,
                  f"{len(spares)} in {groups} groups (planned {PLANNED_SPARES} in {PLANNED_SPARE_GROUPS}), "
                  f"{area:.1f} um2, {dict(sorted(counts.items()))}, missing or changed {missing[:5]}")

    # inputs tied by tie cells, outputs open
    untied = []
    driving = []
    unclocked = []
    for name, spare in spares.items():
        if name in missing:
            continue
        pins = macros[spare["master"]]["pins"]
        for pin, direction in pins.items():
            net = pin_net.get((name, pin))
            if direction == "INPUT" and pin not in ("CLK", "SE", "SI"):
                source = drivers.get(net, ("PIN", None))[0]
                if source == "PIN" or not design["components"][source]["master"].startswith("TIELO"):
                    untied.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and not spare["master"].startswith(("TIELO", "SDF")) and loads[net] > 0:
                driving.append(f"{name}/{pin}")
        if spare["clock"] != "none" and clock_port(name, design, macros, pin_net, drivers) != spare["clock"]:
            unclocked.append(name)
    report.result("spare inputs", not untied, f"every data input held by a tie cell, not by a rail or logic {untied[:5]}")
    report.result("spare outputs", not driving, f"every output open but the scan flops' chain outputs {driving[:5]}")
    report.result("spare clocks", not unclocked, f"every spare flop on its clock's tree {unclocked[:5]}")


def check_layers(design, settings, report):
    problems = []
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if LAYER_ORDER.index(low) < 0 or LAYER_ORDER.index(high) > LAYER_ORDER.index("M7"):
            problems.append(f"{key} {settings[key]}")
    for name, pin in design["pins"].items():
        if pin["direction"] != "INOUT" and pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index("M7"):
            problems.append(f"pin {name} on {pin['layer']}")
    report.result("routing layers", not problems,
                  f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, within M1-M7, {problems[:5]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--chains", help="chain list of the scan stitch; left out before stitching")
    parser.add_argument("--spares", help="spare list of the spare stage; left out before spares are made")
    parser.add_argument("--memory", choices=("standard", "wide"), default="standard",
                        help="organization of the partial rows: eight 256x128 macros in pairs, or four 256x256")
    parser.add_argument("--lef", action="append",
                        help="LEF files; default the platform's, and the kit's own LEF of each macro of the DEF")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        print(f"check_floorplan: reading {args.def_file}")
        design = read_def(args.def_file)
        macros = read_lefs(args.lef or KIT_LEFS)
        masters = {component["master"] for component in design["components"].values()}
        macros.update(read_lefs(macro_lefs(masters, macros)))
        spares = read_spares(args.spares) if args.spares else None
    except (OSError, AttributeError, ValueError, IndexError) as error:
        print(f"check_floorplan: FAIL cannot read inputs: {error}")
        return 2

    report = Report()
    core = check_utilization(design, macros, settings, report)
    macro_boxes = check_macros(design, macros, settings, core, args.memory, report)
    check_keepouts(design, macros, settings, macro_boxes, report)
    check_pins(design, settings, args.pin_order, report)
    check_layers(design, settings, report)
    if args.chains:
        check_chains(design, macros, settings, args.chains, report, spares)
    else:
        report.note("no chain list given, so scan chains are not checked")
    if spares:
        check_spares(design, macros, spares, report)
    else:
        report.note("no spare list given, so spares are not checked")
    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} with {report.failures} failed checks")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
