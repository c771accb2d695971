#!/usr/bin/env python3
# ============================================================================
# drc_changed_windows.py   Kit's DRC deck on every changed window
# ============================================================================
"""Run the flow's KLayout DRC deck on every 10 um window of the die that a
changed shape crosses, on the revision's GDS and on the base layout's.

    drc_changed_windows.py --base BASE.gds --revision REVISION.gds --deck DECK
        --work DIR [--report FILE] [--jobs N] [--margin UM] [--timeout S]

The windows are those of the die's grid, counted in 10 um steps from the
lower left corner of its outline. Every shape within the margin of a window
is clipped whole, so that no cut edge reads as a fault. A marker that
touches the window in the revision's clip and is not found, with the same
rule and geometry, in the base layout's clip of that window fails the run.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as tree

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_layers import flat, read  # noqa: E402

WINDOW_UM = 10.0
FINISHED = "DECK FINISHED"


def fail(message):
    sys.exit("drc_changed_windows: " + message)


# ----------------------------------------------------------------------------
# Changed windows
# ----------------------------------------------------------------------------

def outline(layout, top):
    index = layout.find_layer(db.LayerInfo(235, 0))
    if index is None or top.bbox_per_layer(index).empty():
        fail("no die area shape (235/0) in the GDS")
    return top.dbbox_per_layer(index)


def changed_boxes(base, base_top, revision, revision_top):
    """Boxes of the shapes that are in one layout and not in the other."""
    keys = set()
    for layout in (base, revision):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    boxes = collections.defaultdict(list)
    for key in sorted(keys):
        info = db.LayerInfo(*key)
        one = flat(base, base_top, info)
        two = flat(revision, revision_top, info)
        for region in (one.not_in(two), two.not_in(one)):
            for polygon in region.each():
                boxes[key].append(polygon.bbox().to_dtype(base.dbu))
    return boxes


def windows_crossed(die, boxes):
    columns = int(-(-die.width() // WINDOW_UM))
    rows = int(-(-die.height() // WINDOW_UM))
    crossed = collections.Counter()
    for layer_boxes in boxes.values():
        for box in layer_boxes:
            first_column = max(0, int((box.left - die.left) // WINDOW_UM))
            last_column = min(columns - 1, int((box.right - die.left) // WINDOW_UM))
            first_row = max(0, int((box.bottom - die.bottom) // WINDOW_UM))
            last_row = min(rows - 1, int((box.top - die.bottom) // WINDOW_UM))
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    crossed[(column, row)] += 1
    return crossed, columns, rows


def window_box(die, column, row):
    left = die.left + column * WINDOW_UM
    bottom = die.bottom + row * WINDOW_UM
    return db.DBox(left, bottom, min(left + WINDOW_UM, die.right), min(bottom + WINDOW_UM, die.top))


# ----------------------------------------------------------------------------
# Clips and deck
# ----------------------------------------------------------------------------

def clip(layout, top, window, margin, path):
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    zone = window.enlarged(margin, margin).to_itype(layout.dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec_touching(index, zone))
        if not region.is_empty():
            cell.shapes(part.layer(info.layer, info.datatype)).insert(region)
    part.write(path)


def deck_copy(deck, path):
    """The deck's text with one thread, since the windows run side by side."""
    text = tree.parse(deck).getroot().findtext("text") if deck.endswith(".lydrc") else open(deck).read()
    if not text or "source($in_gds)" not in text:
        fail("%s holds no deck that reads $in_gds" % deck)
    text, count = re.subn(r"^\s*threads\(.*\)\s*$", "threads(1)", text, flags=re.M)
    if count != 1:
        fail("expected one threads() line in %s, found %d" % (deck, count))
    with open(path, "w") as handle:
        handle.write(text + '\nputs "%s"\n' % FINISHED)


