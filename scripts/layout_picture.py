# ----------------------------------------------------------------------
# layout_picture.py : placement picture from a box list
# ----------------------------------------------------------------------

import os

import pya

boxes = os.environ["LAYOUT_BOXES"]
picture = os.environ["LAYOUT_PNG"]

# Kind, fill colour, frame colour
styles = [
    ("core",   0xffffff, 0x000000),
    ("halo",   0xe0e0e0, 0xa0a0a0),
    ("cell",   0x9fb7d8, 0x9fb7d8),
    ("flop",   0x2f6db5, 0x2f6db5),
    ("fabric", 0xe08a1e, 0xe08a1e),
    ("buffer", 0x3aa655, 0x3aa655),
    ("gate",   0xd62728, 0xd62728),
    ("macro",  0x7f7f7f, 0x202020),
    ("pin",    0xd62728, 0xd62728),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(styles)}

with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("placement").cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for number, (kind, fill, frame) in enumerate(styles):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(picture, 2400, 1240)
