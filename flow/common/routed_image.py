"""Picture of a routed block from its GDS: routed_image.py GDS LYP PNG"""

import sys

import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(layer_properties)

# Wires of the top cell only, with cells and macros as outlines
view.max_hier_levels = 0
view.zoom_fit()
view.save_image(picture, 700, 720)
