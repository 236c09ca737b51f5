#!/usr/bin/env python3
import argparse
import glob
import re
import statistics

import klayout.db as db

DIE_WIDTH = 329.4
DIE_HEIGHT = 83.97
COLUMNS = 33
ROWS = 9


# The clip cuts the vertical layers (M3, M5, M7) across their length, so they give x, and the
# horizontal ones (M2, M4, M6) give y.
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


def wiring(path):
    """Each net's wire and via pieces, as written in the DEF's NETS section, with their points."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    pieces = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split()[0]
        found = set()
        for piece in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            piece = " ".join(piece.replace(";", " ").split())
            piece = re.split(r" \+ ", piece)[0]
            found.add(piece)
        pieces[name] = found
    return pieces, units


def points(piece, units):
    found, last = [], None
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
        x = last[0] if x == "*" else float(x)
        y = last[1] if y == "*" else float(y)
        last = (x, y)
        found.append((x / units, y / units))
    return found


def changed_windows(base_path, final_path):
    base, units = wiring(base_path)
    final, _ = wiring(final_path)
    windows = set()
    for name in set(base) | set(final):
        for piece in base.get(name, set()) ^ final.get(name, set()):
            for x, y in points(piece, units):
                windows.add((min(int(x // (DIE_WIDTH / COLUMNS)), COLUMNS - 1),
                             min(int(y // (DIE_HEIGHT / ROWS)), ROWS - 1)))
    return windows


def listing(windows):
    return ", ".join(f"{column}/{row}" for column, row in sorted(windows))


def folder_draw(folder):
    files = sorted(glob.glob(folder + "/window*.gds"), key=lambda f: int(re.search(r"window(\d+)", f).group(1)))
    if not files:
        raise SystemExit(f"FAIL no window files in {folder}")
    windows = [window_of(f) for f in files]
    if None in windows:
        raise SystemExit(f"FAIL a window of {folder} has no routing layer to place it by")
    return folder, windows


# Draw lines are this script's own output (SEED COUNT c/r, c/r, ...), as the probes keep them.
def file_draws(path):
    draws = []
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        fields = line.split(None, 2)
        if len(fields) < 3 or not fields[1].isdigit():
            raise SystemExit(f"FAIL {path}:{number}: not a draw line")
        windows = []
        for word in fields[2].split(","):
            match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", word)
            if not match:
                raise SystemExit(f"FAIL {path}:{number}: {word.strip()!r} is not a window")
            windows.append((int(match.group(1)), int(match.group(2))))
        if len(windows) != int(fields[1]):
            raise SystemExit(f"FAIL {path}:{number}: draw {fields[0]} gives {fields[1]} windows and lists {len(windows)}")
        draws.append((fields[0], windows))
    return draws


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="*", help="drc folders of sign-off runs")
    parser.add_argument("--draws", action="append", default=[], metavar="FILE",
                        help="draw lines (SEED COUNT c/r, ...) such as the probes write")
    parser.add_argument("--union", action="store_true")
    parser.add_argument("--changed", nargs=2, metavar=("BASE_DEF", "FINAL_DEF"))
    args = parser.parse_args()

    changed = changed_windows(*args.changed) if args.changed else set()
    if args.changed:
        print(f"changed windows: {len(changed)}:", listing(changed))

    draws = [folder_draw(folder) for folder in args.folders]
    for path in args.draws:
        draws.extend(file_draws(path))

    # A draw holds distinct windows, so a repeat means a clip was placed wrong or a draw line was
    # edited, and the union would come out short without a word.
    seen = set()
    for label, windows in draws:
        if len(set(windows)) != len(windows):
            twice = {window for window in windows if windows.count(window) > 1}
            raise SystemExit(f"FAIL {label}: {len(windows)} windows but {len(set(windows))} distinct, twice: {listing(twice)}")
        seen.update(windows)
        print(label, len(windows), listing(windows))

    if args.union:
        grid = {(column, row) for column in range(COLUMNS) for row in range(ROWS)}
        missing = grid - seen
        print(f"distinct windows: {len(seen)} of {len(grid)}")
        print(f"not reached: {len(missing)}:", listing(missing) or "none")
        if len(missing) != len(grid) - len(seen):
            raise SystemExit(f"FAIL {len(grid)} windows less {len(seen)} reached leaves {len(grid) - len(seen)}, "
                             f"but {len(missing)} are not reached (off the grid: {listing(seen - grid)})")

    if args.changed and draws:
        left = changed - seen
        print(f"changed windows drawn: {len(changed) - len(left)} of {len(changed)}; not drawn:", listing(left) or "none")


if __name__ == "__main__":
    main()
