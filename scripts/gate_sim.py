"""Shared pieces of the gate-level simulations: cell models, the top's ports and file lists."""

import glob
import os
import re

UNIT = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def defined_modules(paths):
    """Return the names of the modules and primitives that the files define."""
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(match.group(2) for match in UNIT.finditer(source.read()))
    return names


def write_cell_models(kit_dir, flavours, skip, output):
    """Write the kit's cell models for each threshold flavour into one file.

    The kit ships RVT models only, so each flavour is a renamed copy. Primitives are written once, and
    modules named in skip are left to the project's own models.
    """
    units = {}
    for path in sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v"))):
        with open(path) as source:
            for match in UNIT.finditer(source.read()):
                units.setdefault((match.group(1), match.group(2)), match.group(0))
    written = set()
    with open(output, "w") as models:
        models.write("`timescale 1ns/10ps\n")
        for (kind, name), text in units.items():
            if kind == "primitive":
                models.write(text + "\n")
                written.add(name)
        for flavour in flavours:
            for (kind, name), text in units.items():
                if kind != "module":
                    continue
                renamed = name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                if renamed in skip or renamed in written:
                    continue
                models.write("`celldefine\n")
                models.write(text.replace(name, renamed) + "\n")
                models.write("`endcelldefine\n")
                written.add(renamed)
    return written


def top_ports(netlist, top):
    """Return [(direction, name, width)] of the top module in a netlist."""
    with open(netlist) as source:
        text = source.read()
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        raise ValueError(f"{netlist}: no module {top}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, high, low, name in PORT.findall(body):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, name, width))
    return ports


def netlist_masters(netlist):
    """Return the set of module names instantiated in a netlist."""
    with open(netlist) as source:
        return {name for name in INSTANCE.findall(source.read()) if name not in KEYWORDS}


def check_models(netlist, models):
    """Return the masters of the netlist that no model defines."""
    return sorted(netlist_masters(netlist) - defined_modules(models))


def write_file_list(path, files):
    with open(path, "w") as listing:
        listing.write("\n".join(os.path.abspath(name) for name in files) + "\n")
