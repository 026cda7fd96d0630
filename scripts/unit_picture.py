# ----------------------------------------------------------------------
# unit_picture.py : unit and clock tree pictures of a routed database
# ----------------------------------------------------------------------

import os
import re
import sys
from collections import Counter, defaultdict

import pya

dump = os.environ["PICTURE_DUMP"]
folder = os.environ["PICTURE_DIR"]
title = os.environ.get("PICTURE_TITLE", dump)


# KLayout ends with status 0 on sys.exit with a message, so the message
# is printed and the status given as a number.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


if not os.path.exists(dump):
    fail(f"{dump} is missing")

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

# Unit, colour, instance prefixes, top-level registers. A register of the
# top level is named after the net it drives, which is an output of the
# unit listed here (rtl/rmu.sv).
units = [
    ("front end and FIFO",    0x1f77b4, ("u_fifo.", "u_front_end.", "u_core_reset."),
     "head_line_valid head_line head_tag head_region_fault desc_root pv_root region_base "
     "inject_single inject_double inject_tag_parity inv_spn"),
    ("issue",                 0x17becf, ("u_issue.",),
     "dl_valid dl_pass dc_fill_phase el_link_up"),
    ("descriptor cache",      0x2ca02c, ("u_dc_array.",),
     "dc_result_valid"),
    ("pass pipe, generators", 0xbcbd22, ("u_pass_pipe.", "u_elem_gen."),
     "gen_pv gen_same_vpn gen_base gen_size gen_stride gen_line"),
    ("forward crossbar",      0xff7f0e, ("u_xbar_fwd.",),
     "bank_fill_ppn bank_fill_vpn bank_inject_parity"),
    ("TLB banks",             0xd62728, ("gen_bank[",),
     ""),
    ("output (RX)",           0x9467bd, ("u_xbar_ret.",),
     "rx_valid rx_pass rx_lanes rx_hit rx_ppn el_req_valid el_req_mask el_req_fault el_req_tag "
     "el_req_size el_req_addr search_valid search_kind search_page credit_return"),
    ("walker, miss table",    0x8c564b, ("u_walker.", "u_miss_table."),
     "tbl_req_valid tbl_req_data start_valid start_entry start_kind start_vpn done_valid done_entry "
     "done_fault done_data fill_request fill_page fill_result bcast_valid bcast_entry bcast_result"),
    ("line slots",            0xe377c2, ("u_line_slots.",),
     ""),
    ("events",                0x393b79, ("u_events.",),
     "evt_ecc_corrected evt_ecc_uncorrectable evt_parity evt_fault"),
]

# Groups drawn apart from the units
glue_colour = 0x8a8a8a
hold_colour = 0xd2d2d2
scan_colour = 0xf0d49c
clock_colour = 0x000000
macro_fill = 0xf4f4f4
macro_frame = 0x303030

registers = {}
for number, (_, _, _, names) in enumerate(units):
    for name in names.split():
        registers[name] = number
register_name = re.compile(r"^([a-z_]+)(\[\d+\])*_reg$")


def named_unit(name):
    for number, (_, _, prefixes, _) in enumerate(units):
        if name.startswith(prefixes):
            return number
    match = register_name.match(name)
    if match and match.group(1) in registers:
        return registers[match.group(1)]
    return None


# ----------------------------------------------------------------------
# Database dump
# ----------------------------------------------------------------------

die = None
cells = {}
macros = {}
nets = []
clock_links = defaultdict(list)
with open(dump) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] in ("cell", "macro"):
            box = tuple(float(value) for value in fields[4:8])
            entry = {"name": fields[2].replace("\\", ""), "master": fields[3], "box": box}
            (cells if fields[0] == "cell" else macros)[int(fields[1])] = entry
        elif fields[0] == "net":
            nets.append([int(value) for value in fields[1:]])
        elif fields[0] == "clock":
            clock, level, kind = fields[1], int(fields[2]), fields[3]
            points = tuple(float(value) for value in fields[4:8])
            clock_links[clock].append((level, kind, points, fields[8].replace("\\", "")))
        elif fields[0] == "die":
            die = tuple(float(value) for value in fields[1:5])

