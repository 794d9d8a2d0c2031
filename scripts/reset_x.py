#!/usr/bin/env python3
"""Reset test of the canopus_ats netlist in four states.

'generate' writes a testbench that starts the netlist from unknown values, holds both resets with
the clocks running, releases them and checks that no ready or valid output is unknown from then on;
'judge' reads the simulator's log.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import check_models, defined_modules, top_ports, write_cell_models, write_file_list  # noqa: E402

TOP = "canopus_ats"
CORE_HALF_PERIOD_NS = 0.5555
RING_HALF_PERIOD_NS = 5.0
RESET_NS = 60
RUN_NS = 600


def testbench(ports):
    """Return the text of the reset testbench."""
    controls = [name for direction, name, width in ports if direction == "output" and re.search(r"(ready|valid)$", name)]
    if not controls:
        raise ValueError("the netlist has no ready or valid output")
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;"]
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append(f"  {TOP} dut ({', '.join(f'.{name}({name})' for _, name, _ in ports)});")
    lines += [
        "  integer checks, unknown;",
        "  reg released;",
        "",
        "  initial begin",
        "    core_clk = 0;",
        f"    forever #{CORE_HALF_PERIOD_NS} core_clk = ~core_clk;",
        "  end",
        "",
        "  initial begin",
        "    ring_clk = 0;",
        f"    forever #{RING_HALF_PERIOD_NS} ring_clk = ~ring_clk;",
        "  end",
        "",
        "  // check the control outputs at every falling core edge once both resets are released",
        "  always @(negedge core_clk) begin",
        "    if (released) begin",
    ]
    for name in controls:
        lines += [
            "      checks = checks + 1;",
            f"      if ($isunknown({name})) begin",
            "        unknown = unknown + 1;",
            "        if (unknown <= 20)",
            f'          $display("reset_x: {name} is %b at %0t", {name}, $time);',
            "      end",
        ]
    lines += [
        "    end",
        "  end",
        "",
        "  initial begin",
        "    released = 0;",
        "    checks = 0;",
        "    unknown = 0;",
    ]
    for direction, name, width in ports:
        if direction == "input" and name not in ("core_clk", "ring_clk"):
            lines.append(f"    {name} = 0;")
    lines += [
        f"    #{RESET_NS};",
        '    $display("reset_x: releasing both resets at %0t", $time);',
        "    @(negedge ring_clk) ring_rst_n = 1;",
        "    @(negedge core_clk) core_rst_n = 1;",
        "    released = 1;",
        f"    #{RUN_NS};",
        f'    $display("reset_x: {len(controls)} control outputs, %0d checks, %0d unknown", checks, unknown);',
        "    if (unknown != 0 || checks == 0)",
        '      $error("reset_x: FAIL");',
        "    else",
        '      $display("reset_x: PASS");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def generate(args):
    os.makedirs(args.out_dir, exist_ok=True)
    macro_models = [os.path.join(args.macros, name) for name in sorted(os.listdir(args.macros)) if name.endswith(".v")]
    cells = os.path.join(args.out_dir, "cells.v")
    write_cell_models(args.kit_models, ["L", "SL"], defined_modules(macro_models), cells)
    missing = check_models(args.netlist, [cells] + macro_models)
    if missing:
        print(f"reset_x: FAIL: no model for {', '.join(missing)}")
        return 1
    bench = os.path.join(args.out_dir, "reset_x_tb.sv")
    with open(bench, "w") as text:
        text.write(testbench(top_ports(args.netlist, TOP)))
    write_file_list(os.path.join(args.out_dir, "reset_x.f"), [cells] + macro_models + [args.netlist, bench])
    print(f"reset_x: wrote {bench}")
    return 0


def judge(args):
    summary = None
    passed = False
    with open(args.log) as log:
        for line in log:
            if re.match(r"reset_x: \d+ control outputs", line):
                summary = line.strip()
            if line.strip() == "reset_x: PASS":
                passed = True
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as report:
        report.write((summary or "no summary in the simulation log") + "\n")
    if summary is None or not passed:
        print(f"reset_x: FAIL: {summary or 'the simulation gave no summary'}")
        return 1
    print(summary)
    print("reset_x: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--netlist", required=True)
    make.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    make.add_argument("--macros", default="macros", help="folder of the project's macro models")
    make.add_argument("--out-dir", default="build/backend/sim")
    check = commands.add_parser("judge")
    check.add_argument("log")
    check.add_argument("--output", default="build/backend/reset_x.txt")
    args = parser.parse_args()
    return generate(args) if args.command == "generate" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
