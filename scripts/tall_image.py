#!/usr/bin/env python3
# ============================================================================
# tall_image.py            Routed layout picture of sod_tall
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
EDGE_UM       = 1.2
BAR_UM        = 0.8
LANE_UM       = 1.2
LEADER_UM     = 0.2
STRIP_UM      = 3.0
MARGIN_UM     = 3.0
LEGEND_STEP   = 1.4

# Sheet layers: number, fill, frame, hollow, frame width. The view draws
# them in this order, the first at the bottom.
STYLES = {
    "row band": (1, 0xe2eafa, 0xe2eafa, False, 1),
    "logic band": (2, 0xf8f3e8, 0xf8f3e8, False, 1),
    "wiring": (3, 0xd0d0d0, 0xd0d0d0, False, 1),
    "row wiring": (4, 0xaabde2, 0xaabde2, False, 1),
    "cell": (5, 0xdcc090, 0xdcc090, False, 1),
    "macro": (6, 0xf4f8ff, 0x1040a0, False, 2),
    "bound": (7, 0x404040, 0x404040, False, 1),
    "row strip": (8, 0x6088c8, 0x6088c8, False, 1),
    "logic strip": (9, 0xc8a060, 0xc8a060, False, 1),
    "pin": (10, 0xb01010, 0xb01010, False, 1),
    "macro name": (11, 0x1040a0, 0x1040a0, False, 1),
    "pin name": (12, 0xb01010, 0xb01010, False, 1),
    "title": (13, 0x202020, 0x202020, False, 1),
    "caption": (14, 0x606060, 0x606060, False, 1),
}

# What each region holds besides its macros
CONTENTS = {
    "north strip": "class and tile output registers, row 0 SRAM clock gates",
    "centre band": "line-buffer control, edge compare, class assembly, tile accumulation, SRAM clock branch, "
                   "AHB slave at the west end",
    "south region": "state and luma pin registers, mixture pipeline, state output registers",
}

# Interface of a pin, by the start of its name
INTERFACES = [
    (r"ahb_", "AHB-Lite"),
    (r"(scan_|test_mode)", "test ports"),
    (r"(state_in|luma_in|state_out|class_out|tile_out)_", None),
]

Band = collections.namedtuple("Band", "name box")


def fail(message):
    sys.exit("tall_image: " + message)


def text_um(words):
    return len(words) * CHARACTER_PX / PIXELS_PER_UM


# ----------------------------------------------------------------------------
# Outline report, macros and pins
# ----------------------------------------------------------------------------

def read_outline(path, die):
    """Regions from south to north. A region that the report gives only in
    y spans the die."""
    regions, halo = [], None
    for line in lines_of(path):
        match = re.match(r"(\S.*?)(?: \(y\))?\s+([0-9.]+) \.\. ([0-9.]+)(?:, ([0-9.]+) \.\. ([0-9.]+))?$", line)
        if match:
            bounds = [float(number) for number in match.groups()[1:] if number is not None]
            if len(bounds) == 2:
                bounds = [die.left, die.right] + bounds
            regions.append(Band(match.group(1), db.DBox(bounds[0], bounds[2], bounds[1], bounds[3])))
        match = re.match(r"macro halo\s+([0-9.]+)$", line)
        if match:
            halo = float(match.group(1))
    if halo is None or len(regions) < 2:
        fail("%s gives no regions or no macro halo" % path)
    regions.sort(key=lambda region: region.box.bottom)
    for lower, upper in zip(regions, regions[1:]):
        if abs(lower.box.top - upper.box.bottom) > 0.01:
            fail("%s ends at %g um and %s starts at %g um"
                 % (lower.name, lower.box.top, upper.name, upper.box.bottom))
    return regions, halo


def short_name(instance):
    match = re.search(r"u_store(\d+)_bank(\d+)\.u_macro$", instance)
    if match:
        return "store%s bank%s" % match.groups()
    if instance.endswith("u_tile_ram.u_macro"):
        return "tile RAM"
    fail("no short name for macro %s" % instance)


