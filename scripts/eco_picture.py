# ----------------------------------------------------------------------
# eco_picture.py : where stepping B's ECO changed cells, over the die
# ----------------------------------------------------------------------
#
# Reads the cell boxes that unit_boxes.tcl dumped from an ECO database and
# the ECO's touched_*.txt lists, and draws every cell in grey with the
# ECO's cells coloured by what the last step did to them. Run by KLayout
# (make eco-picture).

import glob
import os
import sys

import pya

dump = os.environ["PICTURE_DUMP"]
eco_dir = os.environ["ECO_DIR"]
folder = os.environ["PICTURE_DIR"]
title = os.environ.get("PICTURE_TITLE", dump)


# KLayout ends with status 0 on sys.exit with a message, so the message
# is printed and the status given as a number.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


if not os.path.exists(dump):
    fail(f"{dump} is missing")

# What each instance became: added before resized before swapped before
# moved, whatever the step, so that a resized cell that legalization then
# moved is drawn as resized.
rank = {"added": 0, "resized": 1, "swapped": 2, "moved": 3}
kinds = {}
lists = sorted(glob.glob(os.path.join(eco_dir, "touched_*.txt")))
if not lists:
    fail(f"no touched_*.txt in {eco_dir}")
for path in lists:
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            step, word, name, _ = fields
            if word not in rank:
                fail(f"{path}:{number}: unknown change {word!r}")
            if name not in kinds or rank[word] < rank[kinds[name]]:
                kinds[name] = word

die = None
cells = []
macros = []
with open(dump) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            die = [float(v) for v in fields[1:5]]
        elif fields[0] in ("cell", "macro"):
            if len(fields) != 8:
                fail(f"{dump}:{number}: unparsed line {line.strip()!r}")
            box = [float(v) for v in fields[4:8]]
            (macros if fields[0] == "macro" else cells).append((fields[2], box))
if die is None or not cells:
    fail(f"{dump} holds no die or no cell")

found = {name for name, _ in cells} & set(kinds)
if len(found) != len(kinds):
    fail(f"{len(kinds) - len(found)} touched instances are not in {dump}")

styles = [
    ("added", 0xd62728, "added"),
    ("resized", 0xff9f1c, "resized"),
    ("swapped", 0x2ca02c, "threshold swapped"),
    ("moved", 0x1f77b4, "moved only"),
]
counts = {word: sum(1 for v in kinds.values() if v == word) for word, _, _ in styles}


def save(path, width, oversampling):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    colours = []

    def layer(fill, frame=None, text=False):
        index = layout.layer(len(colours), 0)
        colours.append((fill, fill if frame is None else frame, text))
        return top.shapes(index)

    scale = (die[2] - die[0] + 8) / width
    layer(0xffffff, 0x000000).insert(pya.DBox(*die))
    macro_shapes = layer(0xd9d9d9, 0x808080)
    for _, box in macros:
        macro_shapes.insert(pya.DBox(*box))
    plain = layer(0xeeeeee)
    marked = {word: layer(colour) for word, colour, _ in styles}
    for name, box in cells:
        word = kinds.get(name)
        (marked[word] if word in marked else plain).insert(pya.DBox(*box))
    # Changed cells are a micron or two wide; each gets a ring of 1.5 um
    # so that it shows at the picture's scale.
    rings = {word: layer(colour, colour) for word, colour, _ in styles}
    pad = 1.5
    for name, box in cells:
        word = kinds.get(name)
        if word in rings:
            x0, y0, x1, y1 = box
            rings[word].insert(pya.DBox(x0 - pad, y0 - pad, x1 + pad, y1 + pad))
    texts = layer(0x000000, text=True)
    y = die[1] - 18 * scale
    column = (die[2] - die[0]) / len(styles)
    for position, (word, colour, label) in enumerate(styles):
        x = die[0] + position * column
        layer(colour, 0x000000).insert(pya.DBox(x, y - 5 * scale, x + 10 * scale, y + 5 * scale))
        text = pya.DText(f"{label} ({counts[word]})", pya.DTrans(pya.DVector(x + 16 * scale, y)))
        text.valign = pya.VAlign.VAlignCenter
        texts.insert(text)
    heading = pya.DText(f"{title}: cells that the ECO changed", pya.DTrans(pya.DVector(die[0], die[3] + 10 * scale)))
    heading.valign = pya.VAlign.VAlignCenter
    texts.insert(heading)

    view = pya.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    for number, (fill, frame, text) in enumerate(colours):
        node = pya.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 0 if text else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = 4 * scale
    box = pya.DBox(die[0] - margin, y - 12 * scale, die[2] + margin, die[3] + 20 * scale)
    height = round(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(path, width, height, 0, oversampling, 0, box, False)
    print(f"picture: {path} {width} x {height} px, {os.path.getsize(path) // 1024} KB")


print("eco: " + ", ".join(f"{counts[word]} {word}" for word, _, _ in styles) + f" of {len(cells)} cells")
for suffix, (width, oversampling) in {"": (1800, 1), "_small": (800, 2)}.items():
    save(os.path.join(folder, f"eco_cells{suffix}.png"), width, oversampling)
