#!/usr/bin/env python3
"""Canopus-ATS router and sign-off timing comparison"""

import argparse
import collections
import hashlib
import json
import sys

WORST = 1000
TOLERANCE_PS = 1.0
CLASSES = ("register to register", "into SRAMs", "out of SRAMs", "ports", "clock-gate enables", "scan paths")


def fail(message):
    print(f"compare_timing: FAIL {message}")
    sys.exit(1)


def read_flow(path):
    ends = collections.defaultdict(dict)
    sinks = collections.defaultdict(dict)
    cells = {}
    mode = None
    ended = False
    print(f"compare_timing: reading {path}")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack" and len(fields) == 7:
            _, corner, side, role, slack, pin, start = fields
            slack = float(slack)
            if pin not in ends[corner] or slack < ends[corner][pin][0]:
                ends[corner][pin] = (slack, start)
        elif kind == "sink" and len(fields) == 5:
            sinks[fields[1]][fields[3]] = float(fields[4])
        elif kind == "cell" and len(fields) == 3:
            cells[fields[1].replace("\\", "")] = fields[2]
        elif kind == "mode" and len(fields) == 2:
            mode = fields[1]
        elif kind == "spef" and len(fields) == 2:
            pass
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            fail(f"{path}:{number}: unparsed line")
    if not ended:
        fail(f"{path} ends early")
    return mode, ends, sinks, cells


def read_signoff(path):
    ends = collections.defaultdict(dict)
    sinks = {}
    ended = False
    print(f"compare_timing: reading {path}")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed slack line")
            side, pin, start = fields[1], fields[5], fields[6]
            slack = float(fields[4])
            if pin not in ends[side] or slack < ends[side][pin][0]:
                ends[side][pin] = (slack, start)
        elif fields[0] == "sink":
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed sink line")
            sinks[fields[2]] = float(fields[3])
        elif fields[0] == "end":
            ended = True
    if not ended:
        fail(f"{path} ends early")
    if not ends["max"] or not ends["min"] or not sinks:
        fail(f"{path} holds no slack or no clock arrival")
    return ends, sinks


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def end_class(pin, start, cells, mode):
    end_cell = cells.get(instance(pin) or "", "")
    start_cell = cells.get(instance(start) or "", "")
    if instance(pin) is None or instance(start) is None:
        return "ports"
    if end_cell.startswith("fake"):
        return "into SRAMs"
    if start_cell.startswith("fake"):
        return "out of SRAMs"
    if end_cell.startswith("ICG"):
        return "clock-gate enables"
    if mode == "shift" and pin.endswith("/SI"):
        return "scan paths"
    return "register to register"


