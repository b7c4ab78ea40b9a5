#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import sys

import klayout.db as db

# Sign-off's drc checks a sample of the die's windows, each streamed on its own with the
# cells and wires that touch it. A window is told by its via shapes, which stand inside
# it or in the cells beside its edge. Vias of the long supply straps reach along a whole
# stripe, so a layer whose shapes span more than a window and a half is not read.
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]


def window_of(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    found = {}
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > 1.5 * width / columns or box.height() > 1.5 * height / rows:
            continue
        column = math.floor(box.center().x / (width / columns))
        row = math.floor(box.center().y / (height / rows))
        found[(layer, datatype)] = (box.width() * box.height(), (column, row))
    if not found:
        raise SystemExit(f"drc_windows: {path} has no via layer within one window")
    # Where the layers disagree, the layer whose shapes cover the least area is taken,
    # since the others reach into a neighbour through the cells on the window's edge.
    return min(found.values())[1]


def drc_result(folder):
    report = json.loads((folder / "report.json").read_text())
    if "drc" not in report.get("checks", {}):
        raise SystemExit(f"drc_windows: {folder}/report.json holds no drc check")
    return report["checks"]["drc"]["status"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "FOLDER"),
                        help="a sign-off run's label and its output folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--table", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    width, height = args.die
    columns = math.ceil(width / args.window_um)
    rows = math.ceil(height / args.window_um)
    total = columns * rows

    covered = {}
    lines = [f"die {width} x {height} um: {columns} x {rows} = {total} windows",
             "run\tdrc\twindows\tnew\tcovered"]
    for label, folder in args.run:
        folder = pathlib.Path(folder)
        paths = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if not paths:
            raise SystemExit(f"drc_windows: {folder}/drc holds no window")
        windows = {window_of(path, columns, rows, width, height) for path in paths}
        if len(windows) != len(paths):
            raise SystemExit(f"drc_windows: {folder} streams {len(paths)} windows onto {len(windows)} places")
        new = [window for window in windows if window not in covered]
        for window in windows:
            covered.setdefault(window, label)
        lines.append(f"{label}\t{drc_result(folder)}\t{len(windows)}\t{len(new)}\t{len(covered)}")
    lines.append(f"covered {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%)")

    # One character a window, north row first: '.' for a window never drawn, else the
    # letter of the first run that drew it.
    letters = {label: chr(ord("A") + index) for index, (label, _) in enumerate(args.run)}
    picture = [" ".join(f"{letter}={label}" for label, letter in letters.items())]
    for row in reversed(range(rows)):
        picture.append("".join(letters[covered[(column, row)]] if (column, row) in covered else "."
                               for column in range(columns)))
    pathlib.Path(args.table).write_text("\n".join(lines) + "\n")
    pathlib.Path(args.map).write_text("\n".join(picture) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
