#!/usr/bin/env python3
# ============================================================================
# gds_layers.py            Layer-by-layer difference of two GDS files
# ============================================================================
"""Compare two GDS files layer by layer on their flattened top cells.

    gds_layers.py [--expect M1,V1,...] [--layer-map LYT] [--report FILE] FIRST SECOND

For every layer and datatype the shapes found only in FIRST, only in
SECOND, and the area of their XOR are listed. Layers are named as the
kit's layer map names them (the technology file's layer_map), with the
layer properties' names or the bare numbers where it has none. With
--expect, the run fails unless exactly the named layers differ.
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db


def fail(message):
    sys.exit("gds_layers: " + message)


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------

def layer_names(technology, properties):
    """Names by (layer, datatype): the technology's LEF/DEF layer map first,
    then the names of the layer properties."""
    names = {}
    text = open(technology).read()
    maps = re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    for entry in re.findall(r"'([^']*)'", " ".join(maps)):
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            fail("unparsed layer map entry '%s' in %s" % (entry, technology))
        names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
    if not names:
        fail("no layer map in %s" % technology)
    if properties and os.path.exists(properties):
        for node in tree.parse(properties).getroot().iter("properties"):
            name, source = node.findtext("name"), node.findtext("source")
            match = re.match(r"\s*(\d+)/(\d+)", source or "")
            if name and match:
                # The properties' names repeat the numbers ("1    / 0     well drawing").
                name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
                names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read(path):
    if not os.path.isfile(path):
        fail("no GDS file %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def flat(layout, cell, info):
    index = layout.find_layer(info)
    region = db.Region()
    if index is not None:
        region = db.Region(cell.begin_shapes_rec(index))
    region.merged_semantics = False
    return region


def compare(first_path, second_path):
    first, first_top = read(first_path)
    second, second_top = read(second_path)
    if abs(first.dbu - second.dbu) > 1e-12:
        fail("database units differ (%g, %g um)" % (first.dbu, second.dbu))
    infos = {}
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    rows = []
    for key in sorted(infos):
        one = flat(first, first_top, infos[key])
        two = flat(second, second_top, infos[key])
        only_first = one.not_in(two).count()
        only_second = two.not_in(one).count()
        xor_area = 0.0
        if only_first or only_second:
            one.merged_semantics = True
            two.merged_semantics = True
            xor_area = (one ^ two).area() * first.dbu * first.dbu
        rows.append((key, one.count(), two.count(), only_first, only_second, xor_area))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--expect", help="comma-separated names of the layers that must differ")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                            "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--report")
    args = parser.parse_args()

    if not os.path.isfile(args.layer_map):
        fail("no layer map %s" % args.layer_map)
    names = layer_names(args.layer_map, os.path.join(os.path.dirname(args.layer_map), "asap7.lyp"))
    start = time.time()
    rows = compare(args.first, args.second)

    lines = ["# %s against %s" % (args.first, args.second),
             "%-16s %-7s %9s %9s %9s %9s %12s" % ("layer", "gds", "shapes_1", "shapes_2", "only_1", "only_2", "xor_um2")]
    changed = []
    for key, count_one, count_two, only_one, only_two, area in rows:
        name = names.get(key, "%d/%d" % key)
        if only_one or only_two:
            changed.append(name)
        lines.append("%-16s %-7s %9d %9d %9d %9d %12.6f" % (name, "%d/%d" % key, count_one, count_two,
                                                           only_one, only_two, area))
    lines.append("changed layers: %s" % (" ".join(changed) or "none"))

    status = 0
    if args.expect is not None:
        expected = [name.strip() for name in args.expect.split(",") if name.strip()]
        unknown = [name for name in expected if name not in names.values()]
        if unknown:
            fail("the layer map names no layer %s" % ", ".join(unknown))
        for name in changed:
            if name not in expected:
                lines.append("FAIL layer %s changed and is not expected to" % name)
                status = 1
        for name in expected:
            if name not in changed:
                lines.append("FAIL layer %s is expected to change and did not" % name)
                status = 1
        if not status:
            lines.append("ok   exactly the expected layers changed: %s" % " ".join(expected))
    lines.append("gds_layers: %d layers compared in %.0f s" % (len(rows), time.time() - start))

    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(status)


if __name__ == "__main__":
    main()