def spread(values):
    if not values:
        return "none", "", ""
    worst = max(values, key=abs)
    return f"{len(values)}", f"{worst:+.2f}", f"{min(values):+.2f} to {max(values):+.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="endpoint file of the router's timer")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the same mode")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, as sign-off read it")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # take sign-off's reports only of this layout
    try:
        inputs = json.load(open(arguments.report))["inputs"]
        digest = hashlib.sha256(open(arguments.def_file, "rb").read()).hexdigest()
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the layout's or sign-off's inputs: {error}")
    if inputs.get(arguments.def_file) != digest:
        fail(f"sign-off's reports in {arguments.report} are not of {arguments.def_file}")

    mode, flow_ends, flow_sinks, cells = read_flow(arguments.flow)
    if mode not in ("func", "shift"):
        fail(f"{arguments.flow} names no mode")
    report = [f"Mode {mode}: router's timer minus sign-off's, ps (positive: the router reads more slack)", ""]
    failures = []

    for corner, scene, side, check in (("SS", "slow", "max", "setup"), ("FF", "fast", "min", "hold")):
        signoff_ends, signoff_sinks = read_signoff(f"{arguments.signoff}/{corner}/sta.tsv")
        ours = flow_ends[scene]
        theirs = signoff_ends[side]
        only_theirs = sorted(set(theirs) - set(ours))
        only_ours = sorted(set(ours) - set(theirs))
        if only_theirs or only_ours:
            failures.append(f"{check} at {corner}: {len(only_theirs)} ends only in sign-off, {len(only_ours)} only in the router's timer")
        ranked = sorted(set(theirs) & set(ours), key=lambda pin: theirs[pin][0])
        worst = set(ranked[:WORST])
        table = collections.defaultdict(lambda: ([], []))
        for pin in ranked:
            difference = (ours[pin][0] - theirs[pin][0]) * 1000
            all_ends, worst_ends = table[end_class(pin, theirs[pin][1], cells, mode)]
            all_ends.append(difference)
            if pin in worst:
                worst_ends.append(difference)
        report.append(f"{check} at {corner}: {len(ranked)} ends, sign-off's worst {theirs[ranked[0]][0] * 1000:+.2f} ps, "
                      f"router's worst {min(ours[pin][0] for pin in ranked) * 1000:+.2f} ps")
        report.append(f"  {'class':22s} {'ends':>6s} {'worst':>8s} {'spread':>18s}   {'in worst ' + str(WORST):>12s} {'worst':>8s} {'spread':>18s}")
        for name in CLASSES:
            if name not in table:
                continue
            all_ends, worst_ends = table[name]
            count, largest, band = spread(all_ends)
            worst_count, worst_largest, worst_band = spread(worst_ends)
            report.append(f"  {name:22s} {count:>6s} {largest:>8s} {band:>18s}   {worst_count:>12s} {worst_largest:>8s} {worst_band:>18s}")
        # The router's session holds both corners, and a port's budget counts from one reference register for
        # both, while sign-off takes the register nearest the mean at each corner. Ports may therefore read
        # less slack in the router's timer, never more.
        off = []
        for pin in worst:
            difference = (ours[pin][0] - theirs[pin][0]) * 1000
            port = end_class(pin, theirs[pin][1], cells, mode) == "ports"
            if difference > TOLERANCE_PS or (not port and difference < -TOLERANCE_PS):
                off.append(pin)
        if off:
            pin = max(off, key=lambda pin: abs(ours[pin][0] - theirs[pin][0]))
            failures.append(f"{check} at {corner}: {len(off)} of the worst {WORST} ends differ by over {TOLERANCE_PS} ps, "
                            f"most at {pin} ({(ours[pin][0] - theirs[pin][0]) * 1000:+.2f} ps)")
        optimistic = [pin for pin in ranked if (ours[pin][0] - theirs[pin][0]) * 1000 > TOLERANCE_PS
                      and end_class(pin, theirs[pin][1], cells, mode) == "ports"]
        if optimistic:
            failures.append(f"{check} at {corner}: {len(optimistic)} ports read over {TOLERANCE_PS} ps more slack in the router's timer")

        # clock arrivals
        arrivals = flow_sinks[scene]
        missing = [pin for pin in signoff_sinks if pin not in arrivals]
        if missing:
            failures.append(f"arrivals at {corner}: {len(missing)} registers have no arrival in the router's timer")
        differences = [(arrivals[pin] - signoff_sinks[pin]) * 1000 for pin in signoff_sinks if pin in arrivals]
        count, largest, band = spread(differences)
        report.append(f"  {'register clock pins':22s} {count:>6s} {largest:>8s} {band:>18s}   (arrival)")
        if differences and abs(float(largest)) > TOLERANCE_PS:
            failures.append(f"arrivals at {corner}: registers differ by up to {largest} ps")
        macros = sorted(pin for pin in arrivals if cells.get(instance(pin), "").startswith("fake"))
        if not macros:
            failures.append(f"arrivals at {corner}: no SRAM clock pin in the router's timer")
        leads = [f"{pin.split('/')[0]} {arrivals[pin] * 1000:.1f}" for pin in macros]
        report.append(f"  SRAM clock arrivals in the router's timer (sign-off lists none), ps: {', '.join(leads)}")
        report.append("")

    for failure in failures:
        report.append(f"FAIL {failure}")
    report.append("compare_timing: " + ("FAIL" if failures else "PASS") + f" ({mode})")
    text = "\n".join(report) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
