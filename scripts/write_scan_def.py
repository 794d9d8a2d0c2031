#!/usr/bin/env python3
"""Scan description of the canopus_ats layout."""

import argparse
import gzip
import os
import re
import sys

TOP = "canopus_ats"
SCAN_IN_PIN = "SI"
SCAN_OUT_PIN = "QN"
SCAN_ENABLE_PIN = "SE"
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"^AND2\w*_ASAP7_75t_\w+$")
REGISTER_NAME = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")

# Ports that the tester holds in shift, with the reason given in the description.
# Every other input is free in shift: it reaches only D pins, which SE overrides, and clock gate enables,
# which the test enable overrides.
SHIFT_HOLDS = [
    ("test_mode", 1, "with scan_en, opens every clock gate, and lets each chain reach its scan_out"),
    ("scan_en", 1, "selects SI at every scan cell, and with test_mode opens every clock gate"),
    ("core_rst_n", 1, "deasserted, so that the off-chain stages of the core reset synchronizer hold 1"),
    ("ring_rst_n", 1, "deasserted, so that the off-chain stages of the ring reset synchronizer hold 1"),
]

# Off-chain registers by name, with the reason. The synthesis names end in the register's kind ($_DFF_P_ and so on).
OFF_CHAIN_RULES = [
    (re.compile(r"^u_(core|ring)_reset\.(first|second)_stage\$"), "reset",
     "reset synchronizer stage, cleared at once by {reset}, and no scan flop of the kit has a clear"),
    (re.compile(r"^u_ring\.u_status_load_sync\.first_stage\$"), "synchronizer",
     "first stage of the synchronizer of the status toggle into ring_clk, which may go metastable"),
    (re.compile(r"^u_ring\.u_status_taken_sync\.first_stage\$"), "synchronizer",
     "first stage of the synchronizer of the ring's status answer into core_clk, which may go metastable"),
    (re.compile(r"^u_ring\.u_ring_running_sync\.first_stage\$"), "synchronizer",
     "first stage of the synchronizer of ring_rst_n into core_clk, which may go metastable"),
    (re.compile(r"^u_ring\.u_apply_sync\.first_stage\$"), "synchronizer",
     "first stage of the synchronizer of the apply toggle into core_clk, which may go metastable"),
    (re.compile(r"^u_ring\.u_bist_sync\.first_stage\$"), "synchronizer",
     "first stage of the synchronizer of the BIST toggle into core_clk, which may go metastable"),
]


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def net_key(text):
    """Return a netlist reference as one key: escaped names keep their backslash, so they differ from bus bits."""
    return text.strip()


