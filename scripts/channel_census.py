#!/usr/bin/env python3
# ============================================================================
# channel_census.py        Foreign nets in the SRAM pin channels
# ============================================================================
"""Count what lies in each SRAM pin channel of a routed DEF besides its pair.

    channel_census.py FINAL.def

A pin channel is the 5 um gap between two macros of one row that face each
other, less 2 um at each mouth, where wires turn in. The plan lets it carry below M5 only the nets that reach one of its two
macros and the SRAM clocks, and no cell. The census lists the cells and the
other nets with wiring below M5 in each channel, and counts the nets that
cross it on M5 to M7. It fails only where it finds no channel. The macro is
the level's own (SRAM_MACRO, fakeram_256x64 if unset), sized from its LEF.
"""

import re
import sys

from kit_macro import macro_size, sram_macro

MACRO = sram_macro()
WIDTH, HEIGHT = macro_size(MACRO)
CHANNEL = 5.0
LOW_LAYERS = {"M1", "M2", "M3", "M4"}
MOUTH = 2.0


def read(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    macros, cells = {}, []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        x, y = int(x) / units, int(y) / units
        if master == MACRO:
            macros[name] = (x, y, x + WIDTH, y + HEIGHT, orient)
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            cells.append((name, x, y))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wiring = {}
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split()[0]
        head = re.split(r"\+ ROUTED", block)[0]
        pins = set(re.findall(r"\( (\S+) \S+ \)", head))
        segments = []
        for part in re.split(r"\+ ROUTED|\n\s+NEW", block)[1:]:
            fields = part.split()
            if not fields:
                continue
            layer = fields[0]
            points, last = [], (None, None)
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                points.append(point)
                last = point
            segments.append((layer, points))
        wiring[name] = (pins, segments)
    return macros, cells, wiring


def channels(macros):
    found = []
    for left, box in macros.items():
        for right, other in macros.items():
            if other[1] == box[1] and abs(other[0] - box[2] - CHANNEL) < 0.1 \
                    and box[4] in ("FN", "MY") and other[4] in ("N", "R0"):
                found.append((left, right, (box[2], box[1] + MOUTH, other[0], box[3] - MOUTH)))
    return found


def crosses(points, area):
    x0, y0, x1, y1 = area
    pairs = list(zip(points, points[1:])) or [(points[0], points[0])] if points else []
    for (xa, ya), (xb, yb) in pairs:
        if max(xa, xb) > x0 and min(xa, xb) < x1 and max(ya, yb) > y0 and min(ya, yb) < y1:
            return True
    return False


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    macros, cells, wiring = read(sys.argv[1])
    found = channels(macros)
    if not found:
        print("FAIL no facing macro pair with a %.0f um channel in %s" % (CHANNEL, sys.argv[1]))
        return 1
    cells_total, nets_total = 0, 0
    for left, right, area in found:
        pair = {left, right}
        label = "%s|%s" % (left.split(".")[1], right.split(".")[1])
        inside = [name for name, x, y in cells if area[0] <= x < area[2] and area[1] <= y < area[3]]
        low, high = [], 0
        for name, (pins, segments) in wiring.items():
            if pins & pair:
                continue
            layers = {layer for layer, points in segments if crosses(points, area)}
            if layers & LOW_LAYERS:
                low.append("%s (%s)" % (name, ",".join(sorted(layers & LOW_LAYERS))))
            elif layers:
                high += 1
        print("channel %-28s x %6.2f to %6.2f  cells %d  other nets below M5 %2d  crossing on M5-M7 %2d"
              % (label, area[0], area[2], len(inside), len(low), high))
        for item in inside + low:
            print("    %s" % item)
        cells_total += len(inside)
        nets_total += len(low)
    print("channel_census: %d channels, %d cells, %d other nets below M5" % (len(found), cells_total, nets_total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