missing = [what for what, found in (("die", die), ("cells", cells), ("macros", macros), ("nets", nets),
                                   ("core_clk tree", clock_links["core_clk"]),
                                   ("fabric_clk tree", clock_links["fabric_clk"])) if not found]
if missing:
    fail(f"no {', '.join(missing)} in {dump}")

# ----------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------

# Cells named with a unit prefix or after a unit's top-level register take
# that unit. Clock tree cells (every buffer, inverter and clock gate found
# from the clock ports) and the scan enable and scan out buffers form
# groups of their own.
#
# Flattened logic (_NNNN_), repair and port buffers, tie cells and hold
# buffers then take the unit held by most of the cells they share a net
# with, counted over the cells given a unit in earlier passes. Passes
# repeat until none adds a cell. Nets of more than 32 cells (resets, scan
# enable, wide selects) are not counted, and neither are clock and scan
# pins, which the dump leaves out. Hold buffers are drawn in their own
# muted colour, and their units are printed.
clock_cells = {name for links in clock_links.values() for _, kind, _, name in links if kind in ("buffer", "gate", "load")}
group = {}
unit = {}
for number, cell in cells.items():
    name = cell["name"]
    if name in clock_cells or cell["master"].startswith("ICG"):
        group[number] = "clock"
    elif name.startswith(("scan_enable_", "scan_out_buffer_")):
        group[number] = "scan"
    else:
        group[number] = "hold" if name.startswith("hold") else "unit"
        found = named_unit(name)
        if found is not None:
            unit[number] = found
for number, macro in macros.items():
    unit[number] = named_unit(macro["name"])
by_name = Counter(unit[number] for number in unit if number in cells)

members_of = defaultdict(list)
for members in nets:
    if len(members) <= 32:
        for member in members:
            members_of[member].append(members)

passes = 0
open_cells = [number for number in cells if group[number] != "clock" and group[number] != "scan" and number not in unit]
while open_cells:
    found = {}
    for number in open_cells:
        votes = Counter()
        for members in members_of[number]:
            for member in members:
                if member != number and member in unit:
                    votes[unit[member]] += 1
        if votes:
            found[number] = min(votes, key=lambda choice: (-votes[choice], choice))
    if not found:
        break
    unit.update(found)
    open_cells = [number for number in open_cells if number not in found]
    passes += 1

counts = Counter()
flop_counts = Counter()
hold_counts = Counter()
for number, cell in cells.items():
    if group[number] in ("clock", "scan"):
        counts[group[number]] += 1
        continue
    label = units[unit[number]][0] if number in unit else "other/glue"
    if group[number] == "hold":
        hold_counts[label] += 1
        counts["hold"] += 1
    else:
        counts[label] += 1
    if cell["master"].startswith(("DFF", "SDF")):
        flop_counts[label] += 1

print(f"units: {len(cells)} cells, {len(macros)} macros, {len(nets)} nets, {passes} passes over the nets")
for label in [entry[0] for entry in units] + ["other/glue"]:
    print(f"units: {label:24s} {counts[label]:6d} cells  {flop_counts[label]:5d} flops  {hold_counts[label]:5d} hold buffers")
print(f"units: {'hold buffers':24s} {counts['hold']:6d} cells")
print(f"units: {'clock tree':24s} {counts['clock']:6d} cells")
print(f"units: {'scan enable, scan out':24s} {counts['scan']:6d} cells")
print(f"units: unassigned flops {flop_counts['other/glue']}, named {sum(by_name.values())}")

# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------


