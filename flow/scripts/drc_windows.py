"""Windows that sign-off's drc checked, counted over several draws

Sign-off's drc runs the deck on a sample of a die's 10 um windows and writes each one it
checked as drc/windowN.gds in its output folder. This script reads those files from one or
more sign-off output folders (one folder a draw, for example runs with --seed 1 to 4), finds
the window each one clips from the extent of its shapes, and prints how many windows each
draw checked and how many distinct windows all draws checked together, out of the die's.

    $PYTHON_EXE flow/scripts/drc_windows.py SIZE_X SIZE_Y FOLDER...

SIZE_X and SIZE_Y are the die's size in um. A folder without windows, a window without
shapes, or two files of one draw on the same window stop the script with an error.
"""

import glob
import math
import os
import sys

import klayout.db as db

WINDOW = 10.0
# The die's outline layer spans the whole die in every window, so it tells nothing.
OUTLINE = (235, 0)


def window_of(path, pitch_x, pitch_y):
    # The clip keeps whole shapes that cross the window's edge, so long straps and rails
    # reach far out of it. Small shapes (under 2 um) lie inside it or at most a cell over its
    # edge, and a window over an SRAM (a black box) holds little but the cells at its edges,
    # so the middle between the 1st and 99th percentile of their centres names the window.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() < 2.0 and box.height() < 2.0:
                xs.append(box.center().x)
                ys.append(box.center().y)
            shapes.next()
    if not xs:
        sys.exit(f"drc_windows: {path} holds no shapes")
    xs.sort()
    ys.sort()
    low, high = len(xs) // 100, len(xs) - 1 - len(xs) // 100
    return (math.floor((xs[low] + xs[high]) / 2 / pitch_x),
            math.floor((ys[low] + ys[high]) / 2 / pitch_y))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    size_x, size_y = float(sys.argv[1]), float(sys.argv[2])
    # The die is cut into equal windows of at most 10 um a side.
    columns, rows = math.ceil(size_x / WINDOW), math.ceil(size_y / WINDOW)
    total = columns * rows
    seen = set()
    for folder in sys.argv[3:]:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"drc_windows: no drc/window*.gds in {folder}")
        windows = {window_of(path, size_x / columns, size_y / rows) for path in paths}
        if len(windows) != len(paths):
            sys.exit(f"drc_windows: {folder}: {len(paths)} files name only {len(windows)} windows")
        new = windows - seen
        seen |= windows
        print(f"{folder}: {len(windows)} windows, {len(new)} not in an earlier draw")
    print(f"all draws: {len(seen)} of {total} windows ({100.0 * len(seen) / total:.0f}%)")


if __name__ == "__main__":
    main()
