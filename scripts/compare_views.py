#!/usr/bin/env python3
"""Hand-off view comparison"""

import argparse
import concurrent.futures
import csv
import fnmatch
import os
import subprocess
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
CHECKS = ("setup", "hold")

# A positive difference means the view reads more slack than sign-off's constraints.
MODEL_OPTIMISM = 2.0
MODEL_PESSIMISM = 15.0
WRITTEN_TOLERANCE = 2.0
TOGETHER_TOLERANCE = 0.05

# Scan ports are compared in both modes. In func the model still holds the setup and hold checks of
# scan_in at the scan flops' SI pins, and scan_out is held low by test_mode.
SCAN_PORTS = ("scan_in[[]*", "scan_out[[]*", "scan_en")
MODES = ("func", "shift")

# Rows PORT@CLOCK time a port's checks at one clock's registers, with the checks that must have a path.
# In shift mode scan_en has a budget against each clock. Each reset is bounded into its synchronizer,
# where it has a recovery check and, as the constraints make its hold false, no removal.
# Rows PORT@LAUNCH>CAPTURE time the budget against one clock into the other clock's registers. Those
# paths fall under the crossings' bounds, which leave them no hold check.
RESET_ROWS = {"core_rst_n@core_clk": ("setup",), "ring_rst_n@ring_clk": ("setup",)}
CLOCK_ROWS = {
    "func": RESET_ROWS,
    "shift": {"scan_en@core_clk": CHECKS, "scan_en@ring_clk": CHECKS, "scan_en@ring_clk>core_clk": ("setup",),
              "scan_en@core_clk>ring_clk": ("setup",), **RESET_ROWS},
}


def fail(message):
    print(f"compare_views: FAIL: {message}")
    sys.exit(1)


