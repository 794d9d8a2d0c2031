#!/usr/bin/env python3
"""Build prerequisites"""

import argparse
import importlib.metadata
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--requirements", required=True, help="pinned Python packages")
    parser.add_argument("--tools", nargs="*", default=[], help="commands that must be on PATH")
    args = parser.parse_args()

    # read the pins
    pins = []
    with open(args.requirements) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.fullmatch(r"([A-Za-z0-9_.-]+)==([A-Za-z0-9_.+-]+)", line)
            if not match:
                print(f"prerequisites: FAIL: {args.requirements} line {number} is not NAME==VERSION: {line}")
                return 1
            pins.append(match.groups())
    if not pins:
        print(f"prerequisites: FAIL: {args.requirements} pins no package")
        return 1

    # check packages and commands
    missing = []
    for name, version in pins:
        try:
            found = importlib.metadata.version(name)
        except importlib.metadata.PackageNotFoundError:
            missing.append(f"Python package {name}=={version} is not installed for {sys.executable}")
            continue
        if found != version:
            missing.append(f"Python package {name} is {found}, the project pins {version}")
    for tool in args.tools:
        if shutil.which(tool) is None:
            missing.append(f"command {tool} is not on PATH")
    for line in missing:
        print(f"prerequisites: {line}")
    if missing:
        print(f"prerequisites: FAIL: install with 'python3 -m pip install -r {args.requirements}' and put the "
              f"tools on PATH")
        return 1
    print(f"prerequisites: {len(pins)} Python packages and {len(args.tools)} commands found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
