#!/usr/bin/env python3
# ============================================================================
# level_image.py           Routed layout picture of a level
# ============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_changed_windows import outline  # noqa: E402
from eco2_image import CHARACTER_PX, FONT_SIZE, def_units, write_png  # noqa: E402
from eco2_record import def_sections, lines_of, sha256  # noqa: E402
from gds_layers import flat, read  # noqa: E402

# GDS layers of M2 to M7
WIRING = [20, 30, 40, 50, 60, 70]

# Cells that carry no logic, left out of the cell layer
PASSIVE = re.compile(r"^(DECAP|FILLER|TAPCELL)")

# Sheet in um, and its scale
PIXELS_PER_UM = 5
LINE_PX       = 17
LINE_UM       = LINE_PX / PIXELS_PER_UM
EDGE_UM       = 1.2
BAR_UM        = 0.8
LANE_UM       = 1.2
LEADER_UM     = 0.2
STRIP_UM      = 3.0
MARGIN_UM     = 3.0
LEGEND_STEP   = 1.4
WRAP          = 40

# Sheet layers: number, fill, frame, hollow, frame width. The view draws
# them in this order, the first at the bottom.
STYLES = {
    "row band":     (1,  0xe2eafa, 0xe2eafa, False, 1),
    "logic band":   (2,  0xf8f3e8, 0xf8f3e8, False, 1),
    "wiring":       (3,  0xd0d0d0, 0xd0d0d0, False, 1),
    "row wiring":   (4,  0xaabde2, 0xaabde2, False, 1),
    "cell":         (5,  0xdcc090, 0xdcc090, False, 1),
    "corner":       (6,  0xcde5c4, 0xcde5c4, False, 1),
    "macro":        (7,  0xf4f8ff, 0x1040a0, False, 2),
    "bound":        (8,  0x404040, 0x404040, False, 1),
    "corner frame": (9,  0x2f7a32, 0x2f7a32, False, 1),
    "row strip":    (10, 0x6088c8, 0x6088c8, False, 1),
    "logic strip":  (11, 0xc8a060, 0xc8a060, False, 1),
    "corner strip": (12, 0x2f7a32, 0x2f7a32, False, 1),
    "pin":          (13, 0xb01010, 0xb01010, False, 1),
    "macro name":   (14, 0x1040a0, 0x1040a0, False, 1),
    "pin name":     (15, 0xb01010, 0xb01010, False, 1),
    "title":        (16, 0x202020, 0x202020, False, 1),
    "caption":      (17, 0x606060, 0x606060, False, 1),
}

# What each region holds besides its macros, by floorplan
CONTENTS = {
    "stacked": {
        "north strip": "class and tile output registers, row 0 SRAM clock gates",
        "centre band": "line-buffer control, edge compare, class assembly, tile accumulation, SRAM clock branch, "
                       "AHB slave at the west end",
        "south region": "state and luma pin registers, mixture pipeline, state output registers",
    },
    "compact": {
        "west region": "state and luma pin registers, join, mixture pipeline, state output registers",
        "centre band": "later mixture stages at the west end, line-buffer control and bank selects, edge compare, "
                       "class assembly, tile accumulation, SRAM clock branch",
        "east strip": "class and tile output registers, under their pins",
        "north-west corner": "AHB slave and settings crossing, under the AHB pins",
    },
}

# Instances of the compact plan's north-west corner
CORNER = re.compile(r"(u_ahb_slave|u_settings_sync|u_ahb_reset_\w+)\.")

# Interface of a pin, by the start of its name
INTERFACES = [
    (r"ahb_", "AHB-Lite"),
    (r"(scan_|test_mode)", "test ports"),
    (r"(state_in|luma_in|state_out|class_out|tile_out)_", None),
]

# A region's side is where its name stands: east of the die for a span in
# y, south or north of it for a span in x.
Region = collections.namedtuple("Region", "name box kind contents side")


def fail(message):
    sys.exit("level_image: " + message)


def text_um(words):
    return len(words) * CHARACTER_PX / PIXELS_PER_UM


