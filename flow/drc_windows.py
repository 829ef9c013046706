#!/usr/bin/env python3
"""Count the die windows that sign-off DRC runs checked, alone and together

The sign-off command checks a block's GDS on a sample of 10 um windows and writes each as
drc/windowN.gds. This script places each window on the die's grid from the shapes it holds,
and prints how many distinct windows each run checked and how many all runs checked together.
It needs KLayout's Python module ($PYTHON_EXE on this machine).
"""

import argparse
import glob
import os
import statistics
import sys

try:
    import klayout.db as db
except ImportError:
    print("drc windows: FAIL the klayout Python module is not installed", flush=True)
    sys.exit(2)

PITCH = 10.0
BOUNDARY_LAYER = 235


def place(path, columns, rows, width, height):
    """Window grid position of one window GDS, and whether only the smallest layer box gave it"""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise ValueError("%s has no top cell" % path)
    step_x, step_y = width / columns, height / rows
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty():
            boxes.append(box)
    if not boxes:
        raise ValueError("%s holds no shape but the die boundary" % path)
    # A layer whose shapes span one window and its margin gives the window's centre
    xs = [(box.left + box.right) / 2 for box in boxes if step_x - 0.5 < box.width() < step_x + 2.5]
    ys = [(box.bottom + box.top) / 2 for box in boxes if step_y - 0.5 < box.height() < step_y + 2.5]
    rough = not xs or not ys
    if not xs:
        box = min(boxes, key=lambda box: box.width())
        xs = [(box.left + box.right) / 2]
    if not ys:
        box = min(boxes, key=lambda box: box.height())
        ys = [(box.bottom + box.top) / 2]
    column = int(statistics.median(xs) / step_x)
    row = int(statistics.median(ys) / step_y)
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError("%s lies outside the die at window (%d, %d)" % (path, column, row))
    return (column, row), rough


def main():
    parser = argparse.ArgumentParser(description="Count the windows that sign-off DRC runs checked.")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--expect", type=int, help="windows that each run must have checked, as the run's note gives")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs on one layout")
    args = parser.parse_args()
    width, height = args.die
    columns, rows = int(-(-width // PITCH)), int(-(-height // PITCH))
    union = set()
    failed = False
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print("drc windows: FAIL no window GDS in %s" % folder, flush=True)
            failed = True
            continue
        seen = set()
        rough = 0
        try:
            for path in files:
                key, guessed = place(path, columns, rows, width, height)
                seen.add(key)
                rough += guessed
        except (OSError, RuntimeError, ValueError) as error:
            print("drc windows: FAIL %s" % error, flush=True)
            failed = True
            continue
        new = len(seen - union)
        union |= seen
        print("drc windows: %s: %d files, %d distinct windows, %d not in the folders before, %d placed from one layer box"
              % (folder, len(files), len(seen), new, rough), flush=True)
        if len(seen) != len(files) or (args.expect and len(seen) != args.expect):
            print("drc windows: FAIL %s: %d files give %d distinct windows%s"
                  % (folder, len(files), len(seen), ", expected %d" % args.expect if args.expect else ""), flush=True)
            failed = True
    print("drc windows: %d of %d windows (%d x %d of %g um) checked in %d runs"
          % (len(union), columns * rows, columns, rows, PITCH, len(args.folders)), flush=True)
    return 2 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
