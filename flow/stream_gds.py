# GDS merge

import re
import sys

import pya


def arguments():
    names = ("def_file", "out_file", "top", "tech_file", "lef_files", "gds_files", "allow_empty")
    values = {}
    for name in names:
        if name not in globals():
            sys.exit(f"stream_gds: -rd {name}=... is missing")
        values[name] = globals()[name]
    return values


def main():
    args = arguments()

    # Read the DEF with absolute LEF paths
    # The technology file names its LEF relative to the DEF's folder, and a DEF read from
    # elsewhere then loses its vias with only a warning.
    technology = pya.Technology()
    technology.load(args["tech_file"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args["lef_files"].split()
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    print(f"stream_gds: reading {args['def_file']}")
    layout.read(args["def_file"], options)

    top_index = layout.cell(args["top"]).cell_index()
    via_cells = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top_index:
            continue
        if cell.name.startswith("VIA_"):
            via_cells += 1
            continue
        cell.clear()
    if via_cells == 0:
        print("stream_gds: error: the DEF gave no via cells, so the LEF was not read")
        return 1

    # Replace the cells by their layout
    for gds in args["gds_files"].split():
        print(f"stream_gds: merging {gds}")
        layout.read(gds)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args["top"]).copy_tree(layout.cell(args["top"]))

    # Check for empty and orphan cells
    errors = 0
    allowed = re.compile(args["allow_empty"]) if args["allow_empty"] else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"stream_gds: {cell.name} is a black box")
            else:
                print(f"stream_gds: error: {cell.name} has no layout")
                errors += 1
        if cell.name != args["top"] and cell.parent_cells() == 0:
            print(f"stream_gds: error: {cell.name} is an orphan")
            errors += 1

    merged.write(args["out_file"])
    print(f"stream_gds: wrote {args['out_file']}, {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


sys.exit(main())
