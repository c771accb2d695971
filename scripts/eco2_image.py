#!/usr/bin/env python3
# ============================================================================
# eco2_image.py            Panels of revision 1.4's changed windows
# ============================================================================

import argparse
import collections
import os
import re
import struct
import sys
import zlib

import numpy

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_changed_windows import WINDOW_UM, outline, window_box, windows_crossed  # noqa: E402
from eco2_record import def_sections, lines_of, read_spares, sha256  # noqa: E402
from gds_layers import flat, read  # noqa: E402

# GDS layers of M1 to M5, and of V1 to V4
METALS = [19, 20, 30, 40, 50]
VIAS = [21, 25, 35, 45]

# Sheet in um, and its scale
MARGIN_UM      = 0.5
GAP_UM         = 0.4
TITLE_UM       = 0.8
FRAME_UM       = 0.02
GROW_UM        = 0.01
LEADER_UM      = 0.02
LABEL_STEP_UM  = 0.32
LEGEND_STEP_UM = 0.5
PIXELS_PER_UM  = 48
FONT_SIZE      = 2

# Width of one character of the view's font at that size, measured on the
# picture, since the view gives no text extents
CHARACTER_PX = 11.5

# Sheet layers: number, fill, frame, hollow, frame width. One grey serves
# every base layer because each further grey adds about 80 kB to the picture.
STYLES = {
    "base": (1, 0xd8d8d8, 0xd8d8d8, False, 1),
    "window": (2, 0x909090, 0x909090, True, 1),
    "removed": (3, 0xff9900, 0xff9900, False, 1),
    "added": (4, 0xe00000, 0xe00000, False, 1),
    "spare": (5, 0x0040ff, 0x0040ff, True, 3),
    "label": (6, 0x0030c0, 0x0030c0, False, 1),
    "title": (7, 0x202020, 0x202020, False, 1),
}

Panel = collections.namedtuple("Panel", "name window zone origin spares")


def fail(message):
    sys.exit("eco2_image: " + message)


# ----------------------------------------------------------------------------
# Changes in the GDS and the DEF
# ----------------------------------------------------------------------------

def changed_wiring(base, base_top, revision, revision_top):
    added, removed = db.Region(), db.Region()
    for number in METALS + VIAS:
        info = db.LayerInfo(number, 0)
        before, after = flat(base, base_top, info), flat(revision, revision_top, info)
        added += after.not_in(before)
        removed += before.not_in(after)
    return added, removed


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return float(match.group(1))
    fail("%s has no UNITS line" % path)


def route_pieces(text):
    start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    if not start:
        return set()
    pieces = re.split(r" NEW |\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", text[start.start():])
    return set(piece.strip() for piece in pieces if piece.strip())


def piece_box(piece, units):
    # A RECT patch is given relative to the point before it, so it is
    # dropped and the point alone stands for it.
    piece = re.sub(r"RECT \([^)]*\)", "", piece)
    box, x, y = db.DBox(), None, None
    for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
        x = x if first == "*" else float(first) / units
        y = y if second == "*" else float(second) / units
        box += db.DPoint(x, y)
    return box


def changed_net_boxes(names, before, after, units):
    boxes = {}
    for name in names:
        if name not in after["NETS"]:
            fail("changed net %s is not in the revision's DEF" % name)
        old, new = route_pieces(before["NETS"].get(name, "")), route_pieces(after["NETS"][name])
        boxes[name] = [piece_box(piece, units) for piece in sorted(old ^ new)]
        if not boxes[name]:
            fail("the wiring of changed net %s is the same in both DEFs" % name)
    return boxes


def spare_boxes(spares, revision_top, after, units):
    boxes = {}
    for name, _, cell_name, _, _, _ in spares:
        match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", after["COMPONENTS"].get(name, ""))
        if not match:
            fail("spare %s is not placed in the revision's DEF" % name)
        corner = db.DPoint(float(match.group(1)) / units + 0.01, float(match.group(2)) / units + 0.01)
        found = [inst.dbbox() for inst in revision_top.each_overlapping_inst(db.DBox(corner, corner))
                 if inst.cell.name == cell_name]
        if len(found) != 1:
            fail("found %d instances of %s at %s for %s" % (len(found), cell_name, corner, name))
        boxes[name] = found[0]
    return boxes


# ----------------------------------------------------------------------------
# Sheet
# ----------------------------------------------------------------------------

