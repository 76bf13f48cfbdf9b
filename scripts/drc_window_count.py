#!/usr/bin/env python3
"""Counts which DRC windows of the die a set of `signoff run --only drc` draws checked.

Usage: drc_window_count.py DIE_WIDTH_UM DIE_HEIGHT_UM COLUMNS ROWS DRC_FOLDER [DRC_FOLDER ...]

Each DRC_FOLDER is the drc/ folder of one draw. Each of its windowN.gds holds the shapes that touch one window;
the window is taken as the median of the middles of the layers' boxes (leaving out boxes wider or taller than
half the die), mapped onto an even grid of COLUMNS x ROWS over the die. Prints the windows of each draw and of all draws together, and the ones never drawn.
Needs the klayout Python module ($PYTHON_EXE). Exits non-zero if a folder has no window files or a window
cannot be placed on the grid.
"""
import glob
import os
import sys

import klayout.db as db


def window_index(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        box = box.to_dtype(layout.dbu)
        if box.width() > width / 2 or box.height() > height / 2:
            continue  # the die outline, power straps and long wires
        xs.append(box.center().x)
        ys.append(box.center().y)
    if len(xs) < 5:
        raise SystemExit(f"{path}: only {len(xs)} layers with local shapes, the window cannot be placed")
    centre = db.DPoint(sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])
    column = int(centre.x / (width / columns))
    row = int(centre.y / (height / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        raise SystemExit(f"{path}: window centre {centre} lies outside the die")
    return column, row


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    union = set()
    for folder in sys.argv[5:]:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            raise SystemExit(f"{folder}: no window files")
        drawn = {window_index(f, width, height, columns, rows) for f in files}
        if len(drawn) != len(files):
            raise SystemExit(f"{folder}: {len(files)} window files map to {len(drawn)} windows")
        union |= drawn
        print(f"{folder}: {len(drawn)} windows, {len(union)} of {columns * rows} so far")
    missing = sorted((r, c) for c in range(columns) for r in range(rows) if (c, r) not in union)
    print(f"covered {len(union)} of {columns * rows} windows; not drawn: {len(missing)}")
    for row, column in missing:
        print(f"  column {column} row {row}")


if __name__ == "__main__":
    main()
