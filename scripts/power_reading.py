"""Power reading of canopus_ats"""

import argparse
import hashlib
import json
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01
TOP_GROUPS = 25
RTL_GROUPS = 12
OPEN_SHARE = 0.99

REGISTER_PREFIXES = ("SDFH", "DFF", "DHL", "DLL")
CLOCK_GATE_PREFIXES = ("ICG",)
BUFFER_PREFIXES = ("BUF", "INV", "CKINV", "HB")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
SRAM_CLOCK_PIN = re.compile(r"^[rw]?clk$")
CLOCK_GATE_OUTPUT = "GCLK"

# A buffer's name prefix tells what placed it; names like _012345_ come from synthesis.
BUFFER_ORIGINS = [
    ("rebuffer", "setup repair"),
    ("remap", "setup repair"),
    ("hold", "hold repair"),
    ("load_slew", "design-rule repair"),
    ("port_buffer", "port buffers"),
    ("spare_", "spare cells"),
]
SYNTHESIS_NAME = re.compile(r"_\d+_$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'[bBdDhHoO][0-9a-fA-FxXzZ_]+$")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')


class Failure(Exception):
    pass


def say(text):
    print(f"power_reading: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}") from None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


def read_lef(path, macros):
    macro = None
    pin = None
    for line_number, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        where = f"{path}:{line_number}"

        # find the next macro
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2 and not line[0].isspace():
                macro = {"name": words[1], "class": "", "area": None, "pins": {}, "clock_pins": set(), "power": set()}
            continue

        # read one pin
        if pin is not None:
            if words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and words[1] == "CLOCK":
                macro["clock_pins"].add(pin)
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                macro["power"].add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            continue

        if words[0] == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise Failure(f"{where}: unparsed SIZE line {line.strip()!r}")
            macro["area"] = number(words[1], where) * number(words[3], where)
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
            if macro["area"] is None:
                raise Failure(f"{where}: macro {macro['name']} has no SIZE")
            for name in macro["power"]:
                macro["pins"].pop(name, None)
            macros[macro["name"]] = macro
            macro = None
    if macro is not None:
        raise Failure(f"{path}: macro {macro['name']} has no END, so the file looks truncated")


def strip_bits(name):
    """Return a register's group and unit: synthesis suffix and bit indices dropped."""
    base = re.sub(r"\$_\w+$", "", name)
    if "." not in base:
        group = re.sub(r"\d+", "*", base)
        return group, ("spare" if base.startswith("spare_") else "(top)")
    group = re.sub(r"\[\d+\]", "[*]", base)
    while group.endswith("[*]"):
        group = group[:-3]
    return group, unit_of(name)


def unit_of(name):
    if name.startswith("spare_"):
        return "spare"
    if "." not in name:
        return ""
    return re.sub(r"\[\d+\]", "[*]", name.split(".", 1)[0])


def add(sums, row, area):
    sums[0] += 1
    sums[1] += area
    for index in range(4):
        sums[2 + index] += 1000.0 * row[1 + index]


def new_sums():
    return [0, 0.0, 0.0, 0.0, 0.0, 0.0]


def table(out, title, label, entries, total, note=None):
    """Write one table and fail if its rows do not add up to its total."""
    width = max([len(label), len("total")] + [len(name) for name, _ in entries]) + 2
    out.append(title)
    if note:
        out.append(note)
    out.append(f"  {label:<{width}}{'count':>8}{'area um2':>12}{'internal':>10}{'switching':>10}"
                f"{'leakage':>10}{'total mW':>10}")
    for name, sums in entries + [("total", total)]:
        if name == "total":
            out.append("  " + "-" * (width + 70))
        out.append(f"  {name:<{width}}{sums[0]:>8}{sums[1]:>12.1f}{sums[2]:>10.4f}{sums[3]:>10.4f}"
                   f"{sums[4]:>10.4f}{sums[5]:>10.4f}")
    out.append("")
    added = [sum(sums[index] for _, sums in entries) for index in range(6)]
    if added[0] != total[0] or any(abs(added[index] - total[index]) > TOLERANCE_MW for index in range(2, 6)):
        raise Failure(f"table '{title}': rows add up to {added[0]} cells, {added[5]:.4f} mW, "
                      f"total is {total[0]} cells, {total[5]:.4f} mW")


def grouped_table(out, title, label, members, key, rows, areas, order=None, limit=None):
    """Write a table of the members grouped by key, the largest first and the rest in one row."""
    groups = defaultdict(new_sums)
    total = new_sums()
    for name in members:
        add(groups[key(name)], rows[name], areas[name])
        add(total, rows[name], areas[name])
    names = sorted(groups, key=order or (lambda group: (-groups[group][5], group)))
    shown = [(group, groups[group]) for group in names[:limit]]
    if limit and len(names) > limit:
        rest = new_sums()
        for group in names[limit:]:
            for index in range(6):
                rest[index] += groups[group][index]
        shown.append((f"({len(names) - limit} other groups)", rest))
    table(out, title, label, shown, total)
    return groups


