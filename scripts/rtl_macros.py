#!/usr/bin/env python3
"""Macro masters of the RTL."""

import argparse
import os
import re
import sys

KEYWORDS = set("""
    always always_comb always_ff always_latch and assert assign assume automatic begin case casex casez cover
    default disable else end endcase endfunction endgenerate endmodule endtask for foreach forever function generate
    genvar if iff import initial inout input int integer localparam logic module nand negedge nor not or output
    parameter posedge property repeat return sequence signed task typedef unique unsigned while wire xor
""".split())
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
INSTANCE = re.compile(r"(?<![\w.$])([A-Za-z_]\w*)\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)?\(")


def preprocess(text, defines):
    """Return the text with comments and the branches of false conditions blanked."""
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    kept = []
    stack = []
    for line in text.split("\n"):
        words = line.split()
        directive = words[0] if words else ""
        if directive in ("`ifdef", "`ifndef"):
            wanted = (words[1] in defines) == (directive == "`ifdef")
            stack.append([wanted, wanted])
        elif directive == "`elsif":
            entry = stack[-1]
            entry[0] = not entry[1] and words[1] in defines
            entry[1] = entry[1] or entry[0]
        elif directive == "`else":
            stack[-1][0] = not stack[-1][1]
        elif directive == "`endif":
            stack.pop()
        elif all(entry[0] for entry in stack):
            if directive == "`define":
                defines.add(words[1])
            kept.append(line)
            continue
        kept.append("")
    if stack:
        raise ValueError("an `ifdef without its `endif")
    return "\n".join(kept)


def read_modules(paths, defines):
    """Return {module: [instantiated type]} of the RTL files."""
    modules = {}
    for path in paths:
        text = preprocess(open(path).read(), defines)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            types = []
            for instance in INSTANCE.finditer(match.group(2)):
                kind, name = instance.groups()
                if kind not in KEYWORDS and name not in KEYWORDS:
                    types.append(kind)
            modules[match.group(1)] = types
    return modules


def lef_macros(path):
    """Return {macro: (class, width, height)} of a LEF file."""
    macros = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = ["", 0.0, 0.0]
        elif name and words[0] == "CLASS" and not macros[name][0]:
            macros[name][0] = words[1]
        elif name and words[0] == "SIZE":
            macros[name][1:] = [float(words[1]), float(words[3])]
        elif name and words[0] == "END" and words[1:] == [name]:
            name = None
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="RTL files of the part")
    parser.add_argument("--top", required=True)
    parser.add_argument("--define", action="append", default=[], help="a Verilog define of the part")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    # walk the hierarchy from the top
    try:
        modules = read_modules(args.sources, set(args.define))
    except (OSError, ValueError, IndexError) as error:
        print(f"rtl_macros: FAIL: cannot read the RTL: {error}", file=sys.stderr)
        return 1
    if args.top not in modules:
        print(f"rtl_macros: FAIL: no module {args.top} in the RTL", file=sys.stderr)
        return 1
    boxes = {}
    pending = [args.top]
    seen = set()
    while pending:
        module = pending.pop()
        if module in seen:
            continue
        seen.add(module)
        for kind in modules[module]:
            if kind in modules:
                pending.append(kind)
            else:
                boxes.setdefault(kind, module)

    # sort the boxes into standard cells and macros
    # Each macro needs its own LEF, as a block, and its Liberty in the kit.
    cells = {}
    try:
        for name in CELL_LEFS:
            cells.update(lef_macros(os.path.join(args.platform, "lef", name)))
    except OSError as error:
        print(f"rtl_macros: FAIL: cannot read the standard cells: {error}", file=sys.stderr)
        return 1
    macros = {}
    failures = []
    for kind, parent in sorted(boxes.items()):
        if kind in cells:
            continue
        lef = os.path.join(args.platform, "lef", f"{kind}.lef")
        liberty = os.path.join(args.platform, "lib", "NLDM", f"{kind}.lib")
        found = lef_macros(lef).get(kind) if os.path.isfile(lef) else None
        if found is None or found[0] != "BLOCK":
            failures.append(f"{kind}, instantiated in {parent}, has no block LEF {lef}")
        elif not os.path.isfile(liberty):
            failures.append(f"{kind}, instantiated in {parent}, has no Liberty {liberty}")
        else:
            macros[kind] = found[1] * found[2]
    if not macros and not failures:
        failures.append(f"{args.top} instantiates no macro")
    for failure in failures:
        print(f"rtl_macros: FAIL: {failure}", file=sys.stderr)
    if failures:
        return 1

    # print the largest first, the order in which the flow reads their views
    print(" ".join(sorted(macros, key=lambda kind: (-macros[kind], kind))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
