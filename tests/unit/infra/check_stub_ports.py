#!/usr/bin/env python3
"""Stub port check"""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path


class CheckError(Exception):
    pass


# elaborate one module and read verilator's tree
def elaborate(module, sources, search, work):
    work.mkdir(parents=True, exist_ok=True)
    output = work / f"{module}.tree.json"
    command = ["verilator", "--json-only", "--json-only-output", str(output), "--Mdir", str(work),
               "--top-module", module, "-Wno-fatal", "-Wno-lint", "-Wno-style"]
    for folder in search:
        command += ["-y", str(folder)]
    command += [str(source) for source in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        raise CheckError(f"verilator timed out on {module}")
    if result.returncode != 0 or not output.is_file():
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])
        raise CheckError(f"verilator could not read {module} from {' '.join(map(str, sources))}\n{tail}")
    return json.loads(output.read_text())


# index every data type of the tree by its address
def collect_types(node, types):
    if isinstance(node, dict):
        if node.get("type", "").endswith("DTYPE") and "addr" in node:
            types[node["addr"]] = node
        for value in node.values():
            collect_types(value, types)
    elif isinstance(node, list):
        for value in node:
            collect_types(value, types)


# spell a port's type as its declaration does, packed ranges outermost first
def type_name(address, types, port):
    dtype = types.get(address)
    if dtype is None:
        raise CheckError(f"no type {address} for port {port}")
    if dtype["type"] == "BASICDTYPE":
        text = dtype.get("keyword", dtype.get("name", ""))
        return f"{text} [{dtype['range']}]" if dtype.get("range") else text
    if dtype["type"] == "PACKARRAYDTYPE" and dtype.get("declRange"):
        inner = type_name(dtype["refDTypep"], types, port)
        keyword, _, ranges = inner.partition(" ")
        return f"{keyword} {dtype['declRange']}{ranges}".strip()
    raise CheckError(f"port {port} has a type that this check does not read ({dtype['type']})")


# list the ports and parameters of a module in declaration order
def interface(tree, module):
    types = {}
    collect_types(tree, types)
    matches = [node for node in tree.get("modulesp", []) if node.get("type") == "MODULE" and node.get("name") == module]
    if len(matches) != 1:
        raise CheckError(f"{len(matches)} modules named {module} in verilator's tree")
    ports = []
    parameters = []
    for statement in matches[0].get("stmtsp", []):
        if statement.get("type") != "VAR":
            continue
        if statement.get("varType") == "PORT":
            ports.append((statement["name"], statement.get("direction", "NONE").lower(),
                          type_name(statement["dtypep"], types, statement["name"])))
        elif statement.get("varType") == "GPARAM":
            parameters.append(statement["name"])
    if not ports:
        raise CheckError(f"no ports found in {module}")
    return ports, parameters


# give one line for each difference
def compare(unit, stub):
    unit_ports, unit_parameters = unit
    stub_ports, stub_parameters = stub
    faults = []
    unit_by_name = {name: (direction, dtype) for name, direction, dtype in unit_ports}
    stub_by_name = {name: (direction, dtype) for name, direction, dtype in stub_ports}
    for name, direction, dtype in unit_ports:
        if name not in stub_by_name:
            faults.append(f"port {name} ({direction} {dtype}) missing from the stub")
        elif stub_by_name[name] != (direction, dtype):
            faults.append(f"port {name} is {' '.join(stub_by_name[name])} in the stub, {direction} {dtype} in the unit")
    for name, direction, dtype in stub_ports:
        if name not in unit_by_name:
            faults.append(f"port {name} ({direction} {dtype}) of the stub is not in the unit")
    shared = [name for name, _, _ in unit_ports if name in stub_by_name]
    if not faults and shared != [name for name, _, _ in stub_ports]:
        faults.append("ports in another order than the unit's")
    if unit_parameters != stub_parameters:
        faults.append(f"parameters {stub_parameters} in the stub, {unit_parameters} in the unit")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare each stub's ports with those of the unit that it stands for.")
    parser.add_argument("--rtl", required=True, type=Path, help="folder of the units and canopus_pkg.sv")
    parser.add_argument("--macros", required=True, type=Path, help="folder of the cell and memory models")
    parser.add_argument("stubs", nargs="+", type=Path)
    arguments = parser.parse_args()

    package = arguments.rtl / "canopus_pkg.sv"
    failed = 0
    with tempfile.TemporaryDirectory(prefix="stub_ports_") as folder:
        work = Path(folder)
        for stub in arguments.stubs:
            try:
                if not stub.is_file():
                    raise CheckError(f"no stub {stub}")
                # find the unit that the stub stands for
                names = re.findall(r"^\s*module\s+(\w+)", stub.read_text(), re.MULTILINE)
                if len(names) != 1:
                    raise CheckError(f"{stub} holds {len(names)} modules, not one")
                module = names[0]
                unit_file = arguments.rtl / f"{module}.sv"
                if not unit_file.is_file() or not package.is_file():
                    raise CheckError(f"no {unit_file} or {package}")
                # compare the two elaborated interfaces
                print(f"stub_ports: {stub.name} against {unit_file}", flush=True)
                unit = interface(elaborate(module, [package, unit_file], [arguments.rtl, arguments.macros],
                                           work / "unit"), module)
                stub_interface = interface(elaborate(module, [package, stub], [], work / "stub"), module)
                faults = compare(unit, stub_interface)
            except (CheckError, OSError, ValueError, KeyError) as error:
                print(f"stub_ports: FAIL {stub}: {error}")
                failed += 1
                continue
            for fault in faults:
                print(f"stub_ports: FAIL {module}: {fault}")
            if faults:
                failed += 1
            else:
                print(f"stub_ports: {module}: {len(unit[0])} ports and {len(unit[1])} parameters match")

    if failed:
        print(f"stub_ports: FAIL {failed} of {len(arguments.stubs)} stubs differ from their units or could not be read")
        return 1
    print(f"stub_ports: PASS {len(arguments.stubs)} stubs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
