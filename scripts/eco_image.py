# ============================================================================
# eco_image.py             Picture of the revision's cells on the layout
# ============================================================================
# klayout -zz -r scripts/eco_image.py -rd gds=GDS -rd cells=REPORT -rd png=PNG
#   -rd lyp=LAYER_PROPERTIES

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# Cells of the change, from the change stage's report: new cells first,
# then the spares taken into use
marks = {"new": [], "spare": []}
group = "new"
with open(cells) as handle:
    lines = handle.read().split("\n")
for line in lines[1:]:
    if line.startswith("spare used"):
        group = "spare"
        continue
    fields = line.split()
    if len(fields) < 4 or not line[0].isalnum():
        if group == "spare" and not line.strip():
            break
        continue
    try:
        x, y = float(fields[2]), float(fields[3])
    except ValueError:
        continue
    marks[group].append((fields[0], x, y))
if len(marks["new"]) < 4 or not marks["spare"]:
    raise SystemExit("eco_image: no cells of the change in %s" % cells)

# Marker rings of 4 um on layers of their own
rings = {}
for name, number in (("new", 900), ("spare", 901)):
    index = layout.layer(number, 0)
    rings[name] = (number, index)
    for _, x, y in marks[name]:
        outer = pya.Box(int((x - 2.0) / dbu), int((y - 2.0) / dbu), int((x + 2.0) / dbu), int((y + 2.0) / dbu))
        inner = pya.Box(int((x - 1.6) / dbu), int((y - 1.6) / dbu), int((x + 1.6) / dbu), int((y + 1.6) / dbu))
        ring = pya.Region(outer) - pya.Region(inner)
        top.shapes(index).insert(ring)

view = pya.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(lyp)

# M4, M5 and the marker rings only
shown = {"M4", "M5"}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    keep = any((props.name or "").endswith(layer + " drawing") for layer in shown)
    props.visible = keep
    view.set_layer_properties(iterator, props)
    iterator.next()
for name, color in (("new", 0xff2020), ("spare", 0x20c0ff)):
    number, _ = rings[name]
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
print("eco_image: %d new cells and %d spares marked in %s" % (len(marks["new"]), len(marks["spare"]), png))
