#!/usr/bin/env python3
# ============================================================================
# drc_windows.py           Distinct DRC windows over sign-off draws
# ============================================================================
"""Count the DRC windows that sign-off draws covered.

    drc_windows.py OUT_DIR [OUT_DIR ...]

Each OUT_DIR is the --out folder of one sign-off run with the drc check. A
clip keeps the die's outline and some long shapes, so a window is known by
the centre of the shapes that it clipped (layers whose extent in the clip
is under 40 um), to 1 um. A folder without clips, or a clip without clipped
shapes, stops the count.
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


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    seen = set()
    for folder in sys.argv[1:]:
        boxes = windows(folder)
        new = boxes - seen
        seen |= boxes
        print("%-40s %3d windows, %3d new, %3d distinct so far" % (folder, len(boxes), len(new), len(seen)))
    print("distinct windows: %d" % len(seen))


if __name__ == "__main__":
    main()