def where(driver, source):
    """Name the source that a trace ended at: a cell's pin in the DEF's spelling, a port or a net."""
    if driver is not None:
        return f"{def_escape(driver[0])}/{driver[1]}"
    return source


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Netlist:
    CELL = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()]*?)\s*\)")
    ASSIGN = re.compile(r"^\s*assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |[^;]+?)\s*;", re.M)
    PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

    def __init__(self, path, outputs):
        with open(path) as source:
            text = source.read()
        start = re.search(rf"^module\s+{TOP}\b", text, re.M)
        if not start:
            raise CheckError(f"{path}: no module {TOP}")
        body = text[start.end():text.index("endmodule", start.end())]
        self.ports = {}
        for direction, high, low, name in self.PORT.findall(body):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for master, name, connections in self.CELL.findall(body):
            if master in ("module", "assign", "wire", "input", "output", "inout"):
                continue
            instance = name[1:].strip() if name.startswith("\\") else name
            self.masters[instance] = master
            pins = {}
            for pin, net in self.PIN.findall(connections):
                if not net:
                    continue
                pins[pin] = net_key(net)
                if pin in outputs.get(master, ()):
                    self.driver[pins[pin]] = (instance, pin)
                else:
                    self.loads.setdefault(pins[pin], []).append((instance, pin))
            self.pins[instance] = pins
        for target, source in self.ASSIGN.findall(body):
            self.driver[net_key(target)] = ("assign", net_key(source))
            self.loads.setdefault(net_key(source), []).append(("assign", net_key(target)))

    def trace_back(self, net, inverters=False, clock_gates=False):
        """Follow a net back through buffers (and inverters and clock gates if asked) to its source.

        Returns (net, driver, inversions), where driver is (instance, pin), or None for a port or an undriven net.
        """
        inversions = 0
        for _ in range(1000):
            driver = self.driver.get(net)
            if driver is None:
                return net, None, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver
            master = self.masters[instance]
            if BUFFER.match(master):
                net = self.pins[instance].get("A")
            elif inverters and INVERTER.match(master):
                inversions += 1
                net = self.pins[instance].get("A")
            elif clock_gates and master.startswith("ICG") and pin == "GCLK":
                net = self.pins[instance].get("CLK")
            else:
                return net, driver, inversions
            if net is None:
                raise CheckError(f"{instance} ({master}) has no input connected")
        raise CheckError(f"net {net} does not end in 1000 steps")

    def reaches(self, net):
        """Return the (instance, pin) loads that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "assign":
                    pending.append(pin)
                    continue
                master = self.masters[instance]
                if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.pins[instance].get("Y")
                    if output:
                        pending.append(output)
                else:
                    found.append((instance, pin))
        return found


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs.setdefault(master, set()).add(pin)
    return outputs


def read_liberty_sequentials(paths):
    """Return {cell: kind}, where kind is 'rising', 'falling', 'latch' or 'clock gate'."""
    kinds = {}
    cell = None
    in_ff = False
    for path in paths:
        with open_text(path) as library:
            for line in library:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    in_ff = False
                    continue
                if cell is None:
                    continue
                if "clock_gating_integrated_cell" in line:
                    kinds[cell] = "clock gate"
                elif re.match(r"\s*latch\s*\(", line) and kinds.get(cell) != "clock gate":
                    kinds[cell] = "latch"
                elif re.match(r"\s*ff\s*\(", line):
                    in_ff = True
                elif in_ff and "clocked_on" in line:
                    expression = line.split(":", 1)[1].strip().strip(";").strip().strip('"')
                    kinds[cell] = "falling" if expression.startswith("!") else "rising"
                    in_ff = False
    return kinds


def read_def(path):
    """Return the routed DEF's header lines, components {name: master} and pin names."""
    header = []
    components = {}
    pins = set()
    section = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS") and section is None:
                header.append(line.rstrip("\n"))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "PINS":
                section = "pins"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = "done" if words[1] == "PINS" else None
                if section == "done":
                    break
            elif words[0] == "-" and section == "components":
                components[words[1]] = words[2]
            elif words[0] == "-" and section == "pins":
                pins.add(words[1])
    if not components or not pins:
        raise CheckError(f"{path}: no COMPONENTS or no PINS section read")
    return header, components, pins


def read_chains(path):
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 6:
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "scan_in": words[4], "scan_out": words[5], "cells": []})
            elif len(words) == 1 and chains:
                chains[-1]["cells"].append(words[0])
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['index']} is given {chain['length']} flops but lists {len(chain['cells'])}")
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


def read_spares(path, used_path):
    first_stages = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) == 3 and not line.startswith("#") and words[1].startswith("DFF"):
                first_stages[words[0]] = words[2]
    used = {}
    if used_path:
        with open(used_path) as listing:
            for line in listing:
                words = line.split()
                if words and not words[0].startswith("#"):
                    used[words[0]] = words
    return first_stages, used


def read_shift_sdc(path):
    periods = {}
    held_ports = {}
    held_pins = {}
    with open(path) as constraints:
        for line in constraints:
            clock = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
            if clock:
                periods[clock.group(1)] = float(clock.group(2))
            case = re.match(r"set_case_analysis (\S+) \[get_(ports|pins) \{(.*)\}\]", line)
            if case:
                target = held_ports if case.group(2) == "ports" else held_pins
                target[unescape(case.group(3))] = case.group(1)
    return periods, held_ports, held_pins