# ----------------------------------------------------------------------------
# Outline report, macros and pins
# ----------------------------------------------------------------------------

def read_report(path):
    """Spans of the report's regions by name and axis, and its sizes. A
    span of two numbers is in x unless its name ends in (y)."""
    spans, sizes = {}, {}
    for line in lines_of(path):
        match = re.match(r"(\S.*?)( \(y\))?\s+([0-9.]+) \.\. ([0-9.]+)(?:, ([0-9.]+) \.\. ([0-9.]+))?$", line)
        if match:
            bounds = [float(number) for number in match.groups()[2:] if number is not None]
            if len(bounds) == 4:
                spans[match.group(1)] = {"x": tuple(bounds[:2]), "y": tuple(bounds[2:])}
            else:
                spans[match.group(1)] = {"y" if match.group(2) else "x": tuple(bounds)}
            continue
        match = re.match(r"(\S.*?)\s+([0-9.]+)(?: x ([0-9.]+))?$", line)
        if match:
            sizes[match.group(1)] = [float(number) for number in match.groups()[1:] if number is not None]
    for name in ("macro halo", "die_um", "core_um"):
        if name not in sizes:
            fail("%s gives no %s" % (path, name))
    if len(spans) < 2:
        fail("%s gives no regions" % path)
    return spans, sizes


def core_box(die, sizes):
    width, height = sizes["die_um"]
    if abs(width - die.width()) > 0.001 or abs(height - die.height()) > 0.001:
        fail("the outline report's die is %g x %g um and the GDS die %g x %g um"
             % (width, height, die.width(), die.height()))
    core_width, core_height = sizes["core_um"]
    return die.enlarged(-(width - core_width) / 2, -(height - core_height) / 2)


def short_name(instance):
    match = re.search(r"u_store(\d+)_bank(\d+)\.u_macro$", instance)
    if match:
        return "store%s bank%s" % match.groups()
    if instance.endswith("u_tile_ram.u_macro"):
        return "tile RAM"
    fail("no short name for macro %s" % instance)


