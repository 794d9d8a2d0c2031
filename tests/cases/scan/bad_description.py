#!/usr/bin/env python3
"""Bad scan descriptions made from a good one."""

import argparse
import os
import re
import shutil
import sys


def chain_cells(lines, chain):
    """Return the line numbers of a chain's ORDERED cells in a scan DEF."""
    start = lines.index(f"  - chain_{chain}\n")
    cells = []
    for number in range(start + 1, len(lines)):
        if lines[number].startswith("  - ") or lines[number].startswith("END SCANCHAINS"):
            break
        if "( IN " in lines[number]:
            cells.append(number)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["swapped", "short", "wrong-instance", "wrong-pin", "swapped-list", "short-list",
                                         "rewired-netlist", "no-spares-used"])
    parser.add_argument("--scan-def")
    parser.add_argument("--description")
    parser.add_argument("--chains", help="stitch stage's chain list")
    parser.add_argument("--netlist", help="final netlist, for rewired-netlist")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    # swap two cells in the stitch stage's own list
    if args.kind == "swapped-list":
        with open(args.chains) as listing:
            lines = listing.readlines()
        start = lines.index(next(line for line in lines if line.startswith("chain 3 ")))
        lines[start + 101], lines[start + 102] = lines[start + 102], lines[start + 101]
        with open(os.path.join(args.out_dir, "scan_chains.txt"), "w") as listing:
            listing.writelines(lines)
        print(f"bad_description: chain 3 positions 100 and 101 swapped in the chain list: {lines[start + 101].strip()}")
        return 0

    # the last cell of chain 16 left out of the stitch stage's own list
    if args.kind == "short-list":
        with open(args.chains) as listing:
            lines = listing.readlines()
        start = lines.index(next(line for line in lines if line.startswith("chain 16 ")))
        words = lines[start].split()
        length = int(words[3])
        print(f"bad_description: chain 16 without its last cell {lines[start + length].strip()} in the chain list")
        del lines[start + length]
        words[3] = str(length - 1)
        lines[start] = " ".join(words) + "\n"
        with open(os.path.join(args.out_dir, "scan_chains.txt"), "w") as listing:
            listing.writelines(lines)
        return 0

    # a scan cell clocked and enabled from the wrong ports, and a clock gate whose test enable skips scan_en
    if args.kind == "rewired-netlist":
        with open(args.chains) as listing:
            first = next(line for line in listing if line.startswith("  ")).strip()
        name = re.sub(r"\\(.)", r"\1", first)
        with open(args.netlist) as source:
            text = source.read()
        spellings = f"(?:{re.escape(chr(92) + name + ' ')}|{re.escape(name + ' ')})"
        cell = re.search(r"^ \w+ " + spellings + r".*?;$", text, re.S | re.M)
        gate = re.search(r"^ ICG\w+ \S+ .*?;$", text, re.S | re.M)
        if not cell or not gate:
            print(f"bad_description: FAIL: {name} or a clock gate not found in {args.netlist}")
            return 1
        rewired_cell = re.sub(r"\.CLK\([^)]*\)", ".CLK(ring_clk)", cell.group(0))
        rewired_cell = re.sub(r"\.SE\([^)]*\)", ".SE(test_mode)", rewired_cell)
        rewired_gate = re.sub(r"\.SE\([^)]*\)", ".SE(test_mode)", gate.group(0))
        text = text.replace(cell.group(0), rewired_cell).replace(gate.group(0), rewired_gate)
        with open(os.path.join(args.out_dir, os.path.basename(args.netlist)), "w") as output:
            output.write(text)
        print(f"bad_description: {first} clocked by ring_clk and enabled by test_mode, "
              f"{gate.group(0).split()[1]} enabled by test_mode")
        return 0

    # the list of spares that the change uses, emptied
    if args.kind == "no-spares-used":
        with open(os.path.join(args.out_dir, "spares_used.txt"), "w") as listing:
            listing.write("# spare master output inputs\n")
        print("bad_description: no spare listed as used")
        return 0

    with open(args.scan_def) as scan:
        lines = scan.readlines()
    with open(args.description) as text:
        table = text.readlines()
    scan_def = os.path.join(args.out_dir, os.path.basename(args.scan_def))
    description = os.path.join(args.out_dir, os.path.basename(args.description))

    # two neighbours of chain 3 in each other's place
    if args.kind == "swapped":
        first, second = chain_cells(lines, 3)[100:102]
        lines[first], lines[second] = lines[second], lines[first]
        print(f"bad_description: chain 3 positions 100 and 101 swapped: {lines[first].split()[0]}, {lines[second].split()[0]}")

    # chain 5 one cell short, its last, in both files
    elif args.kind == "short":
        last = chain_cells(lines, 5)[-1]
        print(f"bad_description: chain 5 without its last cell {lines[last].split()[0]}")
        del lines[last]
        for number, line in enumerate(table):
            words = line.split()
            if len(words) == 6 and words[0] == "5" and words[1] == "scan_in[5]":
                table[number] = re.sub(r"\d+$", str(int(words[5]) - 1), line.rstrip("\n")) + "\n"
                print(f"bad_description: chain 5 length {words[5]} given as {int(words[5]) - 1}")

    # a cell that the layout lacks
    elif args.kind == "wrong-instance":
        number = chain_cells(lines, 0)[1]
        name = lines[number].split()[0]
        lines[number] = lines[number].replace(name, name + "_missing", 1)
        print(f"bad_description: chain 0 position 1 named {name}_missing")

    # a pin that the cell lacks
    elif args.kind == "wrong-pin":
        number = chain_cells(lines, 16)[0]
        lines[number] = lines[number].replace("( IN SI )", "( IN SIN )")
        print(f"bad_description: chain 16 position 0 given pin SIN: {lines[number].strip()}")

    with open(scan_def, "w") as scan:
        scan.writelines(lines)
    with open(description, "w") as text:
        text.writelines(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