def check_chains(netlist, chains, components, def_pins, kinds, errors):
    """Check every chain against the netlist and the DEF, and add each chain's clock edge."""
    seen = {}
    for chain in chains:
        index = chain["index"]
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in netlist.ports or port not in def_pins:
                errors.append(f"chain {index}: no port {port} in the netlist and the DEF")
        edges = set()
        previous_name = chain["scan_in"]
        for position, name in enumerate(chain["cells"]):
            if name in seen:
                errors.append(f"chain {index}: {name} is also at chain {seen[name][0]} position {seen[name][1]}")
            seen[name] = (index, position)
            if name not in components:
                errors.append(f"chain {index}: {name} is not a component of the DEF")
                continue
            instance = unescape(name)
            master = netlist.masters.get(instance)
            if master is None:
                errors.append(f"chain {index}: {name} is not in the netlist")
                continue
            if master != components[name]:
                errors.append(f"chain {index}: {name} is {master} in the netlist and {components[name]} in the DEF")
            pins = netlist.pins[instance]
            for pin in (SCAN_IN_PIN, SCAN_OUT_PIN, SCAN_ENABLE_PIN, "CLK"):
                if pin not in pins:
                    errors.append(f"chain {index}: {name} has no {pin} connected")
            if any(pin not in pins for pin in (SCAN_IN_PIN, SCAN_OUT_PIN, SCAN_ENABLE_PIN, "CLK")):
                continue

            # scan input from the previous cell or the port
            source, driver, inversions = netlist.trace_back(pins[SCAN_IN_PIN], inverters=True)
            if inversions % 2:
                errors.append(f"chain {index}: {name}/SI is inverted on its way from {where(driver, source)}")
            if previous_name == chain["scan_in"]:
                if driver is not None or source != chain["scan_in"]:
                    errors.append(f"chain {index}: {name}/SI comes from {where(driver, source)}, not {chain['scan_in']}")
            elif driver != (unescape(previous_name), SCAN_OUT_PIN):
                errors.append(f"chain {index}: {name}/SI comes from {where(driver, source)}, not {previous_name}/QN")

            # scan enable from its port
            source, driver, inversions = netlist.trace_back(pins[SCAN_ENABLE_PIN], inverters=True)
            if driver is not None or source != "scan_en" or inversions % 2:
                errors.append(f"chain {index}: {name}/SE comes from {where(driver, source)}, not scan_en")

            # clock and edge
            source, driver, inversions = netlist.trace_back(pins["CLK"], inverters=True, clock_gates=True)
            if driver is not None or source != chain["clock"]:
                errors.append(f"chain {index}: {name}/CLK comes from {where(driver, source)}, not {chain['clock']}")
            kind = kinds.get(master)
            if kind not in ("rising", "falling"):
                errors.append(f"chain {index}: {name} ({master}) is no flop in the Liberty files")
            else:
                edges.add(kind if inversions % 2 == 0 else {"rising": "falling", "falling": "rising"}[kind])
            previous_name = name

        # scan output through the test-mode gate
        source, driver, inversions = netlist.trace_back(chain["scan_out"], inverters=True)
        if inversions % 2 or driver is None or not AND_GATE.match(netlist.masters[driver[0]]):
            errors.append(f"chain {index}: {chain['scan_out']} is driven by {where(driver, source)}, not a gate with test_mode")
        else:
            gate = netlist.pins[driver[0]]
            ends = set()
            for pin in ("A", "B"):
                source, end, inversions = netlist.trace_back(gate.get(pin, ""), inverters=True)
                ends.add(where(end, source) if inversions % 2 == 0 else "an inversion")
            if ends != {"test_mode", f"{previous_name}/{SCAN_OUT_PIN}"}:
                errors.append(f"chain {index}: {where(driver, source)} takes {' and '.join(sorted(ends))}, "
                              f"not {previous_name}/QN and test_mode")
        if len(edges) != 1:
            errors.append(f"chain {index}: cells shift on {sorted(edges) or 'no'} edges")
        chain["edge"] = edges.pop() if len(edges) == 1 else "unknown"
        print(f"write_scan_def: chain {index:2d} on {chain['clock']}, {chain['edge']} edge, {chain['length']} cells checked")
    return seen


def check_clock_gates(netlist, kinds, errors):
    """Check that every clock gate's test enable is scan_en AND test_mode, and return the gates' count."""
    gates = 0
    for instance, master in netlist.masters.items():
        if kinds.get(master) != "clock gate":
            continue
        gates += 1
        source, driver, inversions = netlist.trace_back(netlist.pins[instance].get("SE", ""), inverters=True)
        ends = set()
        if driver is not None and AND_GATE.match(netlist.masters[driver[0]]) and inversions % 2 == 0:
            for pin in ("A", "B"):
                end_source, end, end_inversions = netlist.trace_back(netlist.pins[driver[0]].get(pin, ""), inverters=True)
                ends.add(where(end, end_source) if end_inversions % 2 == 0 else "an inversion")
        if ends != {"scan_en", "test_mode"}:
            errors.append(f"clock gate {def_escape(instance)}: SE comes from {where(driver, source)}, not scan_en AND test_mode")
    return gates