def read_macros(text, components, units, halo, core):
    # The DEF gives no macro size, so a macro runs from its origin to the
    # far sides of its placement blockage less the halo. Where the blockage
    # reaches the core edge its halo was cut off, and the macro ends there.
    blockages = [db.DBox(*(float(value) / units for value in corners))
                 for corners in re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
    macros, masters = {}, set()
    for instance, entry in components.items():
        match = re.search(r" (fakeram\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", entry)
        if not match:
            continue
        origin = db.DPoint(float(match.group(2)) / units, float(match.group(3)) / units)
        found = [box for box in blockages if box.contains(origin)]
        if len(found) != 1:
            fail("macro %s at %s lies in %d placement blockages" % (instance, origin, len(found)))
        blockage = found[0]
        right = blockage.right if blockage.right > core.right - 0.01 else blockage.right - halo
        top = blockage.top if blockage.top > core.top - 0.01 else blockage.top - halo
        macros[short_name(instance)] = db.DBox(origin.x, origin.y, right, top)
        masters.add(match.group(1))
    if not macros:
        fail("no macro in the DEF")
    return macros, sorted(masters)


def def_die(text, units):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        fail("the route DEF has no DIEAREA")
    return db.DBox(*(float(value) / units for value in match.groups()))


def check_placement(components, units, top):
    """Every cell that the route DEF places unrotated must stand at the same
    origin in the GDS, or the GDS was written from another DEF."""
    placed = set()
    for entry in components.values():
        match = re.search(r"\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N\b", entry)
        if match:
            placed.add((int(match.group(1)), int(match.group(2))))
    found = set()
    for instance in top.each_inst():
        trans = instance.dcplx_trans
        if trans.angle == 0 and not trans.is_mirror():
            found.add((round(trans.disp.x * units), round(trans.disp.y * units)))
    if placed - found:
        fail("%d of the route DEF's %d unrotated cells stand elsewhere or nowhere in the GDS, so the GDS "
             "was not written from this DEF" % (len(placed - found), len(placed)))


def interface(pin):
    for pattern, name in INTERFACES:
        match = re.match(pattern, pin)
        if match:
            return name or match.group(1)
    return re.sub(r"\[\d+\]$", "", pin)


def read_pins(pins, units, die):
    groups = {}
    for name, text in pins.items():
        if re.search(r"\+ USE (POWER|GROUND)", text):
            continue
        match = re.search(r"\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text)
        if not match:
            fail("pin %s is not placed" % name)
        x, y = float(match.group(1)) / units, float(match.group(2)) / units
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > EDGE_UM:
            fail("pin %s at %g, %g um is on no edge" % (name, x, y))
        key = interface(name)
        place = x if edge in ("south", "north") else y
        if key in groups and groups[key][0] != edge:
            fail("interface %s has pins on the %s and %s edges" % (key, groups[key][0], edge))
        low, high = groups.get(key, (edge, place, place))[1:]
        groups[key] = (edge, min(low, place), max(high, place))
    return groups


def logic_cells(top):
    boxes, count = db.Region(), 0
    for instance in top.each_inst():
        name = instance.cell.name
        if "_ASAP7_" in name and not PASSIVE.match(name):
            boxes.insert(instance.bbox())
            count += 1
    if not count:
        fail("no logic cell in the GDS")
    return boxes, count


def wiring(layout, top, box=None):
    region = db.Region()
    for number in WIRING:
        index = layout.find_layer(db.LayerInfo(number, 0))
        if index is None:
            continue
        if box is None:
            region += flat(layout, top, db.LayerInfo(number, 0))
        else:
            clip = box.to_itype(layout.dbu)
            region += db.Region(top.begin_shapes_rec_touching(index, clip)) & db.Region(clip)
    return region


# ----------------------------------------------------------------------------
# Regions of each floorplan
# ----------------------------------------------------------------------------

def row_contents(name, box, macros):
    held = [macro for macro, place in macros.items() if box.contains(place.center())]
    if not held:
        fail("%s holds no macro" % name)
    outside = [macro for macro in held if not macros[macro].inside(box.enlarged(0.01, 0.01))]
    if outside:
        fail("%s reach out of %s" % (" and ".join(outside), name))
    banks = [macro for macro in held if macro.startswith("store")]
    stores = sorted(set(macro.split()[0][5:] for macro in banks))
    words = "%s, %d macros" % (" and ".join("line store " + store for store in stores), len(banks))
    if "tile RAM" in held:
        words += ", tile RAM at the east end"
    return words, held, stores


def stacked_regions(spans, die, macros):
    """Bands from south to north, each across the die unless the report
    gives its x span."""
    regions, placed = [], set()
    for name, span in spans.items():
        if "y" not in span:
            fail("the stacked plan's %s has no y span" % name)
        left, right = span.get("x", (die.left, die.right))
        box = db.DBox(left, span["y"][0], right, span["y"][1])
        if name.startswith("macro row"):
            contents, held = row_contents(name, box, macros)[:2]
            placed.update(held)
            regions.append(Region(name, box, "row", contents, "east"))
        elif name in CONTENTS["stacked"]:
            regions.append(Region(name, box, "logic", CONTENTS["stacked"][name], "east"))
        else:
            fail("no contents are known for %s" % name)
    if set(macros) - placed:
        fail("macros in no macro row: %s" % " ".join(sorted(set(macros) - placed)))

    regions.sort(key=lambda region: region.box.bottom)
    for lower, upper in zip(regions, regions[1:]):
        if abs(lower.box.top - upper.box.bottom) > 0.01:
            fail("%s ends at %g um and %s starts at %g um"
                 % (lower.name, lower.box.top, upper.name, upper.box.bottom))
    return regions


def corner_area(components, units, dbu):
    """Area of the cells of the AHB slave and settings crossing, grown by
    2 um, merged and shrunk by 1.5 um."""
    area = db.Region()
    for instance, entry in components.items():
        match = re.search(r"\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", entry)
        if CORNER.match(instance) and match:
            corner = db.DPoint(float(match.group(1)) / units, float(match.group(2)) / units)
            area.insert(db.DBox(corner, corner + db.DVector(0.5, 0.27)).to_itype(dbu))
    if area.is_empty():
        fail("no cell of the AHB slave or settings crossing in the DEF")
    return area.sized(int(2.0 / dbu)).merged().sized(-int(1.5 / dbu))


def compact_regions(spans, core, macros, corner, dbu):
    """West region and east strip over the core's height, the two macro
    rows against the north and south core edges, the band between them,
    and the north-west corner where the AHB logic stands."""
    for name in ("macro row 0", "macro row 1", "west region", "east strip", "centre band", "tile macro"):
        if name not in spans:
            fail("the compact plan gives no %s" % name)
    left, right = spans["macro row 0"]["x"]
    if spans["macro row 1"]["x"] != (left, right):
        fail("the macro rows span %g to %g um and %g to %g um" % ((left, right) + spans["macro row 1"]["x"]))
    west, east, band = spans["west region"]["x"], spans["east strip"]["x"], spans["centre band"]["y"]
    if abs(west[1] - left) > 0.1 or abs(east[0] - right) > 0.1:
        fail("the west region, macro rows and east strip do not abut")

    # Macro rows
    contents = CONTENTS["compact"]
    regions, placed = [], set()
    for edge, box in (("north", db.DBox(left, band[1], right, core.top)),
                      ("south", db.DBox(left, core.bottom, right, band[0]))):
        words, held, stores = row_contents("the %s macro row" % edge, box, macros)
        name = "macro row %s" % " and ".join(stores)
        if name not in spans:
            fail("the %s macro row holds line stores %s, which the report does not name" % (edge, " and ".join(stores)))
        placed.update(held)
        regions.append(Region(name, box, "row", words + ", against the %s core edge" % edge, "east"))

    # Band and its tile macro
    box = db.DBox(left, band[0], right, band[1])
    words = contents["centre band"]
    tile = spans["tile macro"]
    tile_box = db.DBox(tile["x"][0], tile["y"][0], tile["x"][1], tile["y"][1]).enlarged(0.1, 0.1)
    for name in set(macros) - placed:
        if not macros[name].inside(box.enlarged(0.1, 0.1)) or not macros[name].inside(tile_box):
            fail("%s is in no macro row and not at the tile macro's place in the band" % name)
        words += ", %s at the %s end" % (name, "east" if macros[name].center().x > box.center().x else "west")
    regions.append(Region("centre band", box, "logic", words, "east"))

    # Strips over the core's height
    regions.append(Region("west region", db.DBox(west[0], core.bottom, west[1], core.top), "logic",
                          contents["west region"], "south"))
    regions.append(Region("east strip", db.DBox(east[0], core.bottom, east[1], core.top), "logic",
                          contents["east strip"], "south"))

    # North-west corner, named by the span of its cells to 0.1 um
    span = corner.bbox().to_dtype(dbu)
    span = db.DBox(*(round(value, 1) for value in (span.left, span.bottom, span.right, span.top)))
    regions.append(Region("north-west corner", span, "corner", contents["north-west corner"], "north"))
    regions.sort(key=lambda region: -region.box.top)
    return regions


# ----------------------------------------------------------------------------
# Sheet
# ----------------------------------------------------------------------------

class Sheet:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.cell = self.layout.create_cell("level_layout")
        self.right = 0.0

    def region(self, box):
        return db.Region(box.to_itype(self.layout.dbu))

    def put(self, style, shape):
        layer = self.layout.layer(STYLES[style][0], 0)
        if isinstance(shape, db.DBox):
            shape = self.region(shape)
        self.cell.shapes(layer).insert(shape)

    def line(self, style, start, end, width=LEADER_UM):
        self.put(style, db.DBox(start, end).enlarged(width / 2, width / 2))

    def text(self, style, words, x, y, halign=db.HAlign.HAlignLeft):
        text = db.DText(words, db.DTrans(db.DVector(x, y)))
        text.valign = db.VAlign.VAlignCenter
        text.halign = halign
        self.cell.shapes(self.layout.layer(STYLES[style][0], 0)).insert(text)
        if halign == db.HAlign.HAlignLeft:
            self.right = max(self.right, x + text_um(words))
        elif halign == db.HAlign.HAlignCenter:
            self.right = max(self.right, x + text_um(words) / 2)


def spread(items, gap):
    """Moves (centre, size) items along a line until none overlap, keeping
    their order and their mean place."""
    order = sorted(range(len(items)), key=lambda index: items[index][0])
    places = [items[index][0] for index in order]
    sizes = [items[index][1] for index in order]
    for _ in range(200):
        moved = False
        for first in range(len(places) - 1):
            overlap = (sizes[first] + sizes[first + 1]) / 2 + gap - (places[first + 1] - places[first])
            if overlap > 1e-6:
                places[first] -= overlap / 2
                places[first + 1] += overlap / 2
                moved = True
        if not moved:
            break
    result = [0.0] * len(items)
    for index, place in zip(order, places):
        result[index] = place
    return result


def wrap(words, width):
    lines, line = [], ""
    for word in words.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = (line + " " + word).strip()
    return lines + [line]


# ----------------------------------------------------------------------------
# Regions, macros and pins on the sheet
# ----------------------------------------------------------------------------

def place_regions(sheet, regions, corner, layout, top):
    for region in regions:
        if region.kind == "corner":
            sheet.put("corner", corner)
            sheet.put("corner frame", corner - corner.sized(-int(LEADER_UM / sheet.layout.dbu)))
            continue
        sheet.put(region.kind + " band", region.box)
        if region.kind == "row":
            sheet.put("row wiring", wiring(layout, top, region.box))


def frame_regions(sheet, regions):
    for region in regions:
        if region.kind != "corner":
            box = sheet.region(region.box)
            sheet.put("bound", box - box.sized(-int(LEADER_UM / sheet.layout.dbu)))


def label_column(sheet, regions, strip_x, guide_x):
    """Names the regions that span y in a column east of the die, each
    beside a strip over its span."""
    blocks = []
    for region in regions:
        box = region.box
        sheet.put(region.kind + " strip", db.DBox(strip_x, box.bottom, strip_x + STRIP_UM, box.top))
        for y in (box.bottom, box.top):
            sheet.line("bound", db.DPoint(guide_x, y), db.DPoint(strip_x + STRIP_UM, y))
        lines = ["%s  %g to %g um" % (region.name, box.bottom, box.top)] + wrap(region.contents, WRAP)
        blocks.append((box.center().y, len(lines) * LINE_UM, lines))

    text_x = strip_x + STRIP_UM + 1.5
    for (_, height, lines), place in zip(blocks, spread([block[:2] for block in blocks], LINE_UM / 2)):
        for step, words in enumerate(lines):
            y = place + height / 2 - (step + 0.5) * LINE_UM
            sheet.text("title" if step == 0 else "caption", words, text_x, y)


def label_row(sheet, regions, strip_y, upward):
    """Names the regions that span x in a row beyond a die edge, each beside
    a strip over its span, and returns how far the names reach."""
    sign = 1 if upward else -1
    far, end, depth = strip_y + sign * STRIP_UM, None, 0
    for region in sorted(regions, key=lambda region: region.box.left):
        box = region.box
        sheet.put(region.kind + " strip", db.DBox(box.left, strip_y, box.right, far))
        lines = ["%s  %g to %g um" % (region.name, box.left, box.right)] + wrap(region.contents, WRAP)
        x = box.left if end is None else max(box.left, end + 2.0)
        for step, words in enumerate(lines):
            out = len(lines) - step - 0.25 if upward else step + 0.75
            sheet.text("title" if step == 0 else "caption", words, x, far + sign * out * LINE_UM)
        end = x + max(text_um(words) for words in lines)
        depth = max(depth, len(lines))
    return far + sign * (depth + 0.25) * LINE_UM


def place_macros(sheet, macros):
    for name, box in macros.items():
        sheet.put("macro", box)
        words = name.split()
        for step, word in enumerate(words):
            y = box.center().y + ((len(words) - 1) / 2 - step) * LINE_UM
            sheet.text("macro name", word, box.center().x, y, db.HAlign.HAlignCenter)


def edge_point(die, edge, along, out):
    if edge == "south":
        return db.DPoint(along, die.bottom - out)
    if edge == "north":
        return db.DPoint(along, die.top + out)
    if edge == "west":
        return db.DPoint(die.left - out, along)
    return db.DPoint(die.right + out, along)


def place_pins(sheet, die, groups):
    """Draws a bar along each interface's span of pins, in lanes outward
    from the edge, and names it beyond the last lane. Returns how far the
    names reach out from each edge."""
    reach = {}
    for edge in ("south", "north", "west", "east"):
        members = sorted((key for key, group in groups.items() if group[0] == edge), key=lambda key: groups[key][1])
        if not members:
            continue

        # Lanes
        spans, lanes = {}, []
        for key in members:
            low, high = groups[key][1:]
            if high - low < BAR_UM:
                low, high = (low + high - BAR_UM) / 2, (low + high + BAR_UM) / 2
            lane = next((number for number, end in enumerate(lanes) if end + LANE_UM / 2 < low), len(lanes))
            if lane == len(lanes):
                lanes.append(high)
            lanes[lane] = high
            spans[key] = (low, high, lane)

        # Bars, leaders and names
        knee = (len(lanes) + 0.5) * LANE_UM
        label_out = knee + 1.5
        across = edge in ("south", "north")
        sizes = [text_um(key) if across else LINE_UM for key in members]
        places = spread([((spans[key][0] + spans[key][1]) / 2, size) for key, size in zip(members, sizes)], 2.0)
        for key, place in zip(members, places):
            low, high, lane = spans[key]
            centre, inner = (low + high) / 2, lane * LANE_UM + 0.3
            sheet.put("pin", db.DBox(edge_point(die, edge, low, inner), edge_point(die, edge, high, inner + BAR_UM)))
            sheet.line("pin", edge_point(die, edge, centre, inner + BAR_UM), edge_point(die, edge, centre, knee))
            sheet.line("pin", edge_point(die, edge, centre, knee), edge_point(die, edge, place, knee))
            sheet.line("pin", edge_point(die, edge, place, knee), edge_point(die, edge, place, label_out - 0.5))
            if across:
                point = edge_point(die, edge, place, label_out + LINE_UM / 2)
                sheet.text("pin name", key, point.x, point.y, db.HAlign.HAlignCenter)
            else:
                point = edge_point(die, edge, place, label_out)
                sheet.text("pin name", key, point.x, point.y,
                           db.HAlign.HAlignRight if edge == "west" else db.HAlign.HAlignLeft)
        reach[edge] = label_out + (LINE_UM if across else max(text_um(key) for key in members))
    return reach


def place_legend(sheet, origin, keys):
    for step, (style, words) in enumerate(keys):
        corner = db.DPoint(origin.x, origin.y - step * LEGEND_STEP * LINE_UM)
        sheet.put(style, db.DBox(corner.x, corner.y - LINE_UM / 3, corner.x + 4.0, corner.y + LINE_UM / 3))
        sheet.text("caption", words, corner.x + 5.5, corner.y)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def render(sheet, box, path):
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
    write_png(view.get_pixels_with_options(int(box.width() * PIXELS_PER_UM), int(box.height() * PIXELS_PER_UM),
                                           1, 1, 1, box), path)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--plan", required=True, choices=sorted(CONTENTS))
    parser.add_argument("--def", dest="route_def", required=True)
    for option in ("--gds", "--outline", "--png"):
        parser.add_argument(option, required=True)
    args = parser.parse_args()
    route_def = args.route_def
    for path in (route_def, args.gds, args.outline):
        if not os.path.isfile(path):
            fail("no file %s" % path)

    # Layout, report and macros
    layout, top = read(args.gds)
    die = outline(layout, top)
    units = def_units(route_def)
    text = "\n".join(lines_of(route_def))
    placed_die = def_die(text, units)
    if max(abs(placed_die.width() - die.width()), abs(placed_die.height() - die.height())) > 0.001:
        fail("the GDS die is %g x %g um and the route DEF's %g x %g um, so they are not one layout"
             % (die.width(), die.height(), placed_die.width(), placed_die.height()))
    spans, sizes = read_report(args.outline)
    core = core_box(die, sizes)
    sections = def_sections(route_def)
    check_placement(sections["COMPONENTS"], units, top)
    macros, masters = read_macros(text, sections["COMPONENTS"], units, sizes["macro halo"][0], core)

    # Regions, pins and cells
    corner = None
    if args.plan == "stacked":
        regions = stacked_regions(spans, die, macros)
    else:
        corner = corner_area(sections["COMPONENTS"], units, layout.dbu)
        regions = compact_regions(spans, core, macros, corner, layout.dbu)
    groups = read_pins(sections["PINS"], units, die)
    cells, cell_count = logic_cells(top)

    # Layout on the sheet
    sheet = Sheet(layout.dbu)
    wires = wiring(layout, top)
    if wires.is_empty():
        fail("no wiring on M2 to M7 in the GDS")
    sheet.put("wiring", wires)
    sheet.put("cell", cells)
    place_regions(sheet, regions, corner, layout, top)
    place_macros(sheet, macros)
    reach = place_pins(sheet, die, groups)

    # Region names
    sides = {side: [region for region in regions if region.side == side] for side in ("east", "north", "south")}
    strip_x = die.right + max(reach.get("east", 0), 2.0) + 2.0
    if args.plan == "stacked":
        label_column(sheet, sides["east"], strip_x, die.left)
    else:
        frame_regions(sheet, regions)
        label_column(sheet, sides["east"], strip_x, die.right)
    north = die.top + reach.get("north", 0)
    south = die.bottom - reach.get("south", 0)
    if sides["north"]:
        north = label_row(sheet, sides["north"], north + 1.0, True)
    if sides["south"]:
        south = label_row(sheet, sides["south"], south - 1.0, False)
    sheet.put("bound", sheet.region(die) - sheet.region(die.enlarged(-0.3, -0.3)))

    # Title and legend
    route_hash = sha256(route_def)[:8]
    sheet.text("title", "%s routed layout, die %g x %g um, route DEF %s..."
               % (args.level, die.width(), die.height(), route_hash),
               die.left - reach.get("west", 0), north + 1.5 * LINE_UM)
    keys = [("cell", "logic cells (no fill, decap or tap)"), ("wiring", "M2 to M7 wiring"),
            ("row wiring", "M2 to M7 wiring in a macro row"), ("macro", "%s macro" % " and ".join(masters)),
            ("pin", "pins of one interface")]
    if corner is not None:
        keys.insert(1, ("corner", "area of the AHB slave and settings crossing"))
    if sides["south"]:
        legend = db.DPoint(die.left, south - LINE_UM)
    else:
        legend = db.DPoint(strip_x, south + LINE_UM)
    place_legend(sheet, legend, keys)

    # Picture
    box = sheet.cell.dbbox() + die + db.DPoint(sheet.right, die.top)
    box += db.DPoint(legend.x, legend.y - len(keys) * LEGEND_STEP * LINE_UM)
    render(sheet, box.enlarged(MARGIN_UM, MARGIN_UM), args.png)

    rows = sum(1 for region in regions if region.kind == "row")
    print("level_image: %s, %d regions (%d macro rows), %d macros, %d interfaces on %d edges, %d logic cells, "
          "route DEF %s, %s" % (args.level, len(regions), rows, len(macros), len(groups),
                                len(set(group[0] for group in groups.values())), cell_count, route_hash, args.png))


if __name__ == "__main__":
    main()
