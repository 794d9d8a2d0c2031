"""LEF and DEF reading for the layout checks."""

import os
import re

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = tuple(os.path.join(KIT_LEF_DIR, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"))


def macro_lefs(masters, known):
    """Return the kit's own LEF of each master that the known LEF masters lack."""
    paths = []
    for master in sorted(set(masters) - set(known)):
        path = os.path.join(KIT_LEF_DIR, f"{master}.lef")
        if not os.path.isfile(path):
            raise ValueError(f"master {master} is in no LEF read and has no LEF of its own in {KIT_LEF_DIR}")
        paths.append(path)
    return paths


def read_lef_masters(paths):
    """Return {master: (class, width, height)} in microns from LEF files."""
    masters = {}
    name = None
    in_pin = False
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = ["", 0.0, 0.0]
                elif name is None:
                    continue
                elif words[0] == "PIN":
                    in_pin = True
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        name = None
                    else:
                        in_pin = False
                elif words[0] == "CLASS" and not in_pin:
                    masters[name][0] = " ".join(words[1:]).rstrip(" ;").strip()
                elif words[0] == "SIZE":
                    masters[name][1] = float(words[1])
                    masters[name][2] = float(words[3])
    return {key: tuple(value) for key, value in masters.items()}


def read_def_components(path):
    """Return (microns per unit, rows, die box in microns, [(instance, master)]) from a DEF file."""
    units = None
    die = None
    rows = []
    components = []
    sizes = {}
    in_components = False
    statement = ""
    with open(path) as definition:
        for line in definition:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if words and words[0] == "-":
                    components.append((words[1], words[2]))
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = 1.0 / float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy ;
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = float(words[11]) if len(words) > 11 else 0.0
                step_y = float(words[12]) if len(words) > 12 else 0.0
                site = words[2]
                rows.append((site, x, y, count_x, count_y, step_x, step_y))
            elif words[0] == "COMPONENTS":
                in_components = True
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    die = tuple(value * units for value in die)
    if not rows:
        raise ValueError(f"{path}: no ROW")
    return units, rows, die, components


def row_box(rows, site_sizes, units):
    """Return the box around all rows in microns, given {site: (width, height)}."""
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = site_sizes[site]
        span_x = (count_x - 1) * step_x * units + width
        span_y = (count_y - 1) * step_y * units + height
        boxes.append((x * units, y * units, x * units + span_x, y * units + span_y))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_lef_sites(paths):
    """Return {site: (width, height)} in microns from LEF files."""
    sites = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = None
                elif words[0] == "SITE" and len(words) == 2:
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sites