def off_chain_reasons(netlist, kinds, on_chain, chains, spares, used, errors):
    """Return [(name, master, clock, chain of its next stage, reason)] for every register off the chains."""
    chain_of = {unescape(name): chain["index"] for chain in chains for name in chain["cells"]}
    clock_ports = {chain["clock"] for chain in chains}
    rows = []
    for instance in sorted(netlist.masters):
        master = netlist.masters[instance]
        if kinds.get(master) not in ("rising", "falling") or instance in on_chain:
            continue
        pins = netlist.pins[instance]
        clock, driver, _ = netlist.trace_back(pins.get("CLK", ""), inverters=True, clock_gates=True)
        if driver is not None or clock not in clock_ports:
            errors.append(f"off chain: {instance}/CLK comes from {where(driver, clock)}, not a clock port")
        reason = None

        # next stages on the chains
        later = [chain_of[load] for load, pin in netlist.reaches(pins.get("QN", "")) if pin == "D" and load in chain_of]
        if instance in spares:
            if spares[instance] != clock:
                errors.append(f"off chain: spare {instance} is listed on {spares[instance]} but clocked by {clock}")
            _, data_driver, _ = netlist.trace_back(pins.get("D", ""))
            tied = data_driver is not None and netlist.masters[data_driver[0]].startswith("TIE")
            if instance in used:
                if tied or not later:
                    errors.append(f"off chain: spare {instance} is listed as used, but its D is tied or its QN reaches no D on a chain")
                    continue
                reason = (f"spare first stage, used by the change as the first stage of a synchronizer into {clock} "
                          f"(net {used[instance][2]})")
                chain = later[0]
            else:
                if not tied or "QN" in pins:
                    errors.append(f"off chain: spare {instance} is listed as unused, but its D is not tied or its QN is connected")
                    continue
                reason = "spare first stage, unused, with D tied and QN open"
                chain = "-"
        for pattern, kind, text in OFF_CHAIN_RULES:
            if reason is None and pattern.match(instance):
                if kind == "reset":
                    reset, reset_driver, inversions = netlist.trace_back(pins.get("RESETN", ""), inverters=True)
                    if inversions % 2 or reset_driver is not None or reset not in ("core_rst_n", "ring_rst_n"):
                        errors.append(f"off chain: {instance}/RESETN comes from {where(reset_driver, reset)}, not a reset port")
                        break
                    third = instance.split(".")[0] + ".third_stage"
                    thirds = [chain_of[name] for name in chain_of if name.startswith(third)]
                    if not thirds:
                        errors.append(f"off chain: no third stage of {instance.split('.')[0]} on a chain")
                        break
                    reason = text.format(reset=reset)
                    chain = thirds[0]
                else:
                    if not later:
                        errors.append(f"off chain: {instance}/QN reaches no D pin of a cell on a chain")
                        break
                    reason = text
                    chain = later[0]
        if reason is None:
            errors.append(f"off chain: no reason for {def_escape(instance)} ({master})")
            continue
        rows.append((def_escape(instance), master, clock, chain, reason))
    return rows


def register_table(netlist, kinds, on_chain):
    table = {}
    for instance, master in netlist.masters.items():
        kind = kinds.get(master)
        if kind in ("rising", "falling"):
            entry = table.setdefault(master, [0, 0])
            entry[0 if instance in on_chain else 1] += 1
    return table


def write_scan_def(path, header, chains, source):
    with open(path, "w") as scan:
        scan.write(f"# Generated by scripts/write_scan_def.py from {source}. Do not edit.\n")
        for line in header:
            scan.write(line + "\n")
        scan.write(f"\nSCANCHAINS {len(chains)} ;\n")
        for chain in chains:
            scan.write(f"  - chain_{chain['index']}\n")
            scan.write(f"    + PARTITION {chain['clock']}_{chain['edge']}\n")
            scan.write(f"    + START PIN {chain['scan_in']}\n")
            scan.write("    + ORDERED\n")
            for name in chain["cells"]:
                scan.write(f"      {name} ( IN {SCAN_IN_PIN} ) ( OUT {SCAN_OUT_PIN} )\n")
            scan.write(f"    + STOP PIN {chain['scan_out']} ;\n")
        scan.write("END SCANCHAINS\n\nEND DESIGN\n")


