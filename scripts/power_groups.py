#!/usr/bin/env python3
"""Power groups of canopus_ats"""

import argparse
import json
import math
import os
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["SRAMs", "clock tree", "registers", "hold buffers", "combinational logic", "physical cells"]
TOLERANCE = 0.001

SRAM_MASTERS = ("fakeram", "fakeregfile")
CLOCK_NAMES = ("clkbuf", "clk_feeder", "clk_macro")
CLOCK_GATE_MASTERS = ("ICG",)
REGISTER_MASTERS = ("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL")
PHYSICAL_MASTERS = ("FILLER", "DECAP", "TAPCELL")
PHYSICAL_NAMES = ("PHY_EDGE_ROW", "TAP_TAPCELL")


class Failure(Exception):
    pass


def read_instances(path):
    """Return the rows of a per-instance power table, powers in W."""
    try:
        with open(path, newline="") as stream:
            text = stream.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}") from None

    # A file cut short mid-write ends without a newline, and its last row can still parse.
    if not text:
        raise Failure(f"{path}: empty file")
    if not text.endswith("\n"):
        raise Failure(f"{path}: last line has no newline, so the file looks truncated")

    lines = text.split("\n")[:-1]
    header = lines[0].rstrip("\r").split("\t")
    if header != HEADER:
        raise Failure(f"{path}: header is '{' '.join(header)}', expected '{' '.join(HEADER)}'")

    rows = []
    names = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.rstrip("\r").split("\t")
        if len(fields) != len(HEADER):
            raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}: {line!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed number in {line!r}") from None
        if not all(math.isfinite(value) for value in values):
            raise Failure(f"{path}:{number}: non-finite power in {line!r}")
        if fields[0] in names:
            raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
        names.add(fields[0])
        rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_figure(figures, path, key):
    value = figures.get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise Failure(f"{path}: figures.{key} missing or not a number")
    return float(value)


def read_report(path):
    """Return the total and SRAM power in mW from sign-off's report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON: {error}") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures section")
    return read_figure(figures, path, "power_mw"), read_figure(figures, path, "macro_power_mw")


def group_of(name, cell):
    if cell.startswith(SRAM_MASTERS):
        return "SRAMs"
    if cell.startswith(PHYSICAL_MASTERS) or name.startswith(PHYSICAL_NAMES):
        return "physical cells"
    if name.startswith(CLOCK_NAMES) or cell.startswith(CLOCK_GATE_MASTERS):
        return "clock tree"
    if cell.startswith(REGISTER_MASTERS):
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    return "combinational logic"


def split(rows):
    """Return each group's count and its internal, switching, leakage and total mW, and any powered physical cells."""
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    powered = []
    for name, cell, *values in rows:
        group = group_of(name, cell)

        # A physical cell with power is counted as logic so that the totals still add up.
        if group == "physical cells" and any(values):
            powered.append((name, cell, values[3]))
            group = "combinational logic"

        entry = sums[group]
        entry[0] += 1
        for index, value in enumerate(values, start=1):
            entry[index] += 1000.0 * value
    return sums, powered


def check(sums, power_mw, macro_mw, label):
    """Return the failures of a split against sign-off's figures."""
    failures = []
    total_mw = sum(entry[4] for entry in sums.values())
    if abs(total_mw - power_mw) > TOLERANCE * power_mw:
        failures.append(f"{label}: instances add up to {total_mw:.3f} mW, report's power_mw is {power_mw:.3f} mW "
                        f"({100.0 * (total_mw - power_mw) / power_mw:+.2f}%, limit {100 * TOLERANCE:.1f}%)")
    sram_mw = sums["SRAMs"][4]
    if abs(sram_mw - macro_mw) > TOLERANCE * macro_mw:
        failures.append(f"{label}: SRAM instances add up to {sram_mw:.3f} mW, report's macro_power_mw is "
                        f"{macro_mw:.3f} mW ({100.0 * (sram_mw - macro_mw) / macro_mw:+.2f}%, "
                        f"limit {100 * TOLERANCE:.1f}%)")
    return failures


def change(before, after):
    if before == 0:
        return "-" if after == 0 else "new"
    return f"{100.0 * (after - before) / before:+.1f}%"


def power_table(sums, powered):
    total = [sum(entry[index] for entry in sums.values()) for index in range(5)]
    cells = [total[index] - sums["SRAMs"][index] for index in range(5)]
    lines = [f"{'group':<30} {'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}",
             f"{'':<30} {'':>9} {'(mW)':>9} {'(mW)':>9} {'(mW)':>9} {'(mW)':>9} {'':>7}"]
    rule = "-" * len(lines[0])

    def row(group, count, internal, switching, leakage, power):
        share = 100.0 * power / total[4] if total[4] else 0.0
        return (f"{group:<30} {count:>9} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} {power:>9.3f} "
                f"{share:>6.1f}%")

    lines.append(rule)
    lines.extend(row(group, *entry) for group, entry in sums.items())
    lines.append(rule)
    lines.append(row("all instances", *total))
    lines.append(row("standard cells and clock tree", *cells))
    if powered:
        lines.append("")
        lines.append(f"Physical cells with power, counted in combinational logic ({len(powered)}):")
        lines.extend(f"  {name} ({cell}) {1000.0 * power:.6f} mW" for name, cell, power in powered)
    return lines


def comparison_table(before, after):
    def rows(sums):
        total = [sum(entry[index] for entry in sums.values()) for index in (0, 4)]
        cells = [total[0] - sums["SRAMs"][0], total[1] - sums["SRAMs"][4]]
        return [*((group, entry[0], entry[4]) for group, entry in sums.items()),
                ("all instances", *total), ("standard cells and clock tree", *cells)]

    lines = [f"{'group':<30} {'before':>9} {'after':>9} {'change':>8} {'before':>9} {'after':>9} {'change':>8}",
             f"{'':<30} {'(mW)':>9} {'(mW)':>9} {'':>8} {'(count)':>9} {'(count)':>9} {'':>8}"]
    rule = "-" * len(lines[0])
    lines.append(rule)
    for (group, count_before, mw_before), (_, count_after, mw_after) in zip(rows(before), rows(after)):
        if group == "all instances":
            lines.append(rule)
        lines.append(f"{group:<30} {mw_before:>9.3f} {mw_after:>9.3f} {change(mw_before, mw_after):>8} "
                     f"{count_before:>9} {count_after:>9} {change(count_before, count_after):>8}")
    return lines


def read_added_power(path):
    """Return {master: mW} that the limits' [power] table adds to each instance of a macro."""
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}") from None
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: not TOML: {error}") from None
    added = limits.get("power", {}).get("macro_mw", {})
    if not isinstance(added, dict) or not all(isinstance(value, (int, float)) for value in added.values()):
        raise Failure(f"{path}: power.macro_mw is not a table of numbers")
    return {master: float(value) for master, value in added.items()}


