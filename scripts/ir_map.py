#!/usr/bin/env python3
"""IR-drop maps of canopus_ats from sign-off's voltage files."""

import argparse
import csv
import os
import struct
import sys
import zlib

import numpy

# colour stops from no drop (dark blue) to the worst drop (yellow)
COLOURS = numpy.array([
    [13, 8, 135], [84, 2, 163], [139, 10, 165], [185, 50, 137],
    [219, 92, 104], [244, 136, 73], [254, 188, 43], [240, 249, 33],
], dtype=float)


def column(header, word):
    """Return the index of the first column whose name starts with a word, in any case."""
    for index, name in enumerate(header):
        if name.strip().lower().startswith(word):
            return index
    raise ValueError(f"no column for {word} in {', '.join(header)}")


def read_voltages(path):
    """Return arrays x, y (um) and voltage (V) of the pins and nodes in a voltage file."""
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows)
        x_column, y_column, volt_column = (column(header, word) for word in ("x", "y", "volt"))
        values = numpy.array([[float(row[x_column]), float(row[y_column]), float(row[volt_column])]
                              for row in rows if row])
    if not len(values):
        raise ValueError(f"{path}: no voltages")
    return values[:, 0], values[:, 1], values[:, 2]


def colour(values):
    """Map values in 0..1 onto the colour stops."""
    position = numpy.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(COLOURS) - 1)
    share = (position - low)[..., None]
    return (COLOURS[low] * (1 - share) + COLOURS[high] * share).astype(numpy.uint8)


def write_png(path, pixels):
    """Write an RGB array (rows from the top) as a PNG file."""
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def drop_map(xs, ys, drops, bin_um, die):
    """Return the worst drop in each bin of the die, NaN where no pin lies."""
    columns = int(numpy.ceil(die[0] / bin_um))
    rows = int(numpy.ceil(die[1] / bin_um))
    grid = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip((xs / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip((ys / bin_um).astype(int), 0, rows - 1)
    order = numpy.argsort(drops)
    grid[row[order], column[order]] = drops[order]
    return grid


def picture(grid, worst, scale):
    """Return the RGB picture of a drop map with a colour bar, north up."""
    empty = numpy.isnan(grid)
    pixels = colour(numpy.where(empty, 0.0, grid / worst if worst > 0 else 0.0))
    pixels[empty] = (40, 40, 40)
    pixels = numpy.repeat(numpy.repeat(pixels[::-1], scale, axis=0), scale, axis=1)
    height = pixels.shape[0]
    bar = colour(numpy.linspace(1.0, 0.0, height))[:, None, :].repeat(12, axis=1)
    gap = numpy.full((height, 6, 3), 255, dtype=numpy.uint8)
    return numpy.concatenate([pixels, gap, bar], axis=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", default="build/signoff/canopus_ats/ir", help="folder of NET.voltage.csv")
    parser.add_argument("--rail", action="append", default=[], metavar="NET=VOLTS",
                        help="a rail and its ideal voltage; default VDD=0.7 and VSS=0")
    parser.add_argument("--die", nargs=2, type=float, default=[256.0, 160.0], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--limit", type=float, default=2.4, help="largest drop in percent of the supply")
    parser.add_argument("--bin", type=float, default=1.0, help="map resolution in um")
    parser.add_argument("--images", default="doc/images")
    parser.add_argument("--output", default="build/backend/ir_drop.txt")
    args = parser.parse_args()

    rails = dict(rail.split("=") for rail in (args.rail or ["VDD=0.7", "VSS=0"]))
    supply = max(float(volts) for volts in rails.values())
    os.makedirs(args.images, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    lines = []
    misses = 0
    for net, volts in rails.items():
        path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
        if not os.path.exists(path):
            print(f"ir_map: FAIL: missing {path}")
            return 1
        print(f"ir_map: reading {path}")
        xs, ys, voltages = read_voltages(path)
        drops = numpy.abs(voltages - float(volts))
        worst = int(numpy.argmax(drops))
        percent = 100.0 * drops[worst] / supply
        image = os.path.join(args.images, f"ir_drop_{net.lower()}.png")
        write_png(image, picture(drop_map(xs, ys, drops, args.bin, args.die), drops[worst], 4))
        line = (f"{net}: worst drop {1000 * drops[worst]:.2f} mV ({percent:.2f}% of {supply:.2f} V) "
                f"at {xs[worst]:.1f} {ys[worst]:.1f} um, mean {1000 * drops.mean():.2f} mV, "
                f"{len(drops)} points, limit {args.limit:.2f}%")
        if percent > args.limit:
            line += " MISS"
            misses += 1
        print(f"ir_map: {line}")
        print(f"ir_map: wrote {image}")
        lines.append(line)
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    if misses:
        print(f"ir_map: FAIL: {misses} rails over {args.limit:.2f}%")
        return 1
    print("ir_map: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