def load_condition(group, modules, top):
    """Return the RTL line and the condition under which a register group loads."""
    if "." not in group:
        return "-", "no RTL, a spare cell added in the layout"

    # walk down to the register's module
    parts = [part.replace("[*]", "") for part in group.split(".")]
    module = modules.get(top)
    if module is None:
        return "-", f"top module {top} not in the RTL"
    for part in parts[:-1]:
        if part in module["instances"]:
            module = modules[module["instances"][part]]
        elif not re.search(r":\s*" + re.escape(part) + r"\b", module["text"]):
            return "-", f"no instance or generate block {part} in module"

    # find the register's assignments
    signal = parts[-1]
    lines = module["text"].split("\n")
    indices = r"\s*(?:\[(?:[^\[\]]|\[[^\[\]]*\])*\]\s*)*<="
    assignment = re.compile(r"(?:^|\bbegin\b|\belse\b|\))\s*" + re.escape(signal) + indices)
    control = re.compile(r"^\s*(?:end\s+)?(else\b\s*)?(?:if\s*\((.*)\)|(for|case)\b|(always\w*)\b(.*))?")

    def indent(line):
        return len(line) - len(line.lstrip())

    def condition_of(row):
        text = lines[row].strip()
        text = re.sub(r"^end\s+", "", text)
        text = re.sub(r"\s*begin\s*$", "", text)
        return re.sub(r"\s*\b" + re.escape(signal) + indices + ".*$", "", text)

    results = []
    for row, line in enumerate(lines):
        if not assignment.search(line):
            continue

        # collect the enclosing if lines
        conditions = []
        if re.match(r"^\s*(?:end\s+)?(?:else\b|if\b)", line):
            conditions.append(row)
        limit = indent(line)
        clock = ""
        for above in range(row - 1, -1, -1):
            text = lines[above]
            if not text.strip() or indent(text) >= limit:
                continue
            match = control.match(text)
            limit = indent(text)
            if match and match.group(4):
                clock = re.sub(r"\s*begin\s*$", "", match.group(5)).strip()
                break
            if match and (match.group(1) or match.group(2)):
                conditions.append(above)
        if not clock:
            continue

        # Name an else by the conditions before it; a reset branch is no load condition.
        described = []
        in_reset = False
        for index in conditions:
            text = condition_of(index)
            if text == "else":
                chain = []
                for before in range(index - 1, -1, -1):
                    if indent(lines[before]) != indent(lines[index]):
                        continue
                    match = re.match(r"^\s*(?:end\s+)?(else\s+)?if\b", lines[before])
                    if not match:
                        break
                    chain.insert(0, condition_of(before))
                    if not match.group(1):
                        break
                real = [item for item in chain if not re.search(r"rst|reset", item)]
                if not real:
                    continue
                text = "else after " + " / ".join(real)
            elif re.search(r"rst|reset", text):
                in_reset = True
                continue
            described.append((index, text))
        if in_reset:
            continue
        if described:
            text = " and ".join(text for _, text in reversed(described))
        else:
            statement = " ".join(line.split())
            text = "no enable: " + (statement if len(statement) <= 70 else statement[:67] + "...")
        results.append((module["line"] + row, clock, text))
    if not results:
        return "-", f"no always_ff assignment to {signal} in {module['file']}"
    parts = [f"{clock} {text}" if index == 0 else f"line {place}: {clock} {text}"
             for index, (place, clock, text) in enumerate(results[:3])]
    more = f"; +{len(results) - 3} more" if len(results) > 3 else ""
    return f"{module['file']}:{results[0][0]}", "; ".join(parts) + more


