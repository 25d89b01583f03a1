# Placement or routing picture from a DEF, rendered by KLayout:
# klayout -zz -r scripts/layout_picture.py -rd layout=X.def -rd lefs="TECH CELLS MACROS" -rd out=X.png -rd width=600 -rd height=760 [-rd wires=1]
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
index = view.load_layout(layout, options, True)
design = view.cellview(index).layout()
top = view.cellview(index).cell

# Instance boxes on layers of their own: macros, standard cells
macros = design.layer(pya.LayerInfo(1000, 0, "macros"))
cells = design.layer(pya.LayerInfo(1001, 0, "cells"))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_"):
        top.shapes(macros).insert(instance.bbox())
    elif name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
        top.shapes(cells).insert(instance.bbox())
top.clear_insts()
view.add_missing_layers()

# Keep only the die outline, the instance boxes and the signal pins
colors = {"macros": 0x8898a8, "cells": 0x2050b0, "OUTLINE": 0x000000}
if "wires" in globals() and wires == "1":
    colors.update({"Metal2": 0xe0a0a0, "Metal3": 0xa0d0a0, "Metal4": 0xa0b0e0, "Metal5": 0xd8c080})
for index in design.layer_indexes():
    name = design.get_info(index).name
    if name not in colors and not (name.endswith(".PIN") and not name.startswith("TopMetal")):
        design.clear_layer(index)

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    color = colors.get(name, 0xd02020)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
