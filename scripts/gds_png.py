"""Draws a GDS as a PNG, with the routing layers M1 to M7 in solid colours over the cells' outlines."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=500)
arguments = parser.parse_args()

# ASAP7 GDS layer numbers of M1 to M7, drawn from the bottom up
metals = [(19, 0x404040), (20, 0x1f77b4), (30, 0x2ca02c), (40, 0xd62728), (50, 0x9467bd), (60, 0xff7f0e), (70, 0x17becf)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(arguments.gds_file, False)
view.clear_layers()
layout = view.cellview(0).layout()
for layer, colour in metals:
    index = layout.find_layer(db.LayerInfo(layer, 0))
    if index is None:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = layout.top_cell().bbox()
height = max(1, round(arguments.width * box.height() / box.width()))
view.save_image(arguments.png_file, arguments.width, height)
print(f"{arguments.png_file}: {arguments.width} x {height}")
