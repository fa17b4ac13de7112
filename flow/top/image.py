"""Small picture of the top from image.tcl's rectangles: python3 image.py RECTS OUTPUT.png [WIDTH]

WIDTH is in pixels (1600 by default); the height keeps the outline's 2.35 to 1 frame."""

import sys

import klayout.db as db
import klayout.lay as lay

rects_path, png_path = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# Classes, drawn bottom to top: fill, frame, dither pattern
styles = {
    "die": ("#ffffff", "#000000", 1),
    "partition": ("#c8d8f0", "#4060a0", 0),
    "macro": ("#f0a040", "#a05000", 0),
    "tap": ("#b0b0b0", "#b0b0b0", 0),
    "cell": ("#404040", "#404040", 0),
    "band": ("#e04040", "#e04040", 5),
    "strap": ("#208040", "#208040", 0),
    "mux": ("#d000d0", "#d000d0", 0),
    "pin": ("#000000", "#000000", 0),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("lompoc_dae")
view.cellview(index).cell = top

layers = {}
for number, name in enumerate(styles):
    layers[name] = layout.layer(db.LayerInfo(number, 0, name))

with open(rects_path) as handle:
    for line in handle:
        name, *corners = line.split()
        if name not in layers:
            sys.exit(f"image.py: unknown class {name}")
        top.shapes(layers[name]).insert(db.DBox(*map(float, corners)))

view.clear_layers()
for number, (name, (fill, frame, dither)) in enumerate(styles.items()):
    layer = lay.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.fill_color = int(fill[1:], 16)
    layer.frame_color = int(frame[1:], 16)
    layer.dither_pattern = dither
    layer.transparent = name == "band"
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
view.save_image(png_path, width, round(width * 680 / 1600))
