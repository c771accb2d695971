# ============================================================================
# eco2_image.py            Picture of revision 1.4's spares and wires
# ============================================================================
# klayout -zz -r scripts/eco2_image.py -rd base=GDS -rd gds=GDS -rd cells=REPORT
#   -rd png=PNG -rd lyp=LAYER_PROPERTIES

import pya

WIRING = [(19, 0), (21, 0), (20, 0), (25, 0), (30, 0), (35, 0), (40, 0), (45, 0), (50, 0)]


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def flat(layout, cell, key):
    index = layout.find_layer(pya.LayerInfo(*key))
    region = pya.Region() if index is None else pya.Region(cell.begin_shapes_rec(index))
    region.merged_semantics = False
    return region


layout, top = read(gds)
base_layout, base_top = read(base)
dbu = layout.dbu

# Changed shapes on the wiring layers, grown to be seen at the die's scale
added, removed = pya.Region(), pya.Region()
for key in WIRING:
    mine, theirs = flat(layout, top, key), flat(base_layout, base_top, key)
    added += mine.not_in(theirs)
    removed += theirs.not_in(mine)
if added.is_empty():
    raise RuntimeError("eco2_image: no shape of %s differs from %s" % (gds, base))
grow = int(0.25 / dbu)

# Spares used, from the change stage's report
spares = []
with open(cells) as handle:
    lines = handle.read().split("\n")
for line in lines[1:]:
    fields = line.split()
    if not fields:
        break
    spares.append((fields[0], float(fields[2]), float(fields[3])))
if not spares:
    raise RuntimeError("eco2_image: no spares in %s" % cells)

# Marks on layers of their own
marks = {"removed": (902, 0xffb000), "added": (900, 0xff2020), "spare": (901, 0x20c0ff)}
top.shapes(layout.layer(902, 0)).insert(removed.sized(grow))
top.shapes(layout.layer(900, 0)).insert(added.sized(grow))
for _, x, y in spares:
    outer = pya.Box(int((x - 2.0) / dbu), int((y - 2.0) / dbu), int((x + 2.0) / dbu), int((y + 2.0) / dbu))
    inner = pya.Box(int((x - 1.5) / dbu), int((y - 1.5) / dbu), int((x + 1.5) / dbu), int((y + 1.5) / dbu))
    top.shapes(layout.layer(901, 0)).insert(pya.Region(outer) - pya.Region(inner))

view = pya.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(lyp)

# M4 and M5 as the background
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    props.visible = any((props.name or "").endswith(layer + " drawing") for layer in ("M4", "M5"))
    view.set_layer_properties(iterator, props)
    iterator.next()
for name in ("removed", "added", "spare"):
    number, color = marks[name]
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % number
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.width = 2
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 866)
print("eco2_image: %d spares, %d added and %d removed wiring shapes marked in %s"
      % (len(spares), added.count(), removed.count(), png))