def run_session(task, args):
    part, mode, corner = task
    names = CORNERS if corner == "all" else (corner,)
    pattern = args.out / f"{part}_{mode}_{'all_' if corner == 'all' else ''}CORNER.csv"
    outputs = {name: Path(str(pattern).replace("CORNER", name)) for name in names}
    log = args.out / f"{part}_{mode}_{corner}.log"
    environment = dict(os.environ, VIEW_PART=part, VIEW_MODE=mode, VIEW_CORNER=corner,
                       VIEW_DIR=str(args.views), VIEW_OUTPUT=str(pattern),
                       VIEW_SOURCE_SDC=str(args.source_sdc), VIEW_CLOCK_ROWS=" ".join(CLOCK_ROWS[mode]))
    if args.together:
        environment.update(VIEW_SDC_CORNER="ss")
    for output in outputs.values():
        if output.exists():
            output.unlink()
    with open(log, "w") as stream:
        status = subprocess.run([args.sta, "-threads", str(args.threads), "-exit", str(args.script)],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    return task, status, outputs, log


def read_slacks(path):
    slacks = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["port", *CHECKS]:
            fail(f"{path}: header {reader.fieldnames}")
        for row in reader:
            values = {}
            for check in CHECKS:
                text = row[check]
                if text in ("none", "held"):
                    values[check] = text
                    continue
                try:
                    values[check] = float(text)
                except ValueError:
                    fail(f"{path}: {row['port']} has {check} slack '{text}'")
            slacks[row["port"]] = values
    if not slacks:
        fail(f"{path} lists no port")
    return slacks


def check_clock_rows(key, slacks):
    """Fail unless the table has each row of its mode's clocks with a slack for each check that needs one.

    A model alone that lacks a check is left to the comparison, which lists it as a miss against the netlist.
    """
    for row, checks in CLOCK_ROWS[key[1]].items():
        if row not in slacks:
            fail(f"{' '.join(key)}: no row {row}")
        for check in checks:
            if key[0] != "model" and not isinstance(slacks[row][check], float):
                fail(f"{' '.join(key)}: {row} has {check} slack '{slacks[row][check]}'")


def compare(name, view, source, low, high, skipped=()):
    """Return the worst differences of each check and the list of misses."""
    misses = []
    worst = {}
    if set(view) != set(source):
        fail(f"{name}: the views list different ports, {sorted(set(view) ^ set(source))[:5]}")
    for check in CHECKS:
        lowest = highest = None
        for port in sorted(source):
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in skipped):
                continue
            a = view[port][check]
            b = source[port][check]
            if isinstance(a, str) or isinstance(b, str):
                # a port held constant has no path, as one without any
                if {a, b} != {"none", "held"} and a != b:
                    misses.append(f"{name} {check} {port}: {a} against {b}")
                continue
            difference = a - b
            if lowest is None or difference < lowest[0]:
                lowest = (difference, port, a, b)
            if highest is None or difference > highest[0]:
                highest = (difference, port, a, b)
            if difference > high or difference < -low:
                misses.append(f"{name} {check} {port}: {a:.2f} ps against {b:.2f} ps ({difference:+.2f})")
        if lowest is None:
            fail(f"{name}: no port has {check} slack in both views")
        worst[check] = (lowest, highest)
    return worst, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--source-sdc", type=Path, required=True, help="source constraints")
    parser.add_argument("--out", type=Path, required=True, help="folder for the sessions' tables and logs")
    parser.add_argument("--script", type=Path, default=Path(__file__).with_name("port_slack.tcl"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--together", action="store_true",
                        help="time the netlist at the three corners of one session against each alone")
    args = parser.parse_args()

    # check the inputs
    top = "canopus_ats"
    needed = [f"{top}.v", args.source_sdc]
    for mode in args.modes:
        if mode not in MODES:
            fail(f"unknown mode {mode}")
    for corner in args.corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
        needed.append(f"{top}_{corner}.spef")
        for mode in args.modes:
            # the func model and its constraints keep the names of earlier releases
            model = top if mode == "func" else f"{top}_{mode}"
            model_sdc = f"{top}_model" if mode == "func" else f"{top}_model_{mode}"
            needed += [f"{model}_{corner}.lib", f"{model_sdc}_{corner}.sdc", f"{top}_{mode}_{corner}.sdc"]
    for name in needed:
        path = args.views / name if isinstance(name, str) else name
        if not path.is_file():
            fail(f"missing {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    # time every port in each view
    # Each corner is timed in a session of its own. With --together, the netlist and the model of
    # each mode are timed instead under the constraints written at SS, at the three corners of one
    # session and at each alone.
    if args.together:
        tasks = [(part, mode, corner) for part in ("written", "model") for mode in args.modes
                 for corner in ("all", *args.corners)]
    else:
        tasks = [(part, mode, corner) for corner in args.corners for mode in args.modes
                 for part in ("model", "written", "source")]
    print(f"compare_views: {len(tasks)} timing sessions, {args.jobs} at a time")
    tables = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for task, status, outputs, log in pool.map(lambda task: run_session(task, args), tasks):
            part, mode, corner = task
            for name, output in outputs.items():
                if status != 0 or not output.is_file():
                    fail(f"{' '.join(task)} session ended with status {status}, see {log}")
                key = (part if corner != "all" else f"together {part}", mode, name)
                tables[key] = read_slacks(output)
                check_clock_rows(key, tables[key])
                print(f"compare_views: {key[0]} {mode} at {name.upper()}, {len(tables[key])} ports")

    # compare each view with the source constraints
    misses = []
    rows = []
    comparisons = []
    if args.together:
        for corner in args.corners:
            for part in ("model", "written"):
                for mode in args.modes:
                    comparisons.append((corner, f"{part} {mode} x3", tables[(f"together {part}", mode, corner)],
                                        tables[(part, mode, corner)], TOGETHER_TOLERANCE, TOGETHER_TOLERANCE, ()))
    else:
        for corner in args.corners:
            for mode in args.modes:
                comparisons.append((corner, f"model {mode}", tables[("model", mode, corner)],
                                    tables[("source", mode, corner)], MODEL_PESSIMISM, MODEL_OPTIMISM, ()))
            for mode in args.modes:
                comparisons.append((corner, f"written {mode}", tables[("written", mode, corner)],
                                    tables[("source", mode, corner)], WRITTEN_TOLERANCE, WRITTEN_TOLERANCE, ()))
    for corner, name, view, reference, low, high, skipped in comparisons:
        worst, found = compare(f"{name} {corner.upper()}", view, reference, low, high, skipped)
        misses += found
        for check in CHECKS:
            lowest, highest = worst[check]
            rows.append([name, corner.upper(), check, f"{lowest[0]:+.2f}", lowest[1], f"{highest[0]:+.2f}",
                         highest[1], "pass" if not any(m.startswith(f"{name} {corner.upper()} {check} ")
                                                       for m in found) else "FAIL"])

    # report
    header = ["view", "corner", "check", "lowest", "port", "highest", "port", "result"]
    with open(args.out / "comparison.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)
    print(f"compare_views: slack of the view less slack of the reference, in ps; the model may read "
          f"{MODEL_OPTIMISM:.0f} ps more and {MODEL_PESSIMISM:.0f} ps less, the written constraints "
          f"{WRITTEN_TOLERANCE:.0f} ps either way")
    for row in rows:
        print("compare_views: {:<16} {:<3} {:<6} lowest {:>8} {:<20} highest {:>8} {:<20} {}".format(*row))

    # rows of each clock
    for corner, name, view, reference, low, high, skipped in comparisons:
        mode = name.split()[1]
        for row in CLOCK_ROWS[mode]:
            differences = []
            for check in CHECKS:
                a = view[row][check]
                b = reference[row][check]
                if isinstance(a, float) and isinstance(b, float):
                    differences.append(f"{check} {a:.2f} against {b:.2f} ({a - b:+.2f})")
                else:
                    differences.append(f"{check} {a} against {b}")
            print(f"compare_views: {name} {corner.upper()} {row}: {', '.join(differences)}")

    if not args.together:
        for mode in args.modes:
            source = tables[("source", mode, args.corners[0])]
            scan = [port for port in source if any(fnmatch.fnmatchcase(port, pattern) for pattern in SCAN_PORTS)]
            timed = [port for port in scan if any(isinstance(source[port][check], float) for check in CHECKS)]
            print(f"compare_views: {mode} model compared at {len(scan)} scan ports, {len(timed)} of them with a "
                  f"timed path in {mode} mode")
    with open(args.out / "misses.txt", "w") as stream:
        stream.writelines(f"{miss}\n" for miss in misses)
    if misses:
        for miss in misses[:20]:
            print(f"compare_views: miss: {miss}")
        fail(f"{len(misses)} port checks outside the tolerance")
    print("compare_views: PASS")


if __name__ == "__main__":
    main()
