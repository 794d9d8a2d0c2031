#!/usr/bin/env python3
"""IR-drop maps of canopus_ats"""

import argparse
import csv
import os
import sys

import matplotlib

matplotlib.use("Agg")

import matplotlib.pyplot as pyplot
import numpy


def column(header, word, required=True):
    """Return the index of the first column whose name starts with a word, in any case."""
    for index, name in enumerate(header):
        if name.strip().lower().startswith(word):
            return index
    if not required:
        return None
    raise ValueError(f"no column for {word} in {', '.join(header)}")


def read_voltages(path):
    """Return arrays x, y (um), voltage (V) and instance names of the pins in a voltage file."""
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header:
            raise ValueError(f"{path}: empty file")
        x_column, y_column, volt_column = (column(header, word) for word in ("x", "y", "volt"))
        name_column = column(header, "inst", required=False)
        values = []
        names = []
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                values.append([float(row[x_column]), float(row[y_column]), float(row[volt_column])])
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed line {','.join(row)}") from None
            names.append(row[name_column] if name_column is not None else "")
    if not values:
        raise ValueError(f"{path}: no voltages")
    values = numpy.array(values)
    return values[:, 0], values[:, 1], values[:, 2], names


def read_die(path):
    """Return the die box (x0, y0, x1, y1) in um from the DIEAREA line of a DEF."""
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise ValueError(f"{path}: DIEAREA before UNITS DISTANCE MICRONS")
                numbers = [float(word) / units for word in words[1:] if word not in "()"]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise ValueError(f"{path}: unparsed {line.strip()}")
                xs, ys = numbers[0::2], numbers[1::2]
                return min(xs), min(ys), max(xs), max(ys)
            elif words[:1] in (["COMPONENTS"], ["ROW"], ["TRACKS"]):
                break
    raise ValueError(f"{path}: no DIEAREA")


