#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--blackbox", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology.create_technology("stream")
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF files relative to the DEF's folder, which loses the
    # vias of a DEF read from elsewhere without an error, so every LEF is given in full.
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False

    # Cells take their drawn layout from the kit's GDS, never LEF geometry.
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # MISSING CELLS
    # Every instance must have drawn contents, but for the macros named as black boxes.
    empty = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.is_empty() and cell.child_cells() == 0:
            empty.add(cell.name)
    unexpected = sorted(name for name in empty if name not in args.blackbox)
    if unexpected:
        sys.exit(f"gds: {len(unexpected)} cells have no layout, such as {unexpected[0]}")

    layout.write(args.out)
    print(f"gds: {top.name}, {len(list(top.each_inst()))} instances, black boxes {' '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
