#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's cell layouts as instances.

Only cells that match --black-box may stay empty.
"""
import argparse
import re
import sys

import klayout.db as db


def parse_args(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS libraries of the cells")
    parser.add_argument("--black-box", default="^$", help="regular expression of cells with no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    return parser.parse_args(argv)


def load_options(lyt, lefs, gds_files):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Absolute LEF paths: the paths in the technology count from the DEF's
    # folder, and a DEF read without its technology LEF loses its vias.
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = gds_files
    # cells come from the GDS libraries alone, never from LEF geometry
    config.macro_resolution_mode = 2
    return options


def empty_cells(layout, top, black_box):
    empty = []
    top_cell = layout.cell(top)
    for cell_index in top_cell.called_cells():
        cell = layout.cell(cell_index)
        if cell.is_empty() and cell.child_cells() == 0 and not black_box.search(cell.name):
            empty.append(cell.name)
    return sorted(set(empty))


def main(argv):
    args = parse_args(argv)
    options = load_options(args.lyt, args.lef, args.gds)
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = empty_cells(layout, args.top, re.compile(args.black_box))
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout: {', '.join(missing[:20])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    instances = sum(1 for _ in top.each_inst())
    print(f"merge_gds: {args.output}: top {args.top}, {instances} instances, "
          f"{layout.cells()} cells")


if __name__ == "__main__":
    main(sys.argv[1:])
