#!/usr/bin/env python3
# ============================================================================
# bad_gds.py               Faulty copies of a GDS for the mask checks
# ============================================================================
"""Write a copy of a GDS file with one shape added that a check must catch.

    bad_gds.py extra-shape IN.gds OUT.gds LAYER/DATATYPE
                                    a 1 um square on the layer, at the
                                    centre of the die
    bad_gds.py short-against IN.gds OUT.gds BASE.gds LAYER/DATATYPE
                                    a 20 nm stub of the wire's width on the
                                    layer, 10 nm from the first wire there
                                    that BASE lacks
"""

import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def extra_shape(source, target, layer):
    layout, top = read(source)
    centre = top.bbox().center()
    half = int(0.5 / layout.dbu)
    top.shapes(layout.layer(*layer)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    layout.write(target)
    print("bad_gds: square on %d/%d at %s um in %s" % (layer + (centre.to_dtype(layout.dbu), target)))


def short_against(source, target, base_path, layer):
    layout, top = read(source)
    base, base_top = read(base_path)
    mine = db.Region(top.begin_shapes_rec(layout.find_layer(*layer)))
    theirs = db.Region(base_top.begin_shapes_rec(base.find_layer(*layer)))
    mine.merged_semantics = False
    theirs.merged_semantics = False
    wires = [polygon.bbox() for polygon in mine.not_in(theirs).each()
             if max(polygon.bbox().width(), polygon.bbox().height()) * layout.dbu > 0.5]
    if not wires:
        sys.exit("bad_gds: no changed wire longer than 0.5 um on %d/%d" % layer)
    wire = sorted(wires, key=lambda box: (box.left, box.bottom))[0]
    gap = int(round(0.010 / layout.dbu))
    # The kit's deck flags no 10 nm gap beside or beyond a wire when the stub
    # is 200 nm long. At 20 nm the stub is also under M3's minimum area.
    length = int(round(0.020 / layout.dbu))
    if wire.width() >= wire.height():
        middle = wire.center().x
        stub = db.Box(middle - length // 2, wire.top + gap, middle + length // 2, wire.top + gap + wire.height())
    else:
        middle = wire.center().y
        stub = db.Box(wire.right + gap, middle - length // 2, wire.right + gap + wire.width(), middle + length // 2)
    top.shapes(layout.layer(*layer)).insert(stub)
    layout.write(target)
    print("bad_gds: stub %s um on %d/%d beside the wire %s um in %s"
          % ((stub.to_dtype(layout.dbu),) + layer + (wire.to_dtype(layout.dbu), target)))


def layer_of(text):
    number, datatype = text.split("/")
    return int(number), int(datatype)


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "extra-shape":
        extra_shape(sys.argv[2], sys.argv[3], layer_of(sys.argv[4]))
    elif len(sys.argv) == 6 and sys.argv[1] == "short-against":
        short_against(sys.argv[2], sys.argv[3], sys.argv[4], layer_of(sys.argv[5]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
