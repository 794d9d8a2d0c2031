#!/usr/bin/env python3
"""Pin-order file generator for canopus_ats."""

import argparse
import pathlib

# north edge, west to east: the attention array's order
NORTH = [
    ("wi_valid", 1), ("wi_ready", 1), ("wi_long_ready", 1), ("wi_data", 128),
    ("td_valid", 1), ("td_ready", 1), ("td_data", 192), ("td_credit", 8),
    ("pr_valid", 1), ("pr_ready", 1), ("pr_data", 256),
    ("mo_valid", 1), ("mo_ready", 1), ("mo_data", 160),
]

# west edge, south to north
# The pins are spread evenly, so 54 pins below core_clk put it at y = 120 um, the height of the lane band
# where the core clock's sinks have their centroid. The clock feeder then runs straight east.
WEST = [
    ("scan_in", 17), ("scan_out", 17), ("scan_en", 1), ("test_mode", 1),
    ("ring_in_valid", 1), ("ring_in_data", 16),
    ("core_rst_n", 1), ("core_clk", 1), ("ring_clk", 1), ("ring_rst_n", 1),
    ("ring_out_valid", 1), ("ring_out_data", 16),
]


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", nargs="?", default="flow/pin_order.txt")
    args = parser.parse_args()

    lines = [
        "# Pin order of canopus_ats, written by scripts/make_pin_order.py (edit the script, not this file).",
        "# Each line is an edge and a port bit. The north edge runs west to east, the west edge south to north.",
    ]
    for edge, groups in (("north", NORTH), ("west", WEST)):
        for name, width in groups:
            lines += [f"{edge} {bit}" for bit in bits(name, width)]
    path = pathlib.Path(args.output)
    path.write_text("\n".join(lines) + "\n")
    north = sum(width for _, width in NORTH)
    west = sum(width for _, width in WEST)
    print(f"make_pin_order: {north} north and {west} west pins written to {path}")


if __name__ == "__main__":
    main()
