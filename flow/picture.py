#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# colour and instance name pattern of each unit, at 3 lanes
UNITS = {
    "intake": (0x1F77B4, r"u_intake/"),
    "landing": (0xFF7F0E, r"u_landing/"),
    "pool": (0xD62728, r"u_pool/"),
    "frame walker 0": (0x1A7A1A, r"g_lane\[0\]\.u_frame"),
    "frame walker 1": (0x3CB43C, r"g_lane\[1\]\.u_frame"),
    "frame walker 2": (0x8FD98F, r"g_lane\[2\]\.u_frame"),
    "chain walker 0": (0x4B2177, r"g_lane\[0\]\.u_chain"),
    "chain walker 1": (0x8A5CC2, r"g_lane\[1\]\.u_chain"),
    "chain walker 2": (0xC7AEE6, r"g_lane\[2\]\.u_chain"),
    "dispatch": (0x17BECF, r"u_dispatch/"),
    "track": (0x8C564B, r"u_track/"),
    "reply": (0xE377C2, r"u_reply/"),
    "read arbiter": (0xBCBD22, r"u_read_arbiter/"),
    "regs": (0x202060, r"u_regs/"),
}
OTHER = "clock tree, repair, top"
GREY = 0xA8A8A8
MACROS = "macros, tinted by unit"
SPARES = "spare clusters"
SPARE_MARGIN_UM = 1.0
LEGEND = [
    ["intake", "landing", "pool", "read arbiter"],
    ["frame walker 0", "frame walker 1", "frame walker 2", "dispatch"],
    ["chain walker 0", "chain walker 1", "chain walker 2", "track"],
    ["reply", "regs", OTHER, MACROS, SPARES],
]
SPARE_NAME = re.compile(r"^spare_(\d+)_")

parser = argparse.ArgumentParser(description="placed cells coloured by unit, macros outlined")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the size and class of every master")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--height", type=int, default=580)
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--lane-groups", nargs=3, metavar="FIRST-LAST",
                    help="lanes that share each of the three walker colours, for more than 3 lanes")
arguments = parser.parse_args()

# with more lanes than colours, each colour stands for a group of lanes
if arguments.lane_groups:
    for kind in ("frame", "chain"):
        for index, group in enumerate(arguments.lane_groups):
            first, last = group.split("-")
            old = f"{kind} walker {index}"
            colour = UNITS.pop(old)[0]
            new = f"{kind} walkers {first}-{last}"
            UNITS[new] = (colour, rf"g_lane\[({'|'.join(str(lane) for lane in range(int(first), int(last) + 1))})\]\.u_{kind}")
            LEGEND[:] = [[new if label == old else label for label in row] for row in LEGEND]

# master sizes and classes
masters = {}
for lef in arguments.lef:
    name = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
            masters[name] = {"class": "", "size": (0.0, 0.0)}
        elif name and words[:1] == ["CLASS"]:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[:1] == ["SIZE"]:
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[:2] == ["END", name]:
            name = None

# die and components; nets and wires are not read
patterns = [(re.compile(pattern), label) for label, (_, pattern) in UNITS.items()]
lane = re.compile(r"g_lane\[\d+\]\.")
cells = {label: [] for label in list(UNITS) + [OTHER]}
macros = {label: [] for label in list(UNITS) + [OTHER]}
clusters = {}
placement = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
scale = 1000
die = None
statement = ""
in_components = False
with open(arguments.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = db.DBox(numbers[0] / scale, numbers[1] / scale, numbers[2] / scale, numbers[3] / scale)
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components:
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            match = placement.match(statement.strip())
            statement = ""
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            if master not in masters:
                raise SystemExit(f"no LEF for master {master}")
            kind = masters[master]["class"]
            if kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP"):
                continue
            width, height = masters[master]["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            name = name.replace("\\", "")
            spare = SPARE_NAME.match(name)
            if spare:
                box = db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
                clusters[spare.group(1)] = clusters[spare.group(1)] + box if spare.group(1) in clusters else box
                continue
            unit = next((label for pattern, label in patterns if pattern.match(name)), OTHER)
            if unit == OTHER and lane.match(name):
                raise SystemExit(f"no colour for the lane of {name}")
            box = db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
            (macros if kind == "BLOCK" else cells)[unit].append(box)
if die is None:
    raise SystemExit(f"no DIEAREA in {arguments.def_file}")

# one layer a unit for cells and one for macros
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
cell_layers = {label: layout.layer(1 + index, 0) for index, label in enumerate(cells)}
macro_layers = {label: layout.layer(101 + index, 0) for index, label in enumerate(macros)}
die_layer = layout.layer(200, 0)
spare_layer = layout.layer(202, 0)
text_layer = layout.layer(201, 0)
for label, boxes in cells.items():
    for box in boxes:
        top.shapes(cell_layers[label]).insert(box)
for label, boxes in macros.items():
    for box in boxes:
        top.shapes(macro_layers[label]).insert(box)
top.shapes(die_layer).insert(die)
for box in clusters.values():
    top.shapes(spare_layer).insert(box.enlarged(SPARE_MARGIN_UM, SPARE_MARGIN_UM))

# legend below the die
pixel = die.width() / (arguments.width * 0.83)
row_height = 20 * pixel
column_width = 165 * pixel
swatch = 11 * pixel
legend_top = die.bottom - 8 * pixel
for column, labels in enumerate(LEGEND):
    for row, label in enumerate(labels):
        x = die.left + column * column_width
        y = legend_top - (row + 1) * row_height
        swatch_layer = {MACROS: macro_layers[OTHER], SPARES: spare_layer}.get(label) or cell_layers[label]
        top.shapes(swatch_layer).insert(db.DBox(x, y, x + swatch, y + swatch))
        text = db.DText(label, db.DTrans(db.DVector(x + swatch + 6 * pixel, y + swatch / 2)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
bottom = legend_top - max(map(len, LEGEND)) * row_height - 8 * pixel
left = die.center().x - arguments.width * pixel / 2
area = db.DBox(left, bottom, left + arguments.width * pixel, bottom + arguments.height * pixel)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, frame, pattern, width=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def tint(colour):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    return sum(int(value + 0.65 * (255 - value)) << shift for value, shift in zip(channels, (16, 8, 0)))


# grey first, so that the units lie on top of it
colours = {label: colour for label, (colour, _) in UNITS.items()}
colours[OTHER] = GREY
show(cell_layers[OTHER], GREY, GREY, 0)
for label in UNITS:
    show(cell_layers[label], colours[label], colours[label], 0)
for label in macros:
    show(macro_layers[label], tint(colours[label]), 0x000000, 0, 1)
show(spare_layer, 0x000000, 0x000000, 1, 2)
show(die_layer, 0x000000, 0x000000, 1, 1)
show(text_layer, 0x000000, 0x000000, 0)
view.max_hier()
view.save_image_with_options(arguments.output, arguments.width, arguments.height, 0, 2, 0, area, False)
print(f"{sum(map(len, cells.values()))} cells, {len(clusters)} spare clusters and {sum(map(len, macros.values()))} "
      f"macros drawn: {arguments.output}")
