#!/usr/bin/env python3
# ============================================================================
# drc_windows.py           Distinct DRC windows over sign-off draws
# ============================================================================
"""Count the DRC windows that sign-off draws covered.

    drc_windows.py [--grid WIDTH,HEIGHT] OUT_DIR [OUT_DIR ...]

Each OUT_DIR is the --out folder of one sign-off run with the drc check. A
clip keeps the die's outline and some long shapes, so a window is known by
the centre of the shapes that it clipped (layers whose extent in the clip
is under 40 um), to 1 um. A folder without clips, or a clip without clipped
shapes, stops the count. With --grid, the die's size in um, each clip is
placed on the die's grid of windows (10 um or a little less, as many as
the die's size in 10 um steps) by the median centre of its small shapes, and
the windows that no draw reached are listed by column and row (x03_y12 is
the fourth column and thirteenth row from the lower left corner). A clip
that fits no window stops the list.
"""

import glob
import os
import sys

import klayout.db as db


def windows(folder):
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        raise SystemExit("drc_windows: no window clips in %s" % folder)
    boxes = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        clipped = db.DBox()
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty() and box.width() < 40 and box.height() < 40:
                clipped += box
        if clipped.empty():
            raise SystemExit("drc_windows: no clipped shapes in %s" % clip)
        boxes.add((round(clipped.center().x), round(clipped.center().y)))
    return boxes


WINDOW_UM = 10.0
SMALL_UM = 1.0


def grid_cells(folder, width, height):
    """Grid windows of a run's clips, each at the median centre of its small
    shapes: a clip keeps whole shapes that reach into its window, so its
    outline runs past the window, while most of its shapes lie inside."""
    columns, rows = int(-(-width // WINDOW_UM)), int(-(-height // WINDOW_UM))
    cells = set()
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        xs, ys = [], []
        for index in layout.layer_indexes():
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                if box.width() < SMALL_UM and box.height() < SMALL_UM:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
                shapes.next()
        if not xs:
            raise SystemExit("drc_windows: no small shapes in %s" % clip)
        x, y = sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2]
        column, row = int(x // (width / columns)), int(y // (height / rows))
        if not (0 <= column < columns and 0 <= row < rows):
            raise SystemExit("drc_windows: %s lies outside a %g x %g um die" % (clip, width, height))
        cells.add((column, row))
    if len(cells) != len(clips):
        raise SystemExit("drc_windows: %d clips of %s fall in %d grid windows" % (len(clips), folder, len(cells)))
    return columns, rows, cells


def unreached(grid, folders):
    try:
        width, height = (float(value) for value in grid.split(","))
    except ValueError:
        raise SystemExit("drc_windows: --grid wants WIDTH,HEIGHT in um, not %r" % grid)
    reached = set()
    for folder in folders:
        columns, rows, cells = grid_cells(folder, width, height)
        reached |= cells
    return columns * rows, ["x%02d_y%02d" % (column, row) for row in range(rows) for column in range(columns)
                            if (column, row) not in reached]


def main():
    arguments = sys.argv[1:]
    grid = None
    if arguments[:1] == ["--grid"] and len(arguments) > 1:
        grid, arguments = arguments[1], arguments[2:]
    if not arguments:
        raise SystemExit(__doc__)
    seen = set()
    for folder in arguments:
        boxes = windows(folder)
        new = boxes - seen
        seen |= boxes
        print("%-40s %3d windows, %3d new, %3d distinct so far" % (folder, len(boxes), len(new), len(seen)))
    print("distinct windows: %d" % len(seen))
    if grid:
        total, missed = unreached(grid, arguments)
        print("windows of the grid not reached: %d of %d" % (len(missed), total))
        for start in range(0, len(missed), 10):
            print("    " + " ".join(missed[start:start + 10]))


if __name__ == "__main__":
    main()