class Sheet:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.cell = self.layout.create_cell("eco2_panels")

    def region(self, box):
        return db.Region(box.to_itype(self.layout.dbu))

    def put(self, style, region, offset):
        layer = self.layout.layer(STYLES[style][0], 0)
        self.cell.shapes(layer).insert(region.moved(offset.to_itype(self.layout.dbu)))

    def text(self, style, words, x, y, align_right=False):
        text = db.DText(words, db.DTrans(db.DVector(x, y)))
        text.valign = db.VAlign.VAlignCenter
        text.halign = db.HAlign.HAlignRight if align_right else db.HAlign.HAlignLeft
        self.cell.shapes(self.layout.layer(STYLES[style][0], 0)).insert(text)


def staircase(zone, spares):
    # Names are stacked away from the nearer edge of the panel, in an order
    # that keeps every leader clear of the other names.
    upward = min(box.center().y for _, box in spares) < zone.center().y
    edge = max(box.top for _, box in spares) if upward else min(box.bottom for _, box in spares)
    length = max(len(name) for name, _ in spares) * CHARACTER_PX / PIXELS_PER_UM
    leftward = max(box.center().x for _, box in spares) + 2 * LEADER_UM + length > zone.right
    labels, area = [], db.DBox()
    for step, (name, box) in enumerate(sorted(spares, key=lambda spare: spare[1].center().x,
                                              reverse=not leftward), 1):
        level = edge + step * LABEL_STEP_UM * (1 if upward else -1)
        x = box.center().x
        anchor = x - LEADER_UM if leftward else x + 2 * LEADER_UM
        labels.append((name, box, x, level, anchor, leftward))
        area += db.DBox(anchor - length if leftward else anchor, level - LABEL_STEP_UM / 2,
                        anchor if leftward else anchor + length, level + LABEL_STEP_UM / 2)
    return labels, area


def place_panel(sheet, panel, wiring, marks, nets, labelled):
    offset = panel.origin - panel.zone.p1
    clip = sheet.region(panel.zone)

    # Wiring and window
    for top, index in wiring:
        shapes = top.begin_shapes_rec_touching(index, panel.zone.to_itype(sheet.layout.dbu))
        sheet.put("base", db.Region(shapes) & clip, offset)
    for style in ("removed", "added"):
        sheet.put(style, marks[style] & clip, offset)
    sheet.put("window", sheet.region(panel.window) - sheet.region(panel.window.enlarged(-FRAME_UM, -FRAME_UM)),
              offset)

    # Spares and their names
    for _, box in panel.spares:
        sheet.put("spare", sheet.region(box & panel.zone), offset)
    for name, box, x, level, anchor, leftward in (staircase(panel.zone, labelled)[0] if labelled else []):
        start = box.top if level > box.top else box.bottom
        sheet.put("label", sheet.region(db.DBox(x, min(start, level), x + LEADER_UM, max(start, level))), offset)
        sheet.text("label", name, anchor + offset.x, level + offset.y, leftward)

    crossing = [net for net, boxes in nets.items() if any(box.touches(panel.zone) for box in boxes)]
    window = panel.window
    sheet.text("title", "%s  %g, %g to %g, %g um  %d changed net%s"
               % (panel.name, window.left, window.bottom, window.right, window.top, len(crossing),
                  "" if len(crossing) == 1 else "s"),
               panel.origin.x, panel.origin.y + panel.zone.height() + TITLE_UM / 2)
    return crossing


def place_legend(sheet, origin, heading, keys):
    sheet.text("title", heading, origin.x, origin.y)
    for step, (style, words) in enumerate(keys, 1):
        corner = db.DVector(origin.x, origin.y - step * LEGEND_STEP_UM)
        sheet.put(style, sheet.region(db.DBox(0, 0, 0.6, 0.3)), corner)
        sheet.text("title", words, corner.x + 0.9, corner.y + 0.15)


def write_png(image, path):
    # The view writes 24-bit PNGs. The sheet has about a dozen colours, so
    # it is written with a palette instead, in well under half the size.
    raw = image.to_bytes()
    width, height = struct.unpack("<II", raw[:8])
    pixels = numpy.frombuffer(raw[8:], dtype="<u4").reshape(height, width) & 0xffffff
    colours, index = numpy.unique(pixels, return_inverse=True)
    if len(colours) > 256:
        fail("%d colours do not fit a palette" % len(colours))
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), index.reshape(height, width).astype(numpy.uint8)])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                     + chunk(b"PLTE", b"".join(int(colour).to_bytes(3, "big") for colour in colours))
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
                     + chunk(b"IEND", b""))


