#!/usr/bin/env python3
"""Scan shift test of the canopus_ats netlist against its scan description."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import check_models, top_ports, write_cell_models, write_file_list, defined_modules  # noqa: E402

TOP = "canopus_ats"
INVERTING_OUTPUTS = {"QN"}
REPORTED_MISMATCHES = 40


class DescriptionError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_scan_def(path):
    """Return [{name, partition, start, stop, cells: [(name, in_pin, out_pin)]}] in file order."""
    with open(path) as scan:
        text = "\n".join(line for line in scan.read().splitlines() if not line.lstrip().startswith("#"))
    section = re.search(r"\bSCANCHAINS\s+(\d+)\s*;(.*?)\bEND\s+SCANCHAINS\b", text, re.S)
    if not section:
        raise DescriptionError(f"{path}: no SCANCHAINS section")
    chains = []
    for statement in section.group(2).split(";"):
        words = re.findall(r"\(|\)|[^\s()]+", statement)
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise DescriptionError(f"{path}: cannot read chain statement '{' '.join(words[:6])} ...'")
        chain = {"name": words[1], "partition": None, "start": None, "stop": None, "cells": []}
        position = 2
        mode = None
        while position < len(words):
            word = words[position]
            if word == "+":
                mode = words[position + 1]
                position += 2
                if mode in ("START", "STOP"):
                    if words[position] != "PIN":
                        raise DescriptionError(f"{path}: {chain['name']}: {mode} is not a PIN")
                    chain[mode.lower()] = words[position + 1]
                    position += 2
                elif mode == "PARTITION":
                    chain["partition"] = words[position]
                    position += 1
                elif mode != "ORDERED":
                    raise DescriptionError(f"{path}: {chain['name']}: + {mode} is not read here")
            elif mode == "ORDERED":
                cell = [word, None, None]
                position += 1
                while position + 3 < len(words) and words[position] == "(":
                    direction, pin = words[position + 1], words[position + 2]
                    if words[position + 3] != ")" or direction not in ("IN", "OUT"):
                        raise DescriptionError(f"{path}: {chain['name']}: cannot read the pins of {word}")
                    cell[1 if direction == "IN" else 2] = pin
                    position += 4
                if None in cell:
                    raise DescriptionError(f"{path}: {chain['name']}: {word} has no IN or no OUT pin")
                chain["cells"].append(tuple(cell))
            else:
                raise DescriptionError(f"{path}: {chain['name']}: unexpected '{word}'")
        if None in (chain["start"], chain["stop"]) or not chain["cells"]:
            raise DescriptionError(f"{path}: {chain['name']}: no START, STOP or ORDERED list")
        chains.append(chain)
    if len(chains) != int(section.group(1)):
        raise DescriptionError(f"{path}: SCANCHAINS gives {section.group(1)} chains, {len(chains)} are listed")
    return chains


def read_description(path):
    """Return the chain table and the shift drive of the description."""
    table = {}
    holds = {}
    clocks = {}
    cycles = None
    section = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            heading = re.match(r"^\[(.*)\]$", line.strip())
            if heading:
                section = heading.group(1)
                continue
            if section == "chains" and words and words[0].isdigit():
                if len(words) != 6 or not words[5].isdigit():
                    raise DescriptionError(f"{path}:{number}: cannot read chain row '{line.strip()}'")
                index, scan_in, scan_out, clock, edge, length = words
                table[int(index)] = {"scan_in": scan_in, "scan_out": scan_out, "clock": clock, "edge": edge,
                                     "length": int(length)}
            elif section == "shift drive" and len(words) >= 3 and words[1] in ("hold", "clock", "shift"):
                if not words[2].isdigit():
                    raise DescriptionError(f"{path}:{number}: cannot read drive row '{line.strip()}'")
                if words[1] == "hold":
                    holds[words[0]] = int(words[2])
                elif words[1] == "clock":
                    if "in phase" not in line:
                        raise DescriptionError(f"{path}:{number}: {words[0]} is not in phase, which this test cannot drive")
                    clocks[words[0]] = int(words[2])
                else:
                    cycles = int(words[2])
    if not table or not holds or not clocks or cycles is None:
        raise DescriptionError(f"{path}: no chain table, held ports, clocks or shift cycles")
    return table, holds, clocks, cycles


def join_description(chains, table, clocks, cycles):
    """Check the scan DEF against the chain table, and return the chains with their table rows."""
    joined = []
    for chain in chains:
        found = re.match(r"chain_(\d+)$", chain["name"])
        if not found or int(found.group(1)) not in table:
            raise DescriptionError(f"{chain['name']} is not in the chain table")
        row = table[int(found.group(1))]
        if (chain["start"], chain["stop"]) != (row["scan_in"], row["scan_out"]):
            raise DescriptionError(f"{chain['name']}: the scan DEF runs {chain['start']} to {chain['stop']}, "
                                   f"the table {row['scan_in']} to {row['scan_out']}")
        if chain["partition"] != f"{row['clock']}_{row['edge']}":
            raise DescriptionError(f"{chain['name']}: partition {chain['partition']}, the table gives {row['clock']} {row['edge']}")
        if len(chain["cells"]) != row["length"]:
            raise DescriptionError(f"{chain['name']}: the table gives length {row['length']}, "
                                   f"the scan DEF lists {len(chain['cells'])} cells")
        if row["clock"] not in clocks:
            raise DescriptionError(f"{chain['name']}: clock {row['clock']} is not in the shift drive")
        if row["edge"] != "rising":
            raise DescriptionError(f"{chain['name']}: {row['edge']} edge, which this test cannot drive")
        if row["length"] > cycles:
            raise DescriptionError(f"{chain['name']}: length {row['length']} is over the {cycles} shift cycles")
        joined.append(dict(chain, index=int(found.group(1)), **row))
    if len(joined) != len(table):
        raise DescriptionError(f"the chain table has {len(table)} chains, the scan DEF {len(joined)}")
    return joined


def plan_loads(chains, cycles):
    """Return the number of code passes, and for each chain the bits in and expected out of every pass.

    Each cell is given a code, its number across all chains plus one, and pass b loads bit b of the codes, so
    any two cells differ in some pass. A last pass flushes the final load out. A bit passed through an
    inverting cell is inverted, so each position carries the parity of the inverting cells up to it.
    """
    total = sum(len(chain["cells"]) for chain in chains)
    passes = (total + 1).bit_length()
    code = 1
    for chain in chains:
        parity = []
        odd = 0
        for _, _, out_pin in chain["cells"]:
            odd ^= out_pin in INVERTING_OUTPUTS
            parity.append(odd)
        length = len(chain["cells"])
        chain["codes"] = list(range(code, code + length))
        code += length
        chain["loads"] = []
        previous = None
        for load in range(passes + 1):
            values = [(cell_code >> load) & 1 if load < passes else 0 for cell_code in chain["codes"]]
            state = [value ^ parity[position] for position, value in enumerate(values)]
            shifted_in = [0] * cycles
            for position in range(length):
                shifted_in[cycles - 1 - position] = state[position]
            expected_out = []
            for cycle in range(cycles):
                if cycle < length:
                    bit = None if previous is None else previous[length - 1 - cycle]
                else:
                    bit = shifted_in[cycle - length]
                expected_out.append(None if bit is None else bit ^ parity[-1])
            chain["loads"].append((shifted_in, expected_out))
            previous = state
    return passes


def vector(bits):
    """Return a Verilog literal whose bit i is bits[i]; None is x."""
    text = "".join("x" if bit is None else str(bit) for bit in reversed(bits))
    return f"{len(bits)}'b{text}"


def testbench(ports, chains, holds, clocks, cycles, passes, seed):
    generator = random.Random(seed)
    period = next(iter(clocks.values()))
    half = period // 2
    loads = passes + 1
    count = len(chains)
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;"]
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append(f"  {TOP} dut ({', '.join(f'.{name}({name})' for _, name, _ in ports)});")
    lines += [
        f"  reg [{cycles - 1}:0] shifted_in [0:{count * loads - 1}];",
        f"  reg [{cycles - 1}:0] expected_out [0:{count * loads - 1}];",
        f"  integer load, cycle, chain, cell_checks, cell_mismatches, out_checks, out_mismatches;",
        "  reg shift_clock;",
        "  reg expected;",
        "",
        "  task check_cell(input integer load, input actual, input [31:0] code, input string name);",
        "    begin",
        "      expected = code[load];",
        "      cell_checks = cell_checks + 1;",
        "      if (actual !== expected) begin",
        "        cell_mismatches = cell_mismatches + 1;",
        f"        if (cell_mismatches + out_mismatches <= {REPORTED_MISMATCHES})",
        '          $display("scan_shift: %0s is %b, expected %b after load %0d", name, actual, expected, load);',
        "      end",
        "    end",
        "  endtask",
        "",
    ]

    # every cell's state after a load
    lines.append("  task check_cells(input integer load);")
    lines.append("    begin")
    for chain in chains:
        for position, ((name, _, out_pin), code) in enumerate(zip(chain["cells"], chain["codes"])):
            label = f"chain {chain['index']} position {position} {unescape(name)}"
            lines.append(f"      check_cell(load, dut.\\{unescape(name)} .{out_pin}, {code}, \"{label}\");")
    lines += ["    end", "  endtask", ""]

    lines.append("  // shift clock, every clock in phase")
    lines.append("  initial begin")
    lines.append("    shift_clock = 0;")
    lines.append(f"    forever #{half} shift_clock = ~shift_clock;")
    lines.append("  end")
    for clock in clocks:
        lines.append(f"  always @(shift_clock) {clock} = shift_clock;")
    lines += ["", "  initial begin"]
    for slot, chain in enumerate(chains):
        for load, (shifted_in, expected_out) in enumerate(chain["loads"]):
            lines.append(f"    shifted_in[{slot * loads + load}] = {vector(shifted_in)};")
            lines.append(f"    expected_out[{slot * loads + load}] = {vector(expected_out)};")
    free = []
    for direction, name, width in ports:
        if direction != "input" or name in clocks or name == "scan_in":
            continue
        if name in holds:
            lines.append(f"    {name} = {width}'d{holds[name]};")
        else:
            value = generator.getrandbits(width)
            free.append(name)
            lines.append(f"    {name} = {width}'h{value:x};")
    lines.append(f"    scan_in = 0;")
    lines += [
        "    cell_checks = 0;",
        "    cell_mismatches = 0;",
        "    out_checks = 0;",
        "    out_mismatches = 0;",
        "",
        "    // check scan_out and drive scan_in at each falling edge, then the cells after each load",
        "    @(negedge shift_clock);",
        f"    for (load = 0; load < {loads}; load = load + 1) begin",
        f"      for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    ]
    for slot, chain in enumerate(chains):
        port = chain["scan_out"]
        lines += [
            f"        if (expected_out[{slot * loads} + load][cycle] !== 1'bx) begin",
            "          out_checks = out_checks + 1;",
            f"          if ({port} !== expected_out[{slot * loads} + load][cycle]) begin",
            "            out_mismatches = out_mismatches + 1;",
            f"            if (cell_mismatches + out_mismatches <= {REPORTED_MISMATCHES})",
            f'              $display("scan_shift: chain {chain["index"]} {port} is %b, expected %b at cycle %0d of load %0d",',
            f"                {port}, expected_out[{slot * loads} + load][cycle], cycle, load);",
            "          end",
            "        end",
            f"        {chain['scan_in']} = shifted_in[{slot * loads} + load][cycle];",
        ]
    lines += [
        "        @(negedge shift_clock);",
        "      end",
        f"      if (load < {passes}) check_cells(load);",
        f'      $display("scan_shift: load %0d of {loads} shifted, %0d cell and %0d scan_out mismatches so far",',
        "        load + 1, cell_mismatches, out_mismatches);",
        "    end",
        "",
        f'    $display("scan_shift: {count} chains, {loads} loads of {cycles} cycles, %0d cell states and %0d scan_out bits checked, %0d and %0d mismatches",',
        "      cell_checks, out_checks, cell_mismatches, out_mismatches);",
        f"    if (cell_mismatches != 0 || out_mismatches != 0 || cell_checks != {passes * sum(len(c['cells']) for c in chains)})",
        '      $error("scan_shift: FAIL");',
        "    else",
        '      $display("scan_shift: PASS");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", free


def generate(args):
    try:
        chains = read_scan_def(args.scan_def)
        table, holds, clocks, cycles = read_description(args.description)
        chains = join_description(chains, table, clocks, cycles)
        if len(set(clocks.values())) != 1:
            raise DescriptionError(f"clock periods {clocks} differ, which this test cannot drive")
        ports = top_ports(args.netlist, TOP)
        names = {name for _, name, _ in ports}
        for port in list(holds) + list(clocks):
            if port not in names:
                raise DescriptionError(f"the shift drive names {port}, which is no port of {TOP}")
    except (OSError, ValueError, DescriptionError) as error:
        print(f"scan_shift: FAIL: {error}")
        return 1
    lengths = [len(chain["cells"]) for chain in chains]
    print(f"scan_shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} cells, {cycles} cycles a load, "
          f"clocks {', '.join(f'{clock} {period} ps' for clock, period in clocks.items())}")
    passes = plan_loads(chains, cycles)
    print(f"scan_shift: {passes} code loads and a flush load")
    os.makedirs(args.out_dir, exist_ok=True)
    macro_models = [os.path.join(args.macros, name) for name in sorted(os.listdir(args.macros)) if name.endswith(".v")]
    cells = os.path.join(args.out_dir, "cells.v")
    write_cell_models(args.kit_models, ["L", "SL"], defined_modules(macro_models), cells)
    missing = check_models(args.netlist, [cells] + macro_models)
    if missing:
        print(f"scan_shift: FAIL: no model for {', '.join(missing)}")
        return 1
    text, free = testbench(ports, chains, holds, clocks, cycles, passes, args.seed)
    bench = os.path.join(args.out_dir, "scan_shift_tb.sv")
    with open(bench, "w") as output:
        output.write(text)
    write_file_list(os.path.join(args.out_dir, "scan_shift.f"), [cells] + macro_models + [args.netlist, bench])
    print(f"scan_shift: held {', '.join(f'{port}={value}' for port, value in holds.items())}; "
          f"{len(free)} free inputs at random values (seed {args.seed})")
    print(f"scan_shift: wrote {bench}")
    return 0


def judge(args):
    summary = None
    passed = False
    mismatches = []
    try:
        with open(args.log) as log:
            for line in log:
                if re.match(r"scan_shift: \d+ chains", line):
                    summary = line.strip()
                elif " expected " in line and line.startswith("scan_shift: "):
                    mismatches.append(line.strip())
                if line.strip() == "scan_shift: PASS":
                    passed = True
    except OSError as error:
        print(f"scan_shift: FAIL: {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as report:
        report.write((summary or "no summary in the simulation log") + "\n")
        for line in mismatches:
            report.write(line + "\n")
    for line in mismatches[:10]:
        print(line)
    if summary is None or not passed:
        print(f"scan_shift: FAIL: {summary[len('scan_shift: '):] if summary else 'the simulation gave no summary'}")
        return 1
    print(summary)
    print("scan_shift: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--netlist", required=True)
    make.add_argument("--scan-def", required=True, help="scan DEF of the description")
    make.add_argument("--description", required=True, help="chain table and test setup of the description")
    make.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    make.add_argument("--macros", default="macros", help="folder of the project's macro models")
    make.add_argument("--out-dir", default="build/backend/sim")
    make.add_argument("--seed", type=int, default=1)
    check = commands.add_parser("judge")
    check.add_argument("log")
    check.add_argument("--output", default="build/backend/scan_shift.txt")
    args = parser.parse_args()
    return generate(args) if args.command == "generate" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
