#!/usr/bin/env python3
"""Rows and columns of the 10 um windows that a sign-off DRC run drew, from its window GDS files, and
the map of the windows that several such lists cover."""
import glob
import math
import sys

import klayout.db as db

BOUNDARY_LAYER = 235


def fail(message):
    print(f"drc_windows FAIL: {message}")
    sys.exit(1)


def coverage_map(rows, columns, lists):
    checked = {}
    for path in lists:
        try:
            lines = open(path).read().split("\n")
        except OSError:
            fail(f"cannot read {path}")
        for line in filter(None, lines):
            words = line.split()
            if len(words) != 2 or not all(word.isdigit() for word in words):
                fail(f"{path} has a line that is not 'row column': {line}")
            checked[(int(words[0]), int(words[1]))] = checked.get((int(words[0]), int(words[1])), 0) + 1
    print(f"{len(checked)} of {rows * columns} windows checked by {len(lists)} draws, # once or more, . never")
    for row in reversed(range(rows)):
        print(f"{row:3d} " + "".join("#" if (row, column) in checked else "." for column in range(columns)))


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "map":
        if len(sys.argv) < 5:
            fail("usage: drc_windows.py map ROWS COLUMNS LIST...")
        coverage_map(int(sys.argv[2]), int(sys.argv[3]), sys.argv[4:])
        return
    if len(sys.argv) != 5:
        fail("usage: drc_windows.py DRC_DIR DIE_WIDTH_UM DIE_HEIGHT_UM WINDOWS | map ROWS COLUMNS LIST...")
    folder = sys.argv[1]
    width, height, count = float(sys.argv[2]), float(sys.argv[3]), int(sys.argv[4])
    columns = math.ceil(width / 10.0)
    rows = math.ceil(height / 10.0)
    if columns * rows != count:
        fail(f"a {width} x {height} um die does not split into {count} windows of about 10 um")
    files = glob.glob(f"{folder}/window*.gds")
    if not files:
        fail(f"no window GDS in {folder}")

    # A window's shapes reach past its edges where cells and some wires straddle them, and layers
    # that cross the whole die are left out. Each other layer's box votes for the grid windows it
    # overlaps, by the area of the overlap. The median of their centres, used before, put a window
    # whose cells stand at one side into the next column (run r33).
    cell_width = width / columns
    cell_height = height / rows
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        votes = {}
        for layer in layout.layer_indexes():
            if layout.get_info(layer).layer == BOUNDARY_LAYER:
                continue
            box = top.dbbox_per_layer(layer)
            if box.empty() or box.width() > 25 or box.height() > 25:
                continue
            for row in range(max(0, int(box.bottom // cell_height)), min(rows, int(box.top // cell_height) + 1)):
                for column in range(max(0, int(box.left // cell_width)), min(columns, int(box.right // cell_width) + 1)):
                    window = db.DBox(column * cell_width, row * cell_height, (column + 1) * cell_width, (row + 1) * cell_height)
                    overlap = box & window
                    if not overlap.empty():
                        votes[(row, column)] = votes.get((row, column), 0.0) + overlap.area()
        if not votes:
            fail(f"{path} holds no shape to place it")
        row, column = max(votes, key=votes.get)
        if (row, column) in found:
            fail(f"{path} falls on window {row} {column} a second time")
        found.add((row, column))
    for row, column in sorted(found):
        print(row, column)


if __name__ == "__main__":
    main()