# Long and short macro labels, the short one where the long one would
# not fit across the macro
def macro_labels(name):
    match = re.match(r"gen_bank\[(\d+)\]\.u_tlb_bank\.u_way(\d)_ram", name)
    if match:
        return f"TLB {match.group(1)} way {match.group(2)}", f"T{match.group(1)}.{match.group(2)}"
    match = re.match(r"u_dc_array\.gen_data\[(\d+)\]", name)
    if match:
        return f"DC data {match.group(1)}", f"D{match.group(1)}"
    if name.startswith("u_dc_array.u_tag_ram"):
        return "DC tag", "tag"
    return name, name


class Picture:
    """Layers of one picture, drawn in list order, the last on top"""

    def __init__(self, width, oversampling):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.width = width
        self.oversampling = oversampling
        # The drawing spans the die and a legend band below it.
        self.scale = (die[2] - die[0] + 8) / width

    def layer(self, fill, frame=None, text=False):
        index = self.layout.layer(len(self.styles), 0)
        self.styles.append((fill, fill if frame is None else frame, text))
        return self.top.shapes(index)

    def text(self, shapes, value, x, y, centred=False):
        text = pya.DText(value, pya.DTrans(pya.DVector(x, y)))
        text.valign = pya.VAlign.VAlignCenter
        if centred:
            text.halign = pya.HAlign.HAlignCenter
        shapes.insert(text)

    def legend(self, entries, columns):
        # Rows and swatches are sized in pixels of the image, so the
        # legend reads the same at every width.
        pixel = self.scale
        swatch = {}
        texts = self.layer(0x000000, text=True)
        column_width = (die[2] - die[0]) / columns
        for position, (label, colour) in enumerate(entries):
            row, column = divmod(position, columns)
            x = die[0] + column * column_width
            y = die[1] - (18 + 16 * row) * pixel
            if colour not in swatch:
                swatch[colour] = self.layer(colour, 0x000000)
            swatch[colour].insert(pya.DBox(x, y - 5 * pixel, x + 10 * pixel, y + 5 * pixel))
            self.text(texts, label, x + 16 * pixel, y)
        self.bottom = die[1] - (18 + 16 * ((len(entries) - 1) // columns) + 12) * pixel

    def save(self, path, heading):
        texts = self.layer(0x000000, text=True)
        self.text(texts, f"{title}: {heading}", die[0], die[3] + 10 * self.scale)
        view = pya.LayoutView()
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("text-color", "#000000")
        for number, (fill, frame, text) in enumerate(self.styles):
            node = pya.LayerPropertiesNode()
            node.source = f"{number}/0@{index + 1}"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0
            node.width = 0 if text else 1
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        margin = 4 * self.scale
        box = pya.DBox(die[0] - margin, self.bottom - margin, die[2] + margin, die[3] + 20 * self.scale)
        height = round(self.width * box.height() / box.width())
        view.zoom_box(box)
        view.save_image_with_options(path, self.width, height, 0, self.oversampling, 0, box, False)
        print(f"picture: {path} {self.width} x {height} px, {os.path.getsize(path) // 1024} KB")


def draw_macros(picture, fill, frame, labelled):
    shapes = picture.layer(fill, frame)
    texts = picture.layer(0x000000, text=True)
    for macro in macros.values():
        shapes.insert(pya.DBox(*macro["box"]))
        if labelled:
            x0, y0, x1, y1 = macro["box"]
            label, short = macro_labels(macro["name"])
            if 7 * len(label) * picture.scale > x1 - x0:
                label = short
            picture.text(texts, label, (x0 + x1) / 2, (y0 + y1) / 2, centred=True)


def draw_die(picture):
    outline = picture.layer(0xffffff, 0x000000)
    outline.insert(pya.DBox(*die))


def units_picture(path, width, oversampling):
    picture = Picture(width, oversampling)
    draw_die(picture)
    draw_macros(picture, macro_fill, macro_frame, labelled=False)
    layers = {}
    for number, cell in cells.items():
        if group[number] == "unit":
            colour = units[unit[number]][1] if number in unit else glue_colour
        else:
            colour = {"hold": hold_colour, "scan": scan_colour, "clock": clock_colour}[group[number]]
        if colour not in layers:
            layers[colour] = picture.layer(colour)
        layers[colour].insert(pya.DBox(*cell["box"]))
    draw_macros(picture, macro_fill, macro_frame, labelled=True)
    entries = [(f"{label} ({counts[label]})", colour) for label, colour, _, _ in units]
    entries += [
        (f"other/glue ({counts['other/glue']})", glue_colour),
        (f"hold buffers ({counts['hold']})", hold_colour),
        (f"clock tree, clock gates ({counts['clock']})", clock_colour),
        (f"scan enable, scan out ({counts['scan']})", scan_colour),
        ("macro", macro_fill),
    ]
    picture.legend(entries, 3)
    picture.save(path, "standard cells by unit")


# Depth colours, shallow to deep
depth_colours = [0x440154, 0x46327e, 0x365c8d, 0x277f8e, 0x1fa187, 0x4ac16d, 0xa0da39, 0xd8c52a, 0xfde725, 0xf89540]

# Point sizes in micrometres by kind, at least a pixel
point_sizes = {"buffer": 1.6, "gate": 1.0, "macro": 1.6, "load": 0.6, "flop": 0.4, "other": 0.4}


def clock_picture(clock, path, width, oversampling):
    picture = Picture(width, oversampling)
    draw_die(picture)
    draw_macros(picture, macro_fill, 0x909090, labelled=False)
    links = clock_links[clock]
    deepest = max(level for level, _, _, _ in links)
    colours = [depth_colours[level % len(depth_colours)] for level in range(deepest + 1)]

    # Leaf links and flops go below the upper levels, so the trunk stays
    # visible through the leaves.
    wires = {level: picture.layer(colours[level]) for level in reversed(range(deepest + 1))}
    sinks = {level: picture.layer(colours[level]) for level in range(deepest + 1)}
    drivers = {level: picture.layer(colours[level], 0x000000) for level in range(deepest + 1)}
    kinds = Counter()
    for level, kind, (x0, y0, x1, y1), _ in links:
        kinds[kind] += 1
        thickness = 0 if level >= deepest - 2 else 0.5
        wires[level].insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], thickness))
    for order in ("flop", "other", "load", "macro", "gate", "buffer"):
        for level, kind, (_, _, x, y), _ in links:
            if kind == order:
                half = max(point_sizes[kind], picture.scale) / 2
                shapes = drivers[level] if kind in ("buffer", "gate", "macro") else sinks[level]
                shapes.insert(pya.DBox(x - half, y - half, x + half, y + half))

    entries = [(f"depth {level}" + (" (port net)" if level == 0 else ""), colours[level]) for level in range(deepest + 1)]
    entries += [
        (f"{kinds['buffer']} buffers (largest)", 0xffffff),
        (f"{kinds['gate']} clock gates", 0xffffff),
        (f"{kinds['macro']} macro clock pins", 0xffffff),
        (f"{kinds['flop']} flops, {kinds['load']} loads (dots)", 0xffffff),
    ]
    picture.legend(entries, 4)
    picture.save(path, f"{clock} tree, depth counted in clock cells from the port")
    print(f"clock: {clock} depth {deepest + 1}, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


# Width and oversampling. The small copy is smoothed, which doubles its
# file but keeps its labels legible.
sizes = {"": (1800, 1), "_small": (800, 2)}
for suffix, (width, oversampling) in sizes.items():
    units_picture(os.path.join(folder, f"units{suffix}.png"), width, oversampling)
    for clock, short in (("core_clk", "core"), ("fabric_clk", "fabric")):
        clock_picture(clock, os.path.join(folder, f"clock_{short}{suffix}.png"), width, oversampling)
