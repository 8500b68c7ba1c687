#!/usr/bin/env python3
# =============================================================================
# layout_picture.py : picture of the placed slice for the README
# =============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ["LAYOUT_BUILD"]
platform = os.environ["PLATFORM_DIR"]
picture = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "layout.png")

# -----------------------------------------------------------------------------
# Cell sizes and placements
# -----------------------------------------------------------------------------

# Only outlines are drawn, so the LEF sizes and the DEF placements are enough
sizes = {}
for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef",
             "fakeram_256x64.lef", "fakeram_256x128.lef"):
    text = open(os.path.join(platform, "lef", name)).read()
    for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
        sizes[macro] = (float(width), float(height))

text = open(os.path.join(build, "3_place.def")).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.M | re.S).group(0)
placements = re.findall(
    r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M | re.S)
pins = re.search(r"^PINS .*?^END PINS", text, re.M | re.S).group(0)
ports = [re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block).groups()
         for block in re.split(r"\n\s*- ", pins)[1:]
         if "USE SIGNAL" in block or "USE CLOCK" in block]

# -----------------------------------------------------------------------------
# Instances by unit
# -----------------------------------------------------------------------------

# Drawing order and colours: later groups paint over earlier ones
groups = [
    ("cells",   0xa0a0a0, lambda cell, name: True),
    ("fabric",  0x2e8b57, lambda cell, name: "u_fabric_stage" in name),
    ("ring",    0xd2691e, lambda cell, name: "u_ring_node" in name),
    ("history", 0x4169e1, lambda cell, name: "u_history" in name),
    ("macros",  0x1f3a93, lambda cell, name: cell.startswith("fakeram")),
    ("ports",   0xc00000, None),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cuero_lzd")
layers = {group: layout.layer(index + 1, 0) for index, (group, _, _) in enumerate(groups)}
outline = layout.layer(100, 0)
top.shapes(outline).insert(db.DBox(*die))

for name, cell, x, y, orientation in placements:
    if cell.startswith("TAPCELL") or cell not in sizes:
        continue
    width, height = sizes[cell]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    chosen = [group for group, _, test in groups[:-1] if test(cell, name)][-1]
    left, bottom = int(x) / units, int(y) / units
    top.shapes(layers[chosen]).insert(db.DBox(left, bottom, left + width, bottom + height))

# Ports as small marks, so that their edges show at this scale
for x, y in ports:
    centre = db.DPoint(int(x) / units, int(y) / units)
    top.shapes(layers["ports"]).insert(db.DBox(centre.x - 0.6, centre.y - 0.6, centre.x + 0.6, centre.y + 0.6))

# -----------------------------------------------------------------------------
# Rendering
# -----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()

for number, (group, colour, _) in enumerate(groups, start=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = 0xffffff if group == "macros" else colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

node = lay.LayerPropertiesNode()
node.source = f"100/0@{index + 1}"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
width = 900
height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(picture, width, height)
print(f"layout_picture: {picture}, {width} x {height} pixels, {len(placements)} instances, {len(ports)} ports")