def main():
    parser = argparse.ArgumentParser(description="Power reading of the standard cells in sign-off's power window")
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power table (TSV)")
    parser.add_argument("--activity", required=True, help="sign-off's activity file (Tcl)")
    parser.add_argument("--netlist", required=True, help="routed flat Verilog netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell or SRAM LEF, given once per file")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json, for window and clocks")
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl"),
                        help="RTL folder for the registers' load conditions")
    parser.add_argument("--clock-ports", default="core_clk,ring_clk")
    parser.add_argument("--output", required=True, help="text report")
    arguments = parser.parse_args()
    started = time.time()
    clock_ports = arguments.clock_ports.split(",")

    # read the LEF macros
    macros = {}
    for path in arguments.lef:
        read_lef(path, macros)
    say(f"{len(macros)} macros from {len(arguments.lef)} LEF files")

    # read sign-off's figures
    path = arguments.signoff_report
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON: {error}") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures section")
    signoff = {}
    for key in ("power_mw", "macro_power_mw", "workload_ns", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw"):
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise Failure(f"{path}: figures.{key} missing or not a number")
        signoff[key] = float(value)

    # find the window and periods
    power_check = report.get("checks", {}).get("power", {})
    window = "?"
    for note in power_check.get("notes", []):
        match = re.search(r"counted from ([\d.]+) to ([\d.]+) ns", note)
        if match:
            window = f"{match.group(1)} to {match.group(2)} ns"
    periods = {}
    for item in power_check.get("items", []):
        name = str(item.get("name", ""))
        match = re.search(r"signs it off at ([\d.]+) ns", str(item.get("text", "")))
        if name.startswith("period/") and match:
            periods[name.split("/", 1)[1]] = float(match.group(1))

    # read the power table
    path = arguments.instances
    text = read_text(path)

    # A table cut short mid-write ends without a newline, and its last row may still parse.
    if not text:
        raise Failure(f"{path}: empty file")
    if not text.endswith("\n"):
        raise Failure(f"{path}: last line has no newline, so the file looks truncated")
    lines = text.split("\n")[:-1]
    header = lines[0].rstrip("\r").split("\t")
    if header != HEADER:
        raise Failure(f"{path}: header is '{' '.join(header)}', expected '{' '.join(HEADER)}'")
    rows = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.rstrip("\r").split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != len(HEADER):
            raise Failure(f"{where}: {len(fields)} fields, expected {len(HEADER)}: {line[:120]!r}")
        if fields[0] in rows:
            raise Failure(f"{where}: instance {fields[0]} listed twice")
        values = [number(field, where) for field in fields[2:]]
        if abs(values[3] - sum(values[:3])) > 1e-6 * abs(values[3]) + 1e-15:
            raise Failure(f"{where}: total_w {fields[5]} is not internal_w + switching_w + leakage_w")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path}: no instances")
    say(f"{len(rows)} instances in the power table")

    # read the activity
    path = arguments.activity
    rates = {}
    for line_number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise Failure(f"{path}:{line_number}: unparsed activity line {line[:120]!r}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        rates[name] = number(match.group(2), f"{path}:{line_number}")
        number(match.group(3), f"{path}:{line_number}")
    if not rates:
        raise Failure(f"{path}: no activity entries")
    say(f"{len(rates)} activity entries")

    # split the netlist into statements
    path = arguments.netlist
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    module = None
    ports = {}
    instances = {}
    aliases = []
    statement = []
    ended = False

    def reference(part, where):
        if len(part) == 1 and CONSTANT.match(part[0]):
            return ["const"] * int(CONSTANT.match(part[0]).group(1))
        if len(part) == 1:
            return [part[0]]
        if len(part) == 4 and part[1] == "[" and part[2].isdigit() and part[3] == "]":
            return [f"{part[0]}[{part[2]}]"]
        raise Failure(f"{where}: unparsed net reference {' '.join(part)!r}")

    def expression(part, where):
        if not part or part[0] != "{":
            return reference(part, where)
        if part[-1] != "}":
            raise Failure(f"{where}: unparsed concatenation {' '.join(part)!r}")
        nets = []
        item = []
        for token in part[1:-1] + [","]:
            if token == ",":
                nets += reference(item, where)
                item = []
            else:
                item.append(token)
        return nets

    for token in tokens:
        if token == "endmodule" and not statement:
            ended = True
            continue
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        head = words[0] if words else ""
        where = f"{path}: statement '{' '.join(words[:6])}'"
        if ended:
            raise Failure(f"{where}: statement after endmodule; the script reads one flat module")

        # read the module header
        if head == "module":
            if module is not None:
                raise Failure(f"{where}: a second module; the script reads one flat module")
            module = words[1]
            continue

        # read port and wire declarations
        if head in ("input", "output", "inout", "wire"):
            rest = words[1:]
            bits = None
            if rest and rest[0] == "[":
                if len(rest) < 5 or rest[4] != "]" or not (rest[1].isdigit() and rest[3].isdigit()):
                    raise Failure(f"{where}: unparsed range")
                high, low = int(rest[1]), int(rest[3])
                bits = range(min(high, low), max(high, low) + 1)
                rest = rest[5:]
            names = [name for name in rest if name != ","]
            if not names or not all(IDENTIFIER.match(name) or "[" in name for name in names):
                raise Failure(f"{where}: unparsed declaration")
            if head != "wire":
                for name in names:
                    for bit in ([f"{name}[{index}]" for index in bits] if bits else [name]):
                        ports[bit] = head
            continue

        # read assignments as aliases
        if head == "assign":
            if "=" not in words:
                raise Failure(f"{where}: unparsed assign")
            split = words.index("=")
            left = expression(words[1:split], where)
            right = expression(words[split + 1:], where)
            if len(left) != len(right):
                raise Failure(f"{where}: assign of {len(right)} bits to {len(left)}")
            aliases += zip(left, right)
            continue

        # read an instance
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise Failure(f"{where}: unparsed statement")
        cell, name = words[0], words[1]
        macro = macros.get(cell)
        if macro is None:
            raise Failure(f"{where}: cell {cell} is in no LEF given")
        if name in instances:
            raise Failure(f"{where}: instance {name} appears twice")
        connections = {}
        index = 3
        while index < len(words) - 1:
            if index > 3:
                if words[index] != "," or index + 1 == len(words) - 1:
                    raise Failure(f"{where}: expected a comma at '{' '.join(words[index:index + 4])}'")
                index += 1
            if words[index] != "." or index + 2 >= len(words) or words[index + 2] != "(":
                raise Failure(f"{where}: unparsed connection at '{' '.join(words[index:index + 4])}'")
            pin = words[index + 1]
            end = words.index(")", index + 3)
            nets = expression(words[index + 3:end], where) if end > index + 3 else []

            # Bus pins come as concatenations, most significant bit first.
            if pin in macro["pins"]:
                if len(nets) > 1:
                    raise Failure(f"{where}: {len(nets)} nets on one-bit pin {pin}")
                if nets:
                    connections[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    if f"{pin}[{bit}]" not in macro["pins"]:
                        raise Failure(f"{where}: cell {cell} has no pin {pin}[{bit}]")
                    connections[f"{pin}[{bit}]"] = net
                if not nets and f"{pin}[0]" not in macro["pins"]:
                    raise Failure(f"{where}: cell {cell} has no pin {pin}")
            index = end + 1
        instances[name] = (cell, connections)
    if statement:
        raise Failure(f"{path}: unfinished statement '{' '.join(statement[:6])}', so the file looks truncated")
    if module is None or not ended:
        raise Failure(f"{path}: no complete module")

    # merge assigned nets
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        if left != "const" and right != "const":
            parent[root(left)] = root(right)
    if parent:
        for cell, connections in instances.values():
            for pin, net in connections.items():
                connections[pin] = root(net)
        ports = {root(bit): direction for bit, direction in ports.items()}
    say(f"{len(instances)} instances and {len(ports)} port bits in netlist module {module}")

    # match the netlist to the power table
    areas = {}
    for name, (cell, _) in instances.items():
        if name not in rows:
            kind = "register" if cell.startswith(REGISTER_PREFIXES) else "instance"
            raise Failure(f"{kind} {name} ({cell}) is in the netlist but not in the power table")
        if rows[name][0] != cell:
            raise Failure(f"{name} is {cell} in the netlist but {rows[name][0]} in the power table")
        areas[name] = macros[cell]["area"]
    physical = []
    for name, row in rows.items():
        if name in instances:
            continue
        macro = macros.get(row[0])
        if macro is None or macro["class"] not in PHYSICAL_CLASSES:
            raise Failure(f"{name} ({row[0]}) is in the power table but not in the netlist, and is no filler or tap")
        physical.append(name)
        areas[name] = macro["area"]
    say(f"{len(physical)} filler, decap and tap cells only in the power table")

    # check the clock rates
    clock_notes = []
    for port in clock_ports:
        if port not in ports or ports[port] != "input":
            raise Failure(f"clock port {port} is no input of {module}")
        if port not in rates:
            raise Failure(f"clock port {port} has no activity entry")
        period = periods.get(port)
        if period is None:
            raise Failure(f"{arguments.signoff_report}: no period for {port}")
        expected = 2.0 / (period * 1e-9)
        if abs(rates[port] - expected) > 0.01 * expected:
            raise Failure(f"{port} toggles {rates[port]:.4g}/s, its period {period} ns needs {expected:.4g}/s")
        clock_notes.append(f"{port} {period} ns ({1000.0 / period:.0f} MHz), {rates[port]:.4g} toggles/s")

    # map nets to drivers and loads
    drivers = {}
    loads = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)
    for name, (cell, connections) in instances.items():
        pins = macros[cell]["pins"]
        for pin, net in connections.items():
            if net == "const":
                continue
            if pins[pin] == "OUTPUT":
                if net in drivers:
                    raise Failure(f"net {net} is driven by both {drivers[net]} and {name}.{pin}")
                drivers[net] = (name, pin)
            else:
                loads[net].append(name)

    # sort the cells
    kinds = {}
    for name, (cell, _) in instances.items():
        macro = macros[cell]
        if macro["class"].startswith("BLOCK"):
            kinds[name] = "sram"
        elif macro["class"] in PHYSICAL_CLASSES:
            kinds[name] = "physical"
        elif cell.startswith(REGISTER_PREFIXES):
            kinds[name] = "register"
            if len(macro["clock_pins"]) != 1:
                raise Failure(f"register cell {cell} has {len(macro['clock_pins'])} clock pins")
        elif cell.startswith(CLOCK_GATE_PREFIXES):
            kinds[name] = "clock gate"
        elif cell.startswith(BUFFER_PREFIXES):
            inputs = [pin for pin, direction in macro["pins"].items() if direction == "INPUT"]
            if len(inputs) != 1 or len(macro["pins"]) != 2:
                raise Failure(f"buffer cell {cell} has pins {sorted(macro['pins'])}")
            kinds[name] = "buffer"
        else:
            if macro["clock_pins"]:
                raise Failure(f"cell {cell} of {name} has a clock pin but is no register or clock gate")
            kinds[name] = "logic"
    for name in physical:
        kinds[name] = "physical"
    registers = [name for name in instances if kinds[name] == "register"]
    say(f"{len(registers)} registers, {sum(kind == 'clock gate' for kind in kinds.values())} clock gates, "
        f"{sum(kind == 'sram' for kind in kinds.values())} SRAMs")

    # trace the clock pins
    clock_tree = {}
    clock_nets = set()

    def trace(name, pin):
        net = instances[name][1].get(pin)
        path = []
        while True:
            if net is None or net not in drivers:
                raise Failure(f"clock pin {name}.{pin} traces to undriven net {net}, neither a port nor a clock gate")
            clock_nets.add(net)
            driver, driver_pin = drivers[net]
            if driver is None:
                if driver_pin not in clock_ports:
                    raise Failure(f"clock pin {name}.{pin} traces to port {driver_pin}, which is no clock port")
                return driver_pin, path
            if kinds[driver] == "clock gate" and driver_pin == CLOCK_GATE_OUTPUT:
                return driver, path
            if kinds[driver] != "buffer":
                raise Failure(f"clock pin {name}.{pin} traces to {driver}.{driver_pin} ({instances[driver][0]}), "
                              f"neither a port nor a clock gate")
            path.append(driver)
            if len(path) > 200:
                raise Failure(f"clock pin {name}.{pin} traces through a loop at {driver}")
            net = next(net for pin_name, net in instances[driver][1].items()
                       if macros[instances[driver][0]]["pins"][pin_name] == "INPUT")

    gate_clock = {}
    gate_paths = {}
    for name in sorted(name for name in instances if kinds[name] == "clock gate"):
        clock_pins = macros[instances[name][0]]["clock_pins"]
        if len(clock_pins) != 1:
            raise Failure(f"clock gate cell {instances[name][0]} has {len(clock_pins)} clock pins")
        gate_clock[name], gate_paths[name] = trace(name, next(iter(clock_pins)))

    # follow gates behind gates
    for name in sorted(gate_clock):
        seen = {name}
        while gate_clock[name] in gate_clock:
            if gate_clock[name] in seen:
                raise Failure(f"clock gate {name} is behind a loop of clock gates")
            seen.add(gate_clock[name])
            gate_clock[name] = gate_clock[gate_clock[name]]
        for buffer in gate_paths[name]:
            clock_tree[buffer] = gate_clock[name]

    register_source = {}
    register_clock = {}
    for name in registers:
        pin = next(iter(macros[instances[name][0]]["clock_pins"]))
        source, path = trace(name, pin)
        register_source[name] = source
        register_clock[name] = gate_clock.get(source, source)
        for buffer in path:
            clock_tree[buffer] = register_clock[name]
    sram_clock = {}
    for name in (name for name in instances if kinds[name] == "sram"):
        clock_pins = [pin for pin in macros[instances[name][0]]["pins"] if SRAM_CLOCK_PIN.match(pin)]
        if not clock_pins:
            raise Failure(f"SRAM {name} ({instances[name][0]}) has no clock pin")
        for pin in clock_pins:
            source, path = trace(name, pin)
            sram_clock[f"{name}.{pin}"] = gate_clock.get(source, source)
            for buffer in path:
                clock_tree[buffer] = gate_clock.get(source, source)
    for name in clock_tree:
        kinds[name] = "clock buffer"

    # list other clock net loads
    off_tree = Counter()
    for net in clock_nets:
        for name in loads[net]:
            if kinds[name] not in ("clock buffer", "clock gate", "register", "sram"):
                off_tree[f"{name} ({instances[name][0]})"] += 1
    every_edge = [name for name in registers if register_source[name] in clock_ports]
    say(f"{len(clock_tree)} clock buffers and inverters; {len(every_edge)} registers clocked on every edge, "
        f"{len(registers) - len(every_edge)} behind a clock gate")

    # find the holding registers
    idle = []
    holding = set()
    for name in registers:
        cell, connections = instances[name]
        outputs = [pin for pin, direction in macros[cell]["pins"].items() if direction == "OUTPUT"]
        connected = [pin for pin in outputs if pin in connections] or outputs
        toggling = False
        for pin in connected:
            key = f"{name}.{pin}"
            if key not in rates:
                raise Failure(f"register {name}: output {pin} (net {connections.get(pin, '-')}) has no activity entry")
            toggling = toggling or rates[key] > 0.0
        if not toggling:
            holding.add(name)
        if not toggling and register_source[name] in clock_ports:
            idle.append(name)
    idle_set = set(idle)
    say(f"{len(idle)} registers clocked on every edge hold their value through the window")

    # measure the gates' open shares
    open_share = {}
    for name in gate_clock:
        key = f"{name}.{CLOCK_GATE_OUTPUT}"
        if key not in rates:
            raise Failure(f"clock gate {name}: output {CLOCK_GATE_OUTPUT} has no activity entry")
        open_share[name] = rates[key] / rates[gate_clock[name]]

    # give the logic cells units
    # A cell takes its name's unit, else the most common unit of the nearest registers it feeds,
    # else of the nearest registers that feed it. Most logic names carry no hierarchy.
    units = {}
    for name, kind in kinds.items():
        if kind in ("logic", "buffer", "clock gate") and unit_of(name):
            units[name] = unit_of(name)
    traversed = {name for name, kind in kinds.items() if kind in ("logic", "buffer")}

    def majority(counter):
        return min(counter.items(), key=lambda item: (-item[1], item[0]))[0]

    def spread(seeds, next_cells, next_nets, method):
        frontier = seeds
        seen = set(frontier)
        while frontier:
            votes = defaultdict(Counter)
            for net, counter in frontier.items():
                unit = majority(counter)
                for name in next_cells(net):
                    if name in traversed and name not in units:
                        votes[name][unit] += 1
            frontier = defaultdict(Counter)
            for name, counter in votes.items():
                units[name] = majority(counter)
                methods[name] = method
                for net in next_nets(name):
                    if net not in seen:
                        frontier[net][units[name]] += 1
            seen.update(frontier)

    def pin_nets(name, directions):
        cell, connections = instances[name]
        pins = macros[cell]["pins"]
        return [net for pin, net in connections.items()
                if pins[pin] in directions and net != "const" and pin not in macros[cell]["clock_pins"]]

    methods = {name: "name" for name in units}
    endpoints = defaultdict(Counter)
    startpoints = defaultdict(Counter)
    for name in registers + list(gate_clock):
        unit = strip_bits(name)[1] if kinds[name] == "register" else unit_of(name)
        for net in pin_nets(name, ("INPUT",)):
            endpoints[net][unit] += 1
        if kinds[name] == "register":
            for net in pin_nets(name, ("OUTPUT",)):
                startpoints[net][unit] += 1
    spread(endpoints, lambda net: [drivers[net][0]] if drivers.get(net, (None,))[0] else [],
           lambda name: pin_nets(name, ("INPUT",)), "fanout")
    spread(startpoints, lambda net: loads.get(net, []), lambda name: pin_nets(name, ("OUTPUT",)), "fanin")
    logic = [name for name in instances if kinds[name] == "logic"]
    for name in logic:
        if name not in units:
            units[name] = "(reaches no register)"
            methods[name] = "none"
    say(f"{len(logic)} logic cells given units: " + ", ".join(
        f"{count} by {method}" for method, count in sorted(Counter(methods[name] for name in logic).items())))

    # class the buffers by name
    def origin(name):
        for prefix, description in BUFFER_ORIGINS:
            if name.startswith(prefix):
                return description, prefix
        if SYNTHESIS_NAME.match(name):
            return "synthesis", "_NNNNNN_"
        return "other", re.sub(r"\d+.*$", "", name)

    buffers = [name for name in instances if kinds[name] == "buffer"]
    prefixes = Counter(origin(name)[1] for name in buffers)
    say("buffer and inverter name prefixes: "
        + ", ".join(f"{prefix} {count}" for prefix, count in prefixes.most_common()))

    # read the RTL modules
    # Comments are blanked, not removed, so that line numbers hold.
    rtl = {}
    for file_name in sorted(os.listdir(arguments.rtl)):
        if not file_name.endswith(".sv"):
            continue
        text = read_text(os.path.join(arguments.rtl, file_name))
        text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            first_line = text.count("\n", 0, match.start()) + 1
            rtl[match.group(1)] = {"file": f"rtl/{file_name}", "line": first_line, "text": match.group(0)}

    # find each module's instances of other modules
    parameters = r"(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?"
    for entry in rtl.values():
        entry["instances"] = {}
        for match in re.finditer(r"\b(\w+)\s*" + parameters + r"(\w+)\s*\(", entry["text"]):
            if match.group(1) in rtl:
                entry["instances"][match.group(2)] = match.group(1)
    say(f"{len(rtl)} RTL modules read from {arguments.rtl}")

    # compare with the layout's RTL
    changed = []
    inputs = report.get("inputs", {})
    for key, digest in sorted(inputs.items() if isinstance(inputs, dict) else []):
        path = os.path.join(arguments.rtl, os.path.basename(key))
        if key.startswith("rtl/") and os.path.exists(path):
            with open(path, "rb") as stream:
                if hashlib.sha256(stream.read()).hexdigest() != digest:
                    changed.append(key)

    # write the report

    out = ["Power reading of canopus_ats",
           "",
           f"netlist      {arguments.netlist}",
           f"power table  {arguments.instances}",
           f"activity     {arguments.activity}",
           f"report       {arguments.signoff_report}",
           f"RTL          {os.path.normpath(arguments.rtl)}",
           f"window       {window} ({signoff['workload_ns']:.0f} ns)",
           "clocks       " + "; ".join(clock_notes),
           f"sign-off     {signoff['power_mw']:.4f} mW in all, {signoff['macro_power_mw']:.4f} mW in SRAMs",
           "",
           "Powers are sign-off's for the window, in mW. Internal power of registers and clock gates includes",
           "their clock pins. Areas are the LEF cell sizes.",
           ""]

    # write the register tables
    groups = {name: strip_bits(name) for name in registers}
    out.append("1. Registers")
    out.append("")
    out.append("A register group is the instance name without synthesis's $_DFF..._ suffix, with every [n] index")
    out.append("written [*] and the last component's trailing indices dropped; names without hierarchy (spares)")
    out.append("have their digits written *. The unit is the first name component.")
    out.append("")
    grouped_table(out, "1a. Registers by unit", "unit", registers, lambda name: groups[name][1], rows, areas)
    grouped_table(out, "1b. Registers by cell", "cell", registers, lambda name: instances[name][0], rows, areas)
    grouped_table(out, f"1c. Register groups, top {TOP_GROUPS} by total power", "group", registers,
                  lambda name: groups[name][0], rows, areas, limit=TOP_GROUPS)

    # write the clocking tables
    wide_open = {name for name in registers if open_share.get(register_source[name], 0.0) >= OPEN_SHARE}
    open_idle = [name for name in registers if name in wide_open and name in holding]
    gated_holding = [name for name in holding if register_source[name] in gate_clock]
    out.append("2. Registers clocked on every edge")
    out.append("")
    out.append("Each clock pin is traced back through buffers and inverters to a clock port (clocked on every")
    out.append("edge) or a clock gate's GCLK (behind a clock gate). A register clocked on every edge whose")
    out.append("output pins all have toggle rate 0 holds its value through the whole window (idle).")
    out.append("Some gates stay open all through the window, so sections 2e to 2g repeat the reading for the")
    out.append(f"registers behind gates whose GCLK toggles in at least {100 * OPEN_SHARE:.0f}% of the clock's cycles "
               f"(see 3d).")
    out.append("")
    counts = defaultdict(lambda: [0] * 5 + [0.0])
    for name in registers:
        entry = counts[groups[name][1]]
        entry[0] += 1
        entry[1] += register_source[name] in clock_ports
        entry[2] += name in wide_open
        entry[3] += name in idle_set
        entry[4] += name in wide_open and name in holding
        entry[5] += 1000.0 * rows[name][1] if name in idle_set else 0.0
    out.append("2a. Clocking by unit")
    out.append(f"  {'':<14}{'':>10}{'every':>8}{'behind':>8}{'':>8}{'behind':>8}{'idle':>10}")
    out.append(f"  {'unit':<14}{'registers':>10}{'edge':>8}{'gate':>8}{'idle':>8}{'open':>8}{'internal':>10}")
    out.append(f"  {'':<14}{'':>10}{'':>8}{'open':>8}{'':>8}{'gate,':>8}{'mW':>10}")
    out.append(f"  {'':<14}{'':>10}{'':>8}{'':>8}{'':>8}{'idle':>8}{'':>10}")
    for unit in sorted(counts, key=lambda unit: -counts[unit][0]) + ["total"]:
        entry = counts[unit] if unit != "total" else [sum(entry[index] for entry in counts.values())
                                                      for index in range(6)]
        if unit == "total":
            out.append("  " + "-" * 66)
        out.append(f"  {unit:<14}{entry[0]:>10}{entry[1]:>8}{entry[2]:>8}{entry[3]:>8}{entry[4]:>8}{entry[5]:>10.4f}")
    out.append("")
    by_clock = Counter((register_clock[name], register_source[name] in clock_ports) for name in registers)
    out.append("  by clock: " + "; ".join(f"{clock} {by_clock[(clock, True)]} every edge, "
                                         f"{by_clock[(clock, False)]} gated" for clock in clock_ports))
    out.append(f"  behind clock gates: {len(registers) - len(every_edge)} registers, {len(gated_holding)} of them hold "
               f"their value; {len(wide_open)} behind gates open all through the window")
    out.append("")
    idle_total = sum(1000.0 * rows[name][1] for name in idle)
    out.append(f"Idle but clocked: {len(idle)} of {len(every_edge)} registers clocked on every edge "
               f"({len(registers)} registers in all), internal {idle_total:.4f} mW, "
               f"total {sum(1000.0 * rows[name][4] for name in idle):.4f} mW.")
    out.append(f"With the registers behind open gates: {len(idle) + len(open_idle)} of "
               f"{len(every_edge) + len(wide_open)}, internal "
               f"{idle_total + sum(1000.0 * rows[name][1] for name in open_idle):.4f} mW.")
    out.append("")

    # count synthesis cell kinds
    register_count = Counter(groups[name][0] for name in registers)
    kind_of = defaultdict(Counter)
    for name in registers:
        match = re.search(r"\$_(\w+?)_\w*$", name)
        kind_of[groups[name][0]][match.group(1) if match else "-"] += 1

    def idle_reading(labels, members, clocked, what):
        """Write the idle registers by unit and group, and the RTL load conditions of the biggest groups."""
        grouped_table(out, f"{labels[0]}. Idle registers {what}, by unit", "unit", members,
                      lambda name: groups[name][1], rows, areas)
        internal = defaultdict(float)
        for name in members:
            internal[groups[name][0]] += rows[name][1]
        title = f"{labels[1]}. Idle register groups {what}, top {TOP_GROUPS} by internal power"
        idle_groups = grouped_table(out, title, "group", members, lambda name: groups[name][0], rows, areas,
                                    order=lambda group: (-internal[group], group), limit=TOP_GROUPS)
        out.append(f"{labels[2]}. RTL load conditions of the {RTL_GROUPS} biggest idle groups {what}")
        out.append("  'idle n of m': idle registers of the group's registers clocked this way; 'synthesis': the")
        out.append("  cell kind in the names (DFFE: synthesis found an enable and built it as a D input mux).")
        out.append("  The RTL line is the assignment's; the condition is the if and else branches around it.")
        if changed:
            out.append("  These RTL files differ from the layout's: " + ", ".join(changed))
        out.append("")
        clocked_count = Counter(groups[name][0] for name in clocked)
        for group in sorted(idle_groups, key=lambda group: (-internal[group], group))[:RTL_GROUPS]:
            place, condition = load_condition(group, rtl, module)
            flag = " [file changed since the layout]" if place.split(":")[0] in changed else ""
            out.append(f"  {group}")
            out.append(f"    idle {idle_groups[group][0]} of {clocked_count[group]} "
                       f"({register_count[group]} in group), "
                       f"internal {1000.0 * internal[group]:.4f} mW, synthesis {','.join(sorted(kind_of[group]))}")
            out.append(f"    {place} {condition}{flag}")
        out.append("")

    idle_reading(("2b", "2c", "2d"), idle, every_edge, "clocked on every edge")
    idle_reading(("2e", "2f", "2g"), open_idle, wide_open, "behind open gates")

    # write the clock tree tables
    tree = list(clock_tree)
    gates = list(gate_clock)
    out.append("3. Clock tree")
    out.append("")
    out.append("Clock buffers and inverters are the cells met while tracing register, clock gate and SRAM clock")
    out.append("pins back to the clock ports.")
    out.append("")
    grouped_table(out, "3a. Clock tree by clock and part", "part",
                  tree + gates, lambda name: f"{clock_tree.get(name) or gate_clock[name]} "
                  + ("clock gates" if name in gate_clock else re.sub(r"_?\d.*$", "", name) + " buffers"), rows, areas)
    grouped_table(out, "3b. Clock tree cells by cell", "cell", tree + gates, lambda name: instances[name][0],
                  rows, areas)
    grouped_table(out, "3c. Clock gates by unit", "unit", gates, lambda name: unit_of(name), rows, areas)
    behind = Counter(register_source[name] for name in registers if register_source[name] in gate_clock)
    behind_holding = Counter(register_source[name] for name in holding if register_source[name] in gate_clock)
    out.append(f"  {len(gates)} clock gates drive {sum(behind.values())} registers; "
               f"{len(gates) - len(behind)} drive none directly")
    out.append("")
    out.append("3d. Clock gates, by registers behind them")
    out.append("  'open' is the gate's GCLK toggle rate over its clock's rate in the window; 'holding' counts the")
    out.append("  registers behind it whose outputs never toggle.")
    out.append(f"  {'clock gate':<58}{'registers':>10}{'open':>8}{'holding':>9}{'internal mW':>13}")
    for name in sorted(gates, key=lambda name: (-behind[name], name)):
        internal = sum(1000.0 * rows[register][1] for register in registers if register_source[register] == name)
        out.append(f"  {name:<58}{behind[name]:>10}{100.0 * open_share[name]:>7.1f}%{behind_holding[name]:>9}"
                   f"{internal:>13.4f}")
    out.append("  (internal: the registers' internal power, clock pins included)")
    out.append(f"  clock sinks: {len(registers)} registers, {len(gates)} clock gates, "
               f"{len(sram_clock)} SRAM clock pins")
    if off_tree:
        out.append("  other loads on clock nets: " + ", ".join(sorted(off_tree)))
    else:
        out.append("  clock nets have no other loads")
    out.append("")

    # write the logic table
    out.append("4. Combinational logic")
    out.append("")
    out.append("Logic is every cell that is no register, clock tree cell, buffer or inverter, filler, tap or")
    out.append("SRAM. Most logic names carry no hierarchy, so a cell takes the unit of its name where it has one,")
    out.append("else the unit most common among the nearest registers it feeds (through logic and buffers), else")
    out.append("among the nearest registers that feed it.")
    out.append("  units given: " + ", ".join(f"{count} by {method}" for method, count in
                                              sorted(Counter(methods[name] for name in logic).items())))
    out.append("")
    grouped_table(out, "4a. Combinational logic by unit", "unit", logic, lambda name: units[name], rows, areas)

    # write the buffer tables
    out.append("5. Buffers and inverters not on clock nets")
    out.append("")
    out.append("Classed by name prefix: rebuffer and remap are the router's setup repair, hold its hold buffers,")
    out.append("load_slew its design-rule repair, port_buffer the port buffers placed before clock tree")
    out.append("synthesis, _NNNNNN_ synthesis's own, spare_ the unused spare cells.")
    out.append("")
    grouped_table(out, "5a. Buffers and inverters by origin", "origin", buffers, lambda name: origin(name)[0],
                  rows, areas)
    grouped_table(out, "5b. Buffers and inverters by name prefix", "prefix", buffers,
                  lambda name: f"{origin(name)[1]} ({origin(name)[0]})", rows, areas)
    grouped_table(out, "5c. Buffers and inverters by origin and kind", "origin, kind", buffers,
                  lambda name: f"{origin(name)[0]}, "
                  + ("hold buffer" if instances[name][0].startswith("HB") else
                     "inverter" if "INV" in instances[name][0] else "buffer"), rows, areas)

    # write the summary
    parts = {"registers": registers, "clock buffers and inverters": tree, "clock gates": gates,
             "combinational logic": logic, "buffers and inverters": buffers,
             "fillers, decaps and taps": [name for name in kinds if kinds[name] == "physical"]}
    srams = [name for name in instances if kinds[name] == "sram"]
    if sum(len(members) for members in parts.values()) + len(srams) != len(rows):
        raise Failure(f"the parts hold {sum(len(members) for members in parts.values()) + len(srams)} instances, "
                      f"the power table {len(rows)}")
    summary = []
    cells = new_sums()
    for part, members in parts.items():
        sums = new_sums()
        for name in members:
            add(sums, rows[name], areas[name])
        summary.append((part, sums))
    for name in kinds:
        if kinds[name] != "sram":
            add(cells, rows[name], areas[name])
    table(out, "6. Summary", "part", summary, cells,
          note="Standard cells and clock tree (all cells but SRAMs):")
    sram_sums = new_sums()
    for name in srams:
        add(sram_sums, rows[name], areas[name])
    everything = new_sums()
    for name in rows:
        add(everything, rows[name], areas[name])
    table(out, "6a. All instances", "part", [("standard cells and clock tree", cells), ("SRAMs", sram_sums)],
          everything)
    if abs(everything[5] - signoff["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"instances add up to {everything[5]:.4f} mW, sign-off reports {signoff['power_mw']:.4f} mW")
    if abs(sram_sums[5] - signoff["macro_power_mw"]) > TOLERANCE_MW:
        raise Failure(f"SRAMs add up to {sram_sums[5]:.4f} mW, sign-off reports {signoff['macro_power_mw']:.4f} mW")
    out.append(f"Standard cells and clock tree: {cells[5]:.4f} mW; SRAMs: {sram_sums[5]:.4f} mW; "
               f"all: {everything[5]:.4f} mW (sign-off {signoff['power_mw']:.4f} mW).")

    # compare with sign-off's own groups
    parts_mw = dict((part, sums[5]) for part, sums in summary)
    out.append("Sign-off's own groups beside this reading's parts:")
    out.append(f"  sequential     {signoff['sequential_power_mw']:8.4f} mW   registers {parts_mw['registers']:8.4f} mW")
    out.append(f"  clock          {signoff['clock_power_mw']:8.4f} mW   clock tree cells and gates "
               f"{parts_mw['clock buffers and inverters'] + parts_mw['clock gates']:8.4f} mW")
    out.append(f"  combinational  {signoff['combinational_power_mw']:8.4f} mW   logic, buffers and inverters "
               f"{parts_mw['combinational logic'] + parts_mw['buffers and inverters']:8.4f} mW")

    try:
        with open(arguments.output, "w") as stream:
            stream.write("\n".join(out) + "\n")
    except OSError as error:
        raise Failure(f"cannot write {arguments.output}: {error.strerror}") from None
    say(f"standard cells and clock tree {cells[5]:.4f} mW, SRAMs {sram_sums[5]:.4f} mW")
    say(f"wrote {arguments.output} in {time.time() - started:.1f} s")
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_reading: FAIL: {failure}", flush=True)
        sys.exit(1)