def run_deck(deck, gds, timeout):
    # The deck writes its report relative to the clip's folder, so every
    # path it gets is absolute.
    gds = os.path.abspath(gds)
    report = gds[:-4] + ".lyrdb"
    log = gds[:-4] + ".log"
    command = ["klayout", "-b", "-r", deck, "-rd", "in_gds=" + gds, "-rd", "report_file=" + report]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return "timed out after %d s (%s)" % (timeout, log)
    if status != 0:
        return "exit status %d (%s)" % (status, log)
    if FINISHED not in open(log).read():
        return "the deck did not finish (%s)" % log
    if not os.path.isfile(report):
        return "no marker database %s" % report
    return None


def markers(report, window):
    """(rule, geometry) of every marker that touches the window."""
    database = rdb.ReportDatabase("")
    database.load(report)
    found = collections.Counter()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_box():
                shape, box = value.box(), value.box()
            elif value.is_polygon():
                shape, box = value.polygon(), value.polygon().bbox()
            elif value.is_edge_pair():
                shape, box = value.edge_pair(), value.edge_pair().bbox()
            elif value.is_edge():
                shape, box = value.edge(), value.edge().bbox()
            else:
                continue
            if box.touches(window):
                found[(rule, str(shape))] += 1
    return found


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--margin", type=float, default=1.0)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for old in os.listdir(args.work):
        if old.endswith((".gds", ".lyrdb", ".log")):
            os.remove(os.path.join(args.work, old))
    deck = os.path.abspath(os.path.join(args.work, "deck.drc"))
    deck_copy(os.path.expandvars(args.deck), deck)

    base, base_top = read(args.base)
    revision, revision_top = read(args.revision)
    die = outline(revision, revision_top)
    if outline(base, base_top) != die:
        fail("the two die outlines differ")
    boxes = changed_boxes(base, base_top, revision, revision_top)
    crossed, columns, rows = windows_crossed(die, boxes)
    if not crossed:
        fail("no shape differs between %s and %s" % (args.base, args.revision))

    # Clips of both layouts, then the deck on each
    jobs = []
    for column, row in sorted(crossed):
        window = window_box(die, column, row)
        for side, layout, top in (("base", base, base_top), ("revision", revision, revision_top)):
            path = os.path.join(args.work, "%s_x%02d_y%02d.gds" % (side, column, row))
            clip(layout, top, window, args.margin, path)
            jobs.append(path)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        errors = dict(zip(jobs, pool.map(lambda path: run_deck(deck, path, args.timeout), jobs)))

    lines = ["# %s against %s, %d of the die's %d windows (%d x %d), margin %.1f um"
             % (args.revision, args.base, len(crossed), columns * rows, columns, rows, args.margin),
             "%-8s %-27s %8s %8s %8s %6s  %s" % ("window", "box_um", "changed", "base", "revision", "new", "new markers")]
    status = 0
    new_total = 0
    for column, row in sorted(crossed):
        window = window_box(die, column, row)
        name = "x%02d_y%02d" % (column, row)
        paths = [os.path.join(args.work, "%s_%s.gds" % (side, name)) for side in ("base", "revision")]
        problems = [errors[path] for path in paths if errors[path]]
        if problems:
            lines.append("FAIL %s: %s" % (name, "; ".join(problems)))
            status = 1
            continue
        before = markers(paths[0][:-4] + ".lyrdb", window)
        after = markers(paths[1][:-4] + ".lyrdb", window)
        new = after - before
        new_total += sum(new.values())
        rules = collections.Counter(rule for rule, _ in new.elements())
        box = "%.1f,%.1f %.1f,%.1f" % (window.left, window.bottom, window.right, window.top)
        lines.append("%-8s %-27s %8d %8d %8d %6d  %s" % (name, box, crossed[(column, row)], sum(before.values()),
                                                         sum(after.values()), sum(new.values()),
                                                         " ".join("%s:%d" % item for item in sorted(rules.items())) or "-"))
        for rule, shape in sorted(new):
            lines.append("    new %s at %s" % (rule, shape))
    if new_total:
        lines.append("FAIL %d markers in the revision's windows that the base layout's do not have" % new_total)
        status = 1
    if not status:
        lines.append("ok   no new marker in the %d windows that changed shapes cross" % len(crossed))

    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(status)


if __name__ == "__main__":
    main()