def add_power(rows, added):
    """Return the rows with each listed macro's added power in its internal and total power."""
    counts = {master: 0 for master in added}
    result = []
    for name, cell, internal, switching, leakage, total in rows:
        if cell in added:
            counts[cell] += 1
            internal += added[cell] / 1000.0
            total += added[cell] / 1000.0
        result.append((name, cell, internal, switching, leakage, total))
    missing = [master for master, count in counts.items() if count == 0]
    if missing:
        raise Failure(f"the limits add power to {', '.join(missing)}, which no instance has")
    for master, count in counts.items():
        print(f"power_groups: {added[master]:.3f} mW added to each of {count} {master}, as the limits' estimate")
    return result


def load(instances_path, report_path, added):
    print(f"power_groups: reading {instances_path}")
    rows = read_instances(instances_path)
    print(f"power_groups: {len(rows)} instances")
    if added:
        rows = add_power(rows, added)
    print(f"power_groups: reading {report_path}")
    power_mw, macro_mw = read_report(report_path)
    print(f"power_groups: report gives {power_mw:.3f} mW in all, {macro_mw:.3f} mW in SRAMs")
    sums, powered = split(rows)
    return sums, powered, check(sums, power_mw, macro_mw, instances_path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--before-instances", help="per-instance power table of an earlier run")
    parser.add_argument("--before-report", help="report.json of an earlier run")
    parser.add_argument("--limits", help="the part's limits file, whose [power] table adds power to macros")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if (args.before_instances is None) != (args.before_report is None):
        print("power_groups: FAIL: --before-instances and --before-report go together")
        return 1

    # read and check both runs
    try:
        added = read_added_power(args.limits) if args.limits else {}
        sums, powered, failures = load(args.instances, args.report, added)
        if args.before_report:
            before, _, before_failures = load(args.before_instances, args.before_report, added)
            failures = before_failures + failures
    except Failure as error:
        print(f"power_groups: FAIL: {error}")
        return 1
    if failures:
        for failure in failures:
            print(f"power_groups: FAIL: {failure}")
        return 1

    # write the tables
    lines = ["Power of the power-virus window by group", ""]
    lines += power_table(sums, powered)
    if args.before_report:
        lines += ["", f"Before: {args.before_instances}", f"After: {args.instances}", ""]
        lines += comparison_table(before, sums)
    text = "\n".join(line.rstrip() for line in lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"power_groups: wrote {args.output}")
    if powered:
        print(f"power_groups: physical cells with power, counted in combinational logic: {len(powered)}")
    print("power_groups: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
