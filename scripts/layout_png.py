"""Draws a placement dump as a PNG, one colour for each unit of the design."""
import argparse

import klayout.db as db
import klayout.lay as lay


parser = argparse.ArgumentParser()
parser.add_argument("dump_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--block", help="placement dump of the hardened block, drawn inside each of its instances")
parser.add_argument("--clock-width", type=float, default=0.0,
                    help="draws the dump's clock nets as lines of this width in um from each driver to its sinks, "
                         "and the leaf nets to the registers at a third of it")
parser.add_argument("--block-clock-width", type=float, default=0.0,
                    help="the same for the clock nets of the hardened block's dump")
arguments = parser.parse_args()

# UNITS AND COLOURS
# The first pattern found in an instance name picks its colour.
units = [
    ("u_tracker", 0xd62728),
    ("u_credit_gate", 0xff7f0e),
    ("u_input_port", 0x2ca02c),
    ("u_aligner", 0x1f77b4),
    ("u_flit_assembler", 0x9467bd),
    ("u_replay_buffer", 0x8c564b),
    ("u_regs", 0xe377c2),
    ("u_release", 0x17becf),
    ("u_cfg", 0xbcbd22),
    ("u_reg_port", 0x7f7f7f),
    ("u_top_regs", 0xe377c2),
]
other_colour = 0xaaaaaa
macro_colour = 0x404040

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
other_layer = layout.layer(3, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(units))]
clock_layer = layout.layer(4, 0)
leaf_layer = layout.layer(5, 0)
clock_colour = 0x000000
leaf_colour = 0x505050


def to_box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000))




def draw_clock(cell, fields, width):
    if width <= 0:
        return
    x0, y0, x1, y1 = (int(float(value) * 1000) for value in fields[2:6])
    if fields[1] == "leaf":
        layer, width = leaf_layer, width / 3
    else:
        layer = clock_layer
    cell.shapes(layer).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], int(width * 1000)))


def unit_layer(name):
    for index, (pattern, _) in enumerate(units):
        if pattern in name:
            return unit_layers[index]
    return other_layer


# HARDENED BLOCK
# Its own placement is drawn once into a cell of its own and placed at every instance.
block_cell = None
if arguments.block:
    block_cell = layout.create_cell("block")
    with open(arguments.block) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] == "DIE":
                continue
            if fields[0] == "CLOCK":
                draw_clock(block_cell, fields, arguments.block_clock_width)
                continue
            name, master, kind = fields[0], fields[1], fields[2]
            box = to_box(fields[3:7])
            if kind.startswith("BLOCK"):
                block_cell.shapes(macro_layer).insert(box)
            elif not ("TAP" in master or "FILL" in master or "DECAP" in master):
                block_cell.shapes(unit_layer(name)).insert(box)

# SHAPES
with open(arguments.dump_file) as dump:
    for line in dump:
        fields = line.split()
        if fields[0] == "DIE":
            top.shapes(die_layer).insert(to_box(fields[1:5]))
            continue
        if fields[0] == "CLOCK":
            draw_clock(top, fields, arguments.clock_width)
            continue
        name, master, kind = fields[0], fields[1], fields[2]
        box = to_box(fields[3:7])
        if kind.startswith("BLOCK"):
            if block_cell is not None and master == "egress_partition":
                top.insert(db.CellInstArray(block_cell.cell_index(), db.Trans(box.left, box.bottom)))
                top.shapes(die_layer).insert(box)
            else:
                top.shapes(macro_layer).insert(box)
            continue
        if "TAP" in master or "FILL" in master or "DECAP" in master:
            continue
        top.shapes(unit_layer(name)).insert(box)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.set_config("cell-box-visible", "false")
view.max_hier()


def add_layer(layer_index, colour, dither):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
add_layer(die_layer, 0x000000, 1)
view.set_config("default-dither-pattern", "0")
add_layer(other_layer, other_colour, 0)
for layer_index, (_, colour) in zip(unit_layers, units):
    add_layer(layer_index, colour, 0)
add_layer(macro_layer, macro_colour, 2)
add_layer(leaf_layer, leaf_colour, 0)
add_layer(clock_layer, clock_colour, 0)
view.zoom_fit()

box = top.dbbox()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.png_file, arguments.width, max(height, 100))
