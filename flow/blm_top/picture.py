# Layout picture

import pya

# Read the DEF with the LEFs it was made from
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_placement_blockages = False
lefdef.produce_routing_blockages = False
lefdef.produce_obstructions = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Draw every instance as a box, macros apart from cells
cell_layer = layout.layer(pya.LayerInfo(1000, 0, "CELLS"))
macro_layer = layout.layer(pya.LayerInfo(1001, 0, "MACROS"))
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    layer = cell_layer if name.startswith("sg13g2_") else macro_layer
    top.shapes(layer).insert(inst.bbox())
view.add_missing_layers()

# Show the boxes, the grid's top metals, the SRAM grid and the pins
style = {
    "CELLS": (0xf0f0f0, 0),
    "MACROS": (0x707070, 2),
    "TopMetal2": (0x2040a0, 5),
    "TopMetal1": (0xa04020, 5),
    "Metal5": (0x40c040, 5),
}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source_name
    if name in style or (name.endswith(".PIN") and name.startswith("Metal")):
        color, pattern = style.get(name, (0xffff00, 0))
        properties.visible = True
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
    else:
        properties.visible = False
    view.set_layer_properties(layers, properties)
    layers.next()

# Hide the macros' insides and all labels
view.max_hier_levels = 1
view.set_config("ghost-cells-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(png, 1800, 1200)
print("Wrote " + png)