def render(sheet, path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-font-size", str(FONT_SIZE))
    view.show_layout(sheet.layout, False)
    view.clear_layers()
    for number, fill, frame, hollow, width in sorted(STYLES.values()):
        props = lay.LayerPropertiesNode()
        props.source = "%d/0" % number
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = 1 if hollow else 0
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    box = sheet.cell.dbbox().enlarged(GAP_UM, GAP_UM)
    write_png(view.get_pixels_with_options(int(box.width() * PIXELS_PER_UM), int(box.height() * PIXELS_PER_UM),
                                           1, 1, 1, box), path)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    for option in ("--base", "--base-def", "--revision", "--revision-def", "--spares", "--changed-nets", "--png"):
        parser.add_argument(option, required=True)
    args = parser.parse_args()
    for path in (args.base, args.base_def, args.revision, args.revision_def, args.spares, args.changed_nets):
        if not os.path.isfile(path):
            fail("no file %s" % path)

    # Changed wiring and its windows
    base, base_top = read(args.base)
    revision, revision_top = read(args.revision)
    die = outline(revision, revision_top)
    added, removed = changed_wiring(base, base_top, revision, revision_top)
    changed = added + removed
    if changed.is_empty():
        fail("no wiring shape of %s differs from %s" % (args.revision, args.base))
    crossed, _, _ = windows_crossed(die, {"wiring": [polygon.bbox().to_dtype(revision.dbu)
                                                     for polygon in changed.each()]})

    # Spares and changed nets
    units = def_units(args.revision_def)
    if def_units(args.base_def) != units:
        fail("the two DEFs have different units")
    before, after = def_sections(args.base_def), def_sections(args.revision_def)
    grow = int(GROW_UM / revision.dbu)
    marks = {"added": added.sized(grow), "removed": removed.sized(grow),
             "boxes": spare_boxes(read_spares(args.spares), revision_top, after, units)}
    names = [line.strip() for line in lines_of(args.changed_nets) if line.strip()]
    nets = changed_net_boxes(names, before, after, units)

    # Panels where their windows lie, north up
    pitch_x = WINDOW_UM + 2 * MARGIN_UM + GAP_UM
    pitch_y = WINDOW_UM + 2 * MARGIN_UM + TITLE_UM + GAP_UM
    first_column = min(column for column, _ in crossed)
    first_row = min(row for _, row in crossed)
    panels = []
    for column, row in sorted(crossed):
        window = window_box(die, column, row)
        zone = window.enlarged(MARGIN_UM, MARGIN_UM)
        panels.append(Panel("x%02d_y%02d" % (column, row), window, zone,
                            db.DPoint((column - first_column) * pitch_x, (row - first_row) * pitch_y),
                            [(name, box) for name, box in marks["boxes"].items() if box.overlaps(zone)]))

    # A spare on a window's edge shows in two panels. Its name goes in the
    # one where the names hide the fewest changed shapes.
    sheet = Sheet(revision.dbu)
    hidden = {panel.name: changed.interacting(sheet.region(staircase(panel.zone, panel.spares)[1])).count()
              for panel in panels if panel.spares}
    owner = {}
    for panel in sorted((panel for panel in panels if panel.spares), key=lambda panel: hidden[panel.name]):
        for name, _ in panel.spares:
            owner.setdefault(name, panel.name)
    missing = sorted(set(marks["boxes"]) - set(owner))

    wiring = [(revision_top, revision.layer(number, 0)) for number in METALS]
    nets_shown = set()
    for panel in panels:
        labelled = [(name, box) for name, box in panel.spares if owner[name] == panel.name]
        nets_shown.update(place_panel(sheet, panel, wiring, marks, nets, labelled))
    missing += sorted(set(names) - nets_shown)
    if missing:
        fail("not in any panel: %s" % " ".join(missing))

    # Legend and picture
    base_hash, revision_hash = sha256(args.base_def)[:8], sha256(args.revision_def)[:8]
    place_legend(sheet, db.DPoint(0, -GAP_UM - LEGEND_STEP_UM),
                 "sod_lp (route DEF %s...) against sod_eco2 (route DEF %s...)" % (base_hash, revision_hash),
                 [("base", "M1 to M5 of sod_eco2"), ("added", "wiring added"), ("removed", "wiring removed"),
                  ("spare", "spare used"), ("window", "window of the DRC run")])
    render(sheet, args.png)
    print("eco2_image: %d panels, %d spares and %d changed nets, %d added and %d removed wiring shapes, "
          "sod_lp %s sod_eco2 %s, %s" % (len(panels), len(owner), len(nets_shown), added.count(),
                                         removed.count(), base_hash, revision_hash, args.png))


if __name__ == "__main__":
    main()