def read_macros(text, components, units, halo):
    # The DEF gives no macro size, so a macro is taken as the placement
    # blockage around its origin less the halo.
    blockages = [db.DBox(*(float(value) / units for value in corners))
                 for corners in re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
    macros = {}
    for instance, entry in components.items():
        match = re.search(r" fakeram\w+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", entry)
        if not match:
            continue
        origin = db.DPoint(float(match.group(1)) / units, float(match.group(2)) / units)
        found = [box for box in blockages if box.contains(origin)]
        if len(found) != 1:
            fail("macro %s at %s lies in %d placement blockages" % (instance, origin, len(found)))
        macros[short_name(instance)] = found[0].enlarged(-halo, -halo)
    if not macros:
        fail("no macro in the DEF")
    return macros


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
        match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", text)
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
# Sheet
# ----------------------------------------------------------------------------

class Sheet:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.cell = self.layout.create_cell("tall_layout")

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

def row_contents(region, macros):
    held = [name for name, box in macros.items() if region.box.contains(box.center())]
    if not held:
        fail("%s holds no macro" % region.name)
    outside = [name for name in held if not macros[name].inside(region.box.enlarged(0.01, 0.01))]
    if outside:
        fail("%s reach out of %s" % (" and ".join(outside), region.name))
    banks = [name for name in held if name.startswith("store")]
    stores = sorted(set("line store %s" % name.split()[0][5:] for name in banks))
    words = "%s, %d macros" % (" and ".join(stores), len(banks))
    if "tile RAM" in held:
        words += ", tile RAM at the east end"
    return words, held


def place_regions(sheet, die, regions, macros, layout, top, strip_x):
    line_um = LINE_PX / PIXELS_PER_UM
    placed, blocks = set(), []
    for region in regions:
        kind = "row" if region.name.startswith("macro row") else "logic"
        box = region.box
        if kind == "row":
            contents, held = row_contents(region, macros)
            placed.update(held)
            sheet.put("row wiring", wiring(layout, top, box))
        elif region.name in CONTENTS:
            contents = CONTENTS[region.name]
        else:
            fail("no contents are known for %s" % region.name)
        sheet.put(kind + " band", box)
        sheet.put(kind + " strip", db.DBox(strip_x, box.bottom, strip_x + STRIP_UM, box.top))
        for y in (box.bottom, box.top):
            sheet.line("bound", db.DPoint(die.left, y), db.DPoint(strip_x + STRIP_UM, y))
        lines = ["%s  %g to %g um" % (region.name, box.bottom, box.top)] + wrap(contents, 40)
        blocks.append((box.center().y, len(lines) * line_um, lines))
    if set(macros) - placed:
        fail("macros in no macro row: %s" % " ".join(sorted(set(macros) - placed)))

    text_x = strip_x + STRIP_UM + 1.5
    for (_, height, lines), place in zip(blocks, spread([block[:2] for block in blocks], line_um / 2)):
        for step, words in enumerate(lines):
            y = place + height / 2 - (step + 0.5) * line_um
            sheet.text("title" if step == 0 else "caption", words, text_x, y)
    return text_x + max(text_um(words) for block in blocks for words in block[2])


def place_macros(sheet, macros):
    line_um = LINE_PX / PIXELS_PER_UM
    for name, box in macros.items():
        sheet.put("macro", box)
        words = name.split()
        for step, word in enumerate(words):
            y = box.center().y + ((len(words) - 1) / 2 - step) * line_um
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
    line_um = LINE_PX / PIXELS_PER_UM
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
        sizes = [text_um(key) if across else line_um for key in members]
        places = spread([((spans[key][0] + spans[key][1]) / 2, size) for key, size in zip(members, sizes)], 2.0)
        for key, place in zip(members, places):
            low, high, lane = spans[key]
            centre, inner = (low + high) / 2, lane * LANE_UM + 0.3
            sheet.put("pin", db.DBox(edge_point(die, edge, low, inner), edge_point(die, edge, high, inner + BAR_UM)))
            sheet.line("pin", edge_point(die, edge, centre, inner + BAR_UM), edge_point(die, edge, centre, knee))
            sheet.line("pin", edge_point(die, edge, centre, knee), edge_point(die, edge, place, knee))
            sheet.line("pin", edge_point(die, edge, place, knee), edge_point(die, edge, place, label_out - 0.5))
            if across:
                point = edge_point(die, edge, place, label_out + line_um / 2)
                sheet.text("pin name", key, point.x, point.y, db.HAlign.HAlignCenter)
            else:
                point = edge_point(die, edge, place, label_out)
                sheet.text("pin name", key, point.x, point.y,
                           db.HAlign.HAlignRight if edge == "west" else db.HAlign.HAlignLeft)
        reach[edge] = label_out + (line_um if across else max(text_um(key) for key in members))
    return reach


def place_legend(sheet, origin, keys):
    line_um = LINE_PX / PIXELS_PER_UM
    for step, (style, words) in enumerate(keys):
        corner = db.DPoint(origin.x, origin.y - step * LEGEND_STEP * line_um)
        sheet.put(style, db.DBox(corner.x, corner.y - line_um / 3, corner.x + 4.0, corner.y + line_um / 3))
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
    parser.add_argument("--def", dest="route_def", required=True)
    for option in ("--gds", "--outline", "--png"):
        parser.add_argument(option, required=True)
    args = parser.parse_args()
    route_def = args.route_def
    for path in (route_def, args.gds, args.outline):
        if not os.path.isfile(path):
            fail("no file %s" % path)

    # Layout, regions and macros
    layout, top = read(args.gds)
    die = outline(layout, top)
    regions, halo = read_outline(args.outline, die)
    units = def_units(route_def)
    sections = def_sections(route_def)
    macros = read_macros("\n".join(lines_of(route_def)), sections["COMPONENTS"], units, halo)
    groups = read_pins(sections["PINS"], units, die)
    cells, cell_count = logic_cells(top)

    # Sheet
    sheet = Sheet(layout.dbu)
    wires = wiring(layout, top)
    if wires.is_empty():
        fail("no wiring on M2 to M7 in the GDS")
    sheet.put("wiring", wires)
    sheet.put("cell", cells)
    place_macros(sheet, macros)
    reach = place_pins(sheet, die, groups)
    strip_x = die.right + max(reach.get("east", 0), 2.0) + 2.0
    right = place_regions(sheet, die, regions, macros, layout, top, strip_x)
    sheet.put("bound", sheet.region(die) - sheet.region(die.enlarged(-0.3, -0.3)))

    # Title and legend
    route_hash = sha256(route_def)[:8]
    line_um = LINE_PX / PIXELS_PER_UM
    sheet.text("title", "sod_tall routed layout, die %g x %g um, route DEF %s..."
               % (die.width(), die.height(), route_hash),
               die.left - reach.get("west", 0), die.top + reach.get("north", 0) + 1.5 * line_um)
    keys = [("cell", "logic cells (no fill, decap or tap)"), ("wiring", "M2 to M7 wiring"),
            ("row wiring", "M2 to M7 wiring in a macro row"), ("macro", "fakeram_256x64 macro"),
            ("pin", "pins of one interface")]
    legend = db.DPoint(strip_x, die.bottom - reach.get("south", 0) + line_um)
    place_legend(sheet, legend, keys)

    # Picture
    box = sheet.cell.dbbox() + die + db.DPoint(right, die.top)
    box += db.DPoint(legend.x, legend.y - len(keys) * LEGEND_STEP * line_um)
    render(sheet, box.enlarged(MARGIN_UM, MARGIN_UM), args.png)

    rows = sum(1 for region in regions if region.name.startswith("macro row"))
    print("tall_image: %d regions (%d macro rows), %d macros, %d interfaces on %d edges, %d logic cells, "
          "route DEF %s, %s" % (len(regions), rows, len(macros), len(groups),
                                len(set(group[0] for group in groups.values())), cell_count, route_hash, args.png))


if __name__ == "__main__":
    main()
