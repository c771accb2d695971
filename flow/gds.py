# ============================================================================
# gds.py                   Final DEF merged with the cell layouts
# ============================================================================
# klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS -rd kit=build/kit

import glob
import os

import pya

kit = kit if "kit" in globals() else "build/kit"
sram_macro = os.environ.get("SRAM_MACRO", "fakeram_256x64")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Standard cells come from the kit's GDS. The SRAM has no layout in the
# platform, so it stays a cell of its own with the outline and pins of its
# LEF, which sign-off takes as a black box.
cell_layouts = []
for path in sorted(glob.glob(os.path.join(kit, "gds", "*.gds"))):
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(kit, "klayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(os.path.join(kit, "lef", name)) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    sram_macro + ".lef",
)]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Pins on the drawn metal
# ----------------------------------------------------------------------------

# The DEF reader draws port pins on the pin purpose (datatype 251) alone.
# Each is copied to the drawn metal of its layer, so that a trace of the
# metal reaches the port.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    top.shapes(drawn).insert(shapes)
    copied += shapes.size()

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.name != top.name]
layout.write(gds_file)
print("gds: %s with %d cells, %d pin shapes copied to metal, empty cells: %s"
      % (gds_file, layout.cells(), copied, ", ".join(missing) or "none"))
