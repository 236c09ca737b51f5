#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC draws checked.

Reads the window GDS files that a run of the drc group leaves in its drc folder and prints, for
each folder, the column/row of every window on the die's grid of 33 by 9. The x of a window
comes from its vertical layers (M3, M5, M7) and the y from its horizontal ones (M2, M4, M6),
whose shapes the clip cuts across their length. With --union the distinct windows of all the
folders are counted against the 297 of the die.
"""
import argparse
import glob
import re
import statistics

import klayout.db as db

DIE_WIDTH = 329.4
DIE_HEIGHT = 83.97
COLUMNS = 33
ROWS = 9


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer, axis in ((30, "x"), (50, "x"), (70, "x"), (20, "y"), (40, "y"), (60, "y")):
        index = layout.find_layer(layer, 0)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if axis == "x" and box.width() < 15:
            xs.append((box.left + box.right) / 2)
        if axis == "y" and box.height() < 15:
            ys.append((box.bottom + box.top) / 2)
    if not xs or not ys:
        return None
    column = int(statistics.median(xs) // (DIE_WIDTH / COLUMNS))
    row = int(statistics.median(ys) // (DIE_HEIGHT / ROWS))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--union", action="store_true")
    args = parser.parse_args()

    seen = set()
    for folder in args.folders:
        files = sorted(glob.glob(folder + "/window*.gds"), key=lambda f: int(re.search(r"window(\d+)", f).group(1)))
        if not files:
            raise SystemExit(f"FAIL no window files in {folder}")
        windows = [window_of(f) for f in files]
        if None in windows:
            raise SystemExit(f"FAIL a window of {folder} has no routing layer to place it by")
        seen.update(windows)
        print(folder, len(windows), ", ".join(f"{c}/{r}" for c, r in sorted(windows)))
    if args.union:
        print(f"distinct windows: {len(seen)} of {COLUMNS * ROWS}")
        missing = [f"{c}/{r}" for c in range(COLUMNS) for r in range(ROWS) if (c, r) not in seen]
        print("never drawn:", ", ".join(missing))


if __name__ == "__main__":
    main()