def write_description(path, args, chains, table, off_chain, periods, scan_def_name, gates):
    total_on = sum(entry[0] for entry in table.values())
    total_off = sum(entry[1] for entry in table.values())
    longest = max(chain["length"] for chain in chains)
    clocks = {}
    for chain in chains:
        clocks.setdefault(chain["clock"], []).append(chain["index"])
    lines = [
        "canopus_ats scan chains",
        "=======================",
        "",
        f"Generated by scripts/write_scan_def.py from {os.path.basename(args.netlist)}, {os.path.basename(args.def_file)} "
        "and the stitch stage's chain list. Do not edit.",
        "",
        f"The block has {len(chains)} scan chains of SDFH scan flops, {total_on} cells in all, listed in shift order in "
        f"{scan_def_name}. Each cell passes QN to the SI of the next, so every cell inverts the bit that it passes on. "
        "The chains hold no lock-up latch or lock-up flop, and no other inversion. The scan_out port of each chain is "
        "the last cell's QN through an AND with test_mode, so it is low whenever test_mode is low.",
        "",
        "[chains]",
        f"{'chain':<6} {'scan_in':<13} {'scan_out':<13} {'clock':<9} {'edge':<8} length",
    ]
    for chain in chains:
        lines.append(f"{chain['index']:<6} {chain['scan_in']:<13} {chain['scan_out']:<13} {chain['clock']:<9} "
                     f"{chain['edge']:<8} {chain['length']}")
    lines += [
        "",
        "[registers]",
        f"Registers are the netlist's cells whose Liberty cell holds a flip-flop. The {gates} clock gates hold a latch "
        "each and the SRAM macros hold their own state, and neither is counted here.",
        "",
        f"{'cell':<26} {'count':>6} {'on chains':>10} {'off chains':>11}",
    ]
    for master in sorted(table):
        on, off = table[master]
        lines.append(f"{master:<26} {on + off:>6} {on:>10} {off:>11}")
    lines.append(f"{'total':<26} {total_on + total_off:>6} {total_on:>10} {total_off:>11}")
    lines += [
        "",
        f"check: PASS, {total_on} cells on chains and {total_off} registers off chains make the netlist's "
        f"{total_on + total_off} registers",
        "",
        "[off-chain registers]",
        "The chain column gives the chain that holds the register's next stage, the second stage of its "
        "synchronizer or the third stage of its reset synchronizer.",
        "",
        f"{'register':<56} {'cell':<24} {'clock':<9} {'chain':<6} reason",
    ]
    for name, master, clock, chain, reason in off_chain:
        lines.append(f"{name:<56} {master:<24} {clock:<9} {chain!s:<6} {reason}")
    lines += [
        "",
        "[shift drive]",
        "What the tester drives in shift. Both clocks pulse together, at the same period and in phase, for "
        f"{longest} cycles a load, the length of the longest chain. A shorter chain takes leading fill bits. "
        "No scan path crosses between the clocks, so they can also pulse apart. Change scan_in while the clock "
        "is low and strobe scan_out before the next shifting edge. Every input that is not listed, other than "
        "scan_in, is free in shift.",
        "",
        f"{'port':<12} {'drive':<7} {'value':<10} reason",
    ]
    for port, value, reason in SHIFT_HOLDS:
        lines.append(f"{port:<12} {'hold':<7} {value:<10} {reason}")
    for clock, indices in clocks.items():
        edge = chains[indices[0]]["edge"]
        span = f"chain {indices[0]}" if len(indices) == 1 else f"chains {indices[0]} to {indices[-1]}"
        lines.append(f"{clock:<12} {'clock':<7} {int(periods[clock]):<10} ps period, in phase with every other clock, "
                     f"{edge} edge shifts {span}")
    lines.append(f"{'cycles':<12} {'shift':<7} {longest:<10} cycles a load")
    lines += [
        "",
        "[capture]",
        "Pulse one clock per capture cycle, core_clk or ring_clk, and never both at one edge, because paths from "
        "ring_clk into core_clk miss hold when both capture together (make test-timing gives them). Hold both "
        "resets high for at least two edges of each clock before the first capture, since the first two stages "
        "of each reset synchronizer are off the chains. Change scan_en as the other scan inputs, between 0 and a "
        "fifth of the period after a rising edge of the clocks, which stand in phase. The block's shift "
        "constraints time scan_en into every SE pin and clock gate test enable against the clock of its cell.",
    ]
    scan_cells = total_on
    lines += [
        "",
        "[shift timing]",
        "What a top's timing holds in shift, as the block's own shift constraints do. Hold test_mode at 1 at its "
        "port, and time scan_en as an input against both clocks with the budget of the other scan ports. Hold "
        "neither scan_en nor the SE pins. Held, scan enable would leave the SE pins untimed, and held at the port "
        "it would also hold the clock gates' test enable high, so that a timer passes no clock edge through them "
        "and every register behind a clock gate goes untimed (the fault of release 1.0.1).",
        "",
        f"{'object':<30} {'held':<10} pins",
        f"{'port test_mode':<30} {'1':<10} 1",
        f"{'port scan_en':<30} {'timed':<10} 1",
        f"{'pin SE of every scan cell':<30} {'timed':<10} {scan_cells}",
        "",
        "The shift constraints clock " + " and ".join(f"{clock} at {int(periods[clock])} ps" for clock in clocks) + ".",
    ]
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--chains", required=True, help="chain list of the stitch stage")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs, for the pins' directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="sequential Liberty files")
    parser.add_argument("--spares", required=True)
    parser.add_argument("--spares-used", help="spares that a change uses")
    parser.add_argument("--shift-sdc", required=True, help="the layout's written shift constraints")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    try:
        print(f"write_scan_def: reading {args.netlist}")
        netlist = Netlist(args.netlist, read_lef_outputs(args.lef))
        kinds = read_liberty_sequentials(args.liberty)
        print(f"write_scan_def: reading {args.def_file}")
        header, components, def_pins = read_def(args.def_file)
        chains = read_chains(args.chains)
        spares, used = read_spares(args.spares, args.spares_used)
        periods, held_ports, held_pins = read_shift_sdc(args.shift_sdc)
    except (OSError, ValueError, CheckError) as error:
        print(f"write_scan_def: FAIL: {error}")
        return 1
    print(f"write_scan_def: {len(netlist.masters)} instances, {len(chains)} chains")
    errors = []

    unknown = sorted({master for master in netlist.masters.values() if REGISTER_NAME.match(master) and master not in kinds})
    if unknown:
        errors.append(f"no Liberty cell for {', '.join(unknown)}")
    gates = check_clock_gates(netlist, kinds, errors)
    on_chain = check_chains(netlist, chains, components, def_pins, kinds, errors)
    on_chain = {unescape(name) for name in on_chain}
    off_chain = off_chain_reasons(netlist, kinds, on_chain, chains, spares, used, errors)
    table = register_table(netlist, kinds, on_chain)
    total = sum(on + off for on, off in table.values())
    if sum(entry[0] for entry in table.values()) + len(off_chain) != total or len(on_chain) != sum(c["length"] for c in chains):
        errors.append(f"{len(on_chain)} cells on chains and {len(off_chain)} registers explained off chains, "
                      f"but the netlist holds {total} registers")
    latches = sorted(name for name, master in netlist.masters.items() if kinds.get(master) == "latch")
    if latches:
        errors.append(f"latches outside clock gates: {', '.join(latches[:5])}")

    # the shift constraints against the shift drive
    for clock in {chain["clock"] for chain in chains}:
        if clock not in periods:
            errors.append(f"{args.shift_sdc}: no clock {clock}")
    if held_ports.get("test_mode") != "1":
        errors.append(f"{args.shift_sdc}: test_mode is not held at 1")
    if "scan_en" in held_ports:
        errors.append(f"{args.shift_sdc}: scan_en is held at its port")
    held = [name for name in on_chain if f"{name}/{SCAN_ENABLE_PIN}" in held_pins]
    if held:
        errors.append(f"{args.shift_sdc}: SE held on {len(held)} scan cells, such as {held[0]}, so scan_en is "
                      "not timed into them")

    if errors:
        for error in errors[:40]:
            print(f"write_scan_def: FAIL: {error}")
        if len(errors) > 40:
            print(f"write_scan_def: FAIL: {len(errors) - 40} more")
        return 1

    os.makedirs(args.out_dir, exist_ok=True)
    scan_def = os.path.join(args.out_dir, f"{TOP}_scan.def")
    description = os.path.join(args.out_dir, f"{TOP}_scan.txt")
    write_scan_def(scan_def, header, chains, f"{os.path.basename(args.netlist)} and the stitch stage's chain list")
    write_description(description, args, chains, table, off_chain, periods, os.path.basename(scan_def), gates)
    print(f"write_scan_def: {sum(c['length'] for c in chains)} cells on {len(chains)} chains, "
          f"{len(off_chain)} registers off chains, {total} in the netlist")
    print(f"write_scan_def: wrote {scan_def} and {description}")
    print("write_scan_def: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
