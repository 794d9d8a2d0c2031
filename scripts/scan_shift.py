#!/usr/bin/env python3
"""Scan shift test of the canopus_ats netlist.

'generate' writes a testbench that flushes a random pattern through every chain of the stitch
stage's chain list and checks it at scan_out; 'judge' reads the simulator's log.
"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import check_models, top_ports, write_cell_models, write_file_list, defined_modules  # noqa: E402

TOP = "canopus_ats"
PATTERN_BITS = 64


def read_chains(path):
    """Return [(index, clock, length)] from the chain list."""
    chains = []
    members = 0
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append((int(words[1]), words[2], int(words[3])))
            else:
                members += 1
    if sum(length for _, _, length in chains) != members:
        raise ValueError(f"{path}: chain lengths add to {sum(c[2] for c in chains)}, but {members} flops are listed")
    return chains


def testbench(ports, chains, seed):
    """Return the text of the shift testbench."""
    generator = random.Random(seed)
    longest = max(length for _, _, length in chains)
    cycles = longest + PATTERN_BITS + 1
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append(f"  {TOP} dut ({', '.join(f'.{name}({name})' for _, name, _ in ports)});")
    lines += [
        f"  reg [{PATTERN_BITS - 1}:0] pattern [0:{len(chains) - 1}];",
        f"  integer length [0:{len(chains) - 1}];",
        "  integer cycle, chain, bit_index, checked, mismatches;",
        "  reg expected;",
        "",
        "  // run both clocks at the shift period",
        "  initial begin",
        "    core_clk = 0;",
        "    ring_clk = 0;",
        "    forever begin",
        "      #5 core_clk = ~core_clk;",
        "      ring_clk = core_clk;",
        "    end",
        "  end",
        "",
        "  initial begin",
    ]
    for index, _, length in chains:
        bits = generator.getrandbits(PATTERN_BITS)
        lines.append(f"    pattern[{index}] = {PATTERN_BITS}'h{bits:0{PATTERN_BITS // 4}x};")
        lines.append(f"    length[{index}] = {length};")
    for direction, name, width in ports:
        if direction == "input" and name not in ("core_clk", "ring_clk"):
            lines.append(f"    {name} = 0;")
    lines += [
        "    core_rst_n = 1;",
        "    ring_rst_n = 1;",
        "    test_mode = 1;",
        "    scan_en = 1;",
        "    checked = 0;",
        "    mismatches = 0;",
        "",
        "    // shift in at the falling edge, check before the rising edge",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge core_clk);",
        f"      for (chain = 0; chain < {len(chains)}; chain = chain + 1) begin",
        "        bit_index = cycle - length[chain];",
        f"        if (bit_index >= 0 && bit_index < {PATTERN_BITS}) begin",
        "          // Each scan flop passes its inverted output on, so a chain of odd length inverts.",
        "          expected = pattern[chain][bit_index] ^ length[chain][0];",
        "          checked = checked + 1;",
        "          if (scan_out[chain] !== expected) begin",
        "            mismatches = mismatches + 1;",
        "            if (mismatches <= 20)",
        '              $display("scan_shift: chain %0d bit %0d is %b, expected %b", chain, bit_index, scan_out[chain], expected);',
        "          end",
        "        end",
        f"        scan_in[chain] = (cycle < {PATTERN_BITS}) ? pattern[chain][cycle] : 1'b0;",
        "      end",
        "      if (cycle % 500 == 0)",
        f'        $display("scan_shift: cycle %0d of {cycles}", cycle);',
        "    end",
        "",
        f'    $display("scan_shift: {len(chains)} chains, %0d bits checked, %0d mismatches", checked, mismatches);',
        f"    if (mismatches != 0 || checked != {len(chains) * PATTERN_BITS})",
        '      $error("scan_shift: FAIL");',
        "    else",
        '      $display("scan_shift: PASS");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def generate(args):
    chains = read_chains(args.chains)
    print(f"scan_shift: {len(chains)} chains of {min(c[2] for c in chains)} to {max(c[2] for c in chains)} flops")
    os.makedirs(args.out_dir, exist_ok=True)
    macro_models = [os.path.join(args.macros, name) for name in sorted(os.listdir(args.macros)) if name.endswith(".v")]
    cells = os.path.join(args.out_dir, "cells.v")
    write_cell_models(args.kit_models, ["L", "SL"], defined_modules(macro_models), cells)
    missing = check_models(args.netlist, [cells] + macro_models)
    if missing:
        print(f"scan_shift: FAIL: no model for {', '.join(missing)}")
        return 1
    ports = top_ports(args.netlist, TOP)
    bench = os.path.join(args.out_dir, "scan_shift_tb.sv")
    with open(bench, "w") as text:
        text.write(testbench(ports, chains, args.seed))
    write_file_list(os.path.join(args.out_dir, "scan_shift.f"), [cells] + macro_models + [args.netlist, bench])
    print(f"scan_shift: wrote {bench}")
    return 0


def judge(args):
    summary = None
    passed = False
    with open(args.log) as log:
        for line in log:
            if re.match(r"scan_shift: \d+ chains", line):
                summary = line.strip()
            if line.strip() == "scan_shift: PASS":
                passed = True
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as report:
        report.write((summary or "no summary in the simulation log") + "\n")
    if summary is None or not passed:
        print(f"scan_shift: FAIL: {summary or 'the simulation gave no summary'}")
        return 1
    print(f"{summary}")
    print("scan_shift: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--netlist", required=True)
    make.add_argument("--chains", required=True)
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