def drop_map(xs, ys, drops, bin_um, die):
    """Return the worst drop in each bin of the die, NaN where no pin lies."""
    columns = int(numpy.ceil((die[2] - die[0]) / bin_um))
    rows = int(numpy.ceil((die[3] - die[1]) / bin_um))
    grid = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip(((xs - die[0]) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((ys - die[1]) / bin_um).astype(int), 0, rows - 1)
    order = numpy.argsort(drops)
    grid[row[order], column[order]] = drops[order]

    # fill empty bins that most neighbours cover
    # The file holds one point a cell, so a wide cell leaves a bin empty. Macros keep their grey and
    # their corners, because a bin inside a macro has at most five covered neighbours.
    padded = numpy.pad(grid, 1, constant_values=numpy.nan)
    shifts = numpy.stack([padded[1 + down:1 + down + rows, 1 + right:1 + right + columns]
                          for down in (-1, 0, 1) for right in (-1, 0, 1) if down or right])
    covered = numpy.count_nonzero(~numpy.isnan(shifts), axis=0)
    fill = numpy.isnan(grid) & (covered >= 6)
    grid[fill] = numpy.nanmax(shifts[:, fill], axis=0)
    return grid


def draw(path, grid, die, worst, title, label):
    """Draw a drop map in mV, north up, with a colour bar and the worst point marked."""
    figure, axes = pyplot.subplots(figsize=(9.0, 5.8), dpi=100, layout="constrained")
    colours = matplotlib.colormaps["plasma"].with_extremes(bad=(0.35, 0.35, 0.35))
    image = axes.imshow(1000 * grid, origin="lower", extent=(die[0], die[2], die[1], die[3]),
                        cmap=colours, vmin=0.0, vmax=1000 * worst[2], interpolation="nearest")
    bar = figure.colorbar(image, cax=axes.inset_axes([1.025, 0.0, 0.03, 1.0]))
    bar.set_label("IR drop (mV)")

    # mark the worst point and put its label towards the middle of the die
    for edge, width in (("black", 3.5), ("white", 2.0)):
        axes.plot(worst[0], worst[1], marker="o", markersize=13, markerfacecolor="none",
                  markeredgecolor=edge, markeredgewidth=width)
    east = worst[0] < (die[0] + die[2]) / 2
    north = worst[1] < (die[1] + die[3]) / 2
    axes.annotate(label, xy=(worst[0], worst[1]), xytext=(40 if east else -40, 30 if north else -30),
                  textcoords="offset points", ha="left" if east else "right", va="center",
                  fontsize=10, color="black",
                  bbox={"boxstyle": "round,pad=0.3", "facecolor": "white", "alpha": 0.9},
                  arrowprops={"arrowstyle": "-", "color": "white", "linewidth": 1.5})

    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=10.5, loc="left")
    figure.savefig(path, dpi=100)
    pyplot.close(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", default="build/signoff/canopus_ats/ir", help="folder of NET.voltage.csv")
    parser.add_argument("--rail", action="append", default=[], metavar="NET=VOLTS",
                        help="a rail and its ideal voltage; default VDD=0.7 and VSS=0")
    parser.add_argument("--def", dest="def_path", default="build/flow/final/canopus_ats.def",
                        help="routed DEF whose DIEAREA gives the die")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, in place of the DEF's")
    parser.add_argument("--limit", type=float, default=2.4, help="largest drop in percent of the supply")
    parser.add_argument("--bin", type=float, default=1.0, help="map resolution in um")
    parser.add_argument("--images", default="doc/images")
    parser.add_argument("--output", default="build/backend/ir_drop.txt")
    args = parser.parse_args()

    try:
        rails = dict(rail.split("=") for rail in (args.rail or ["VDD=0.7", "VSS=0"]))
        rails = {net: float(volts) for net, volts in rails.items()}
    except ValueError:
        print(f"ir_map: FAIL: --rail takes NET=VOLTS, not {' '.join(args.rail)}")
        return 1
    supply = max(rails.values())

    # size the die
    if args.die:
        die = (0.0, 0.0, args.die[0], args.die[1])
        print(f"ir_map: die {die[2]:.1f} x {die[3]:.1f} um from --die")
    else:
        try:
            die = read_die(args.def_path)
        except (OSError, ValueError) as error:
            print(f"ir_map: FAIL: die from {args.def_path}: {error}")
            return 1
        print(f"ir_map: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um from {args.def_path}")

    os.makedirs(args.images, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    lines = []
    misses = 0
    for net, volts in rails.items():
        path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
        print(f"ir_map: reading {path}")
        try:
            xs, ys, voltages, names = read_voltages(path)
        except (OSError, ValueError) as error:
            print(f"ir_map: FAIL: {error}")
            return 1

        # check every pin lies on the die, which a wrong DEF or --die would break
        outside = numpy.count_nonzero((xs < die[0]) | (xs > die[2]) | (ys < die[1]) | (ys > die[3]))
        if outside:
            print(f"ir_map: FAIL: {outside} of {len(xs)} {net} points lie off the die")
            return 1

        # sum up the rail
        drops = numpy.abs(voltages - volts)
        worst = int(numpy.argmax(drops))
        worst_mv = 1000 * drops[worst]
        percent = 100.0 * drops[worst] / supply
        mean_mv = 1000 * drops.mean()
        limit_mv = 10 * args.limit * supply
        place = f"at {xs[worst]:.1f} {ys[worst]:.1f} um"
        if names[worst]:
            place += f" ({names[worst]})"
        line = (f"{net}: worst drop {worst_mv:.2f} mV ({percent:.2f}% of {supply:.2f} V) {place}, "
                f"mean {mean_mv:.2f} mV, {len(drops)} points, limit {args.limit:.2f}%")
        verdict = "PASS"
        if percent > args.limit:
            line += " MISS"
            verdict = "MISS"
            misses += 1
        print(f"ir_map: {line}")
        lines.append(line)

        # draw the map
        image = os.path.join(args.images, f"ir_drop_{net.lower()}.png")
        title = (f"{net} static IR drop: worst {worst_mv:.2f} mV ({percent:.2f}% of {supply:.2f} V) "
                 f"at ({xs[worst]:.1f}, {ys[worst]:.1f}) um\n"
                 f"mean {mean_mv:.2f} mV, limit {args.limit:.2f}% ({limit_mv:.1f} mV), {verdict}, "
                 f"{len(drops):,} pins in {args.bin:g} um bins, grey where no pin")
        label = f"worst {worst_mv:.2f} mV ({percent:.2f}%)"
        if names[worst]:
            label = f"{names[worst]}\n{label}"
        draw(image, drop_map(xs, ys, drops, args.bin, die), die, (xs[worst], ys[worst], drops[worst]),
             title, label)
        print(f"ir_map: wrote {image}")

    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"ir_map: wrote {args.output}")
    if misses:
        print(f"ir_map: FAIL: {misses} of {len(rails)} rails over {args.limit:.2f}%")
        return 1
    print("ir_map: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
