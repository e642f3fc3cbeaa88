#!/usr/bin/env python3
"""A picture of a metal-only change: the cells around it, the spare cells that it uses and the
other spares, and its new wires on each layer, drawn by KLayout from the start and final DEFs."""
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_held_wires import covered, read_nets, shapes  # noqa: E402

start_path, final_path, used_path, tech_path, png_path = sys.argv[1:6]
whole = "--whole" in sys.argv[6:]
platform = os.environ["PLATFORM_DIR"]
margin = 6.0

sizes = {}
for path in glob.glob(f"{platform}/lef/*.lef"):
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
widths = {}
layer = None
for line in open(tech_path):
    words = line.replace(";", " ").split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        layer = words[1]
    elif words[:1] == ["WIDTH"] and layer:
        widths.setdefault(layer, float(words[1]))

text = open(final_path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M).group(1))
used = set(line.strip().replace("\\", "") for line in open(used_path) if line.strip())

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("ningaui_sfe")
kinds = ["cell", "macro", "spare", "used", "M1", "M2", "M3"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(kinds, 1)}

# the new wires, net by net, and the window around them
start = read_nets(start_path)
final = read_nets(final_path)
wire_count = 0
box = None
for name, net in final.items():
    if not net["routing"]:
        continue
    wires, _, _ = shapes(net["routing"])
    old = shapes(start[name]["routing"])[0] if name in start and start[name]["routing"] else []
    for wire in wires:
        if covered(wire, old) or wire[0] not in layers:
            continue
        layer_name, axis, track, low, high = wire
        half = round(widths[layer_name] * units / 2)
        shape = db.Box(track - half, low - half, track + half, high + half) if axis == "x" \
            else db.Box(low - half, track - half, high + half, track + half)
        top.shapes(layers[layer_name]).insert(shape)
        box = shape if box is None else box + shape
        wire_count += 1
if box is None:
    sys.exit("picture_metal_eco: no new wires")
window = box.enlarged(round(margin * units), round(margin * units))
if whole:
    die = [int(value) for value in re.search(r"^DIEAREA (.*?);", text, flags=re.M).group(1).replace("(", " ").replace(")", " ").split()]
    window = db.Box(min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))

section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, flags=re.M | re.S).group(1)
counts = dict.fromkeys(kinds, 0)
for entry in section.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, flags=re.S)
    if not match:
        continue
    name, master, x, y, orient = match.group(1).replace("\\", ""), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
    if master.startswith("FILLER") or master.startswith("TAPCELL") or master not in sizes:
        continue
    width, height = (round(value * units) for value in sizes[master])
    cell = db.Box(x, y, x + width, y + height)
    if not cell.overlaps(window):
        continue
    kind = "used" if name in used else "spare" if name.startswith("spare_g") else "macro" if master.startswith("fake") else "cell"
    top.shapes(layers[kind]).insert(cell)
    counts[kind] += 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.clear_layers()
colours = {"cell": 0xe4e4e4, "macro": 0xb0b0b0, "spare": 0x7090e0, "used": 0xd01010,
           "M1": 0x20a020, "M2": 0x1060d0, "M3": 0xe08000}
for name in kinds:
    info = layout.get_info(layers[name])
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units))
view.save_image(png_path, *((1100, 700) if whole else (700, 1100)))
print(f"picture_metal_eco: {counts['used']} used spare cells, {counts['spare']} other spares, {counts['cell']} other cells "
      f"and {wire_count} new wire pieces in a window of {window.width() / units:.0f} by {window.height() / units:.0f} um, into {png_path}")
