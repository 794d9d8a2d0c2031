#!/usr/bin/env python3
"""SPEF totals of two extractions"""

import sys


def read(path):
    names = {}
    nets = {}
    net = None
    section = None
    print(f"spef_totals: reading {path}")
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            section = "names"
            continue
        if section == "names" and line.startswith("*") and line[1:2].isdigit():
            key, name = line.split(None, 1)
            names[key] = name.strip().replace("\\", "")
            continue
        if line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], fields[1])
            nets[net] = [float(fields[2]), 0.0, 0.0]
            section = None
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = None
        elif net and section in ("cap", "res"):
            fields = line.split()
            if len(fields) == 4:
                nets[net][1 if section == "res" else 2] += float(fields[3])
    if not nets:
        print(f"spef_totals: FAIL no nets in {path}")
        sys.exit(1)
    return nets


first, second = read(sys.argv[1]), read(sys.argv[2])
common = [net for net in first if net in second]
if len(common) != len(first) or len(common) != len(second):
    print(f"spef_totals: FAIL the files hold {len(first)} and {len(second)} nets, {len(common)} in both")
    sys.exit(1)
for index, label in ((0, "capacitance (pF)"), (1, "resistance (ohm)"), (2, "coupling (pF)")):
    a = sum(first[net][index] for net in common)
    b = sum(second[net][index] for net in common)
    print(f"spef_totals: {label}: {a:.4g} against {b:.4g}, ratio {a / b:.4f}")
net = max(common, key=lambda net: abs(first[net][0] - second[net][0]))
print(f"spef_totals: largest difference on {net}: {first[net][0] * 1000:.2f} fF and {first[net][1]:.1f} ohm "
      f"against {second[net][0] * 1000:.2f} fF and {second[net][1]:.1f} ohm")
