#!/usr/bin/env python3
"""Lists the DRC windows that each sign-off run of the top read, and their union.

Usage: drc_windows.py COLUMNS ROWS DRC_FOLDER...

Sign-off's report gives only how many windows its deck read. Each DRC folder keeps the clipped GDS of every window
(windowN.gds), so a window is placed by the median centre of its layers, and numbered on the die's grid of
COLUMNS x ROWS windows. Run with the Python that has the klayout module ($PYTHON_EXE).
"""

import glob
import os
import sys

import klayout.db as db

DIE_LAYER = (235, 0)


def window_cell(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        if (info.layer, info.datatype) == DIE_LAYER:
            die = region.bbox()
        else:
            boxes.append(region.bbox())
    if die is None or not boxes:
        sys.exit(f"{path}: no die boundary or no drawn layer")
    # Rails and straps run on past the window along one axis, so each axis takes the median centre of the layers that
    # stay within two windows along it.
    width, height = die.width() / columns, die.height() / rows
    xs = sorted(box.center().x for box in boxes if box.width() < 2 * width)
    ys = sorted(box.center().y for box in boxes if box.height() < 2 * height)
    if not xs or not ys:
        sys.exit(f"{path}: no layer stays within the window")
    column = int((xs[len(xs) // 2] - die.left) / width)
    row = int((ys[len(ys) // 2] - die.bottom) / height)
    return min(column, columns - 1), min(row, rows - 1)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    columns, rows = int(sys.argv[1]), int(sys.argv[2])
    union = set()
    for folder in sys.argv[3:]:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            sys.exit(f"{folder}: no window GDS")
        cells = {window_cell(path, columns, rows) for path in paths}
        if len(cells) != len(paths):
            sys.exit(f"{folder}: {len(paths)} windows fall on only {len(cells)} grid cells")
        new = cells - union
        union |= cells
        print(f"{folder}: {len(cells)} windows, {len(new)} not read before, union {len(union)} of {columns * rows}"
              f" ({100.0 * len(union) / (columns * rows):.1f}%)")
        print("  " + " ".join(f"{column},{row}" for column, row in sorted(cells)))


if __name__ == "__main__":
    main()
