#!/usr/bin/env python3
# =============================================================================
# layout_picture.py : floorplan picture of the placed slice
# =============================================================================

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ["LAYOUT_BUILD"]
platform = os.environ["PLATFORM_DIR"]
picture = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "layout.png")
design = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "3_place.def")

# -----------------------------------------------------------------------------
# Units, macros and ports
# -----------------------------------------------------------------------------

# Legend order, colour and instance name prefixes of each unit
units = [
    ("Stream inputs, buffers",      0x2ca02c, ("u_literal_buffer", "u_command_buffer", "u_offset_buffer")),
    ("Command decoder",             0x17becf, ("u_datapath.u_command_decoder",)),
    ("Chunk planner, job control",  0xc8b400, ("u_datapath.u_chunk_planner", "u_datapath.u_job_control")),
    ("History registers, selects",  0x1f4fa0, ("u_datapath.u_history",)),
    ("Forward and align",           0xff7f0e, ("u_datapath.u_forward_align",)),
    ("Copy engine, merge loop",     0xd62728, ("u_datapath.u_copy_engine", "u_datapath.")),
    ("Output packer",               0x9467bd, ("u_datapath.u_output_packer",)),
    ("Ring node, counters",         0x8c564b, ("u_ring_node", "u_counters", "u_command_crossing",
                                               "u_status_crossing")),
    ("Fabric bus buffers",          0xf4a6dc, ()),
    ("Fabric stage registers",      0xff00c8, ("u_fabric_stage",)),
    ("Not attributed",              0xb4b4b4, ()),
]
unattributed = len(units) - 1
fabric = len(units) - 2
fabric_buffers = len(units) - 3

macro_roles = [
    ("Banks, west wing",    0xaec7e8),
    ("Banks, east wing",    0xc5b0d5),
    ("Buffer SRAMs",        0x98df8a),
]

port_groups = [
    ("Pins, stream inputs",  0x2ca02c, ("lit_", "cmd_", "ofs_")),
    ("Pins, DMA output",     0x9467bd, ("out_",)),
    ("Pins, fabric bus",     0xff00c8, ("fab_",)),
    ("Pins, register ring",  0x8c564b, ("ring_", "irq")),
    ("Pins, clocks, scan",   0x404040, ()),
]

# Physical cells carry no function
physical = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")

# Spare groups and the metal revision tie cells are drawn as markers
spare_pattern = re.compile(r"spare_g(\d+)_")
revision_prefix = "u_ring_node.u_metal_revision."

# -----------------------------------------------------------------------------
# Library sizes and macro pin sides
# -----------------------------------------------------------------------------

sizes = {}
pin_left = {}
outputs = {}
for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef",
             "fakeram_256x64.lef", "fakeram_256x128.lef"):
    text = open(os.path.join(platform, "lef", name)).read()
    for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
        sizes[macro] = (float(width), float(height))
        outputs[macro] = set(re.findall(r"^\s*PIN (\S+)\n\s*DIRECTION OUTPUT", body, re.M))
        if macro.startswith("fakeram"):
            pin_x = [float(x) for x in re.findall(r"LAYER M4 ;\s+RECT ([\d.]+)", body)]
            pin_left[macro] = sum(pin_x) / len(pin_x) < float(width) / 2

# -----------------------------------------------------------------------------
# Design database (DEF)
# -----------------------------------------------------------------------------

# Statements are read whole up to their semicolon, except the routing of nets,
# which is skipped so that a routed DEF reads as fast as a placed one
instances = {}
nets = []
ports = []
die = None
section = None
statement = []
net_open = False

with open(design) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units_per_micron = float(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[index]) / units_per_micron for index in (2, 3, 6, 7)]
        elif words[0] in ("COMPONENTS", "PINS", "NETS") and words[-1] == ";":
            section = words[0]
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "NETS":
            if words[0] == "-":
                net_open = True
                nets.append([])
                words = words[2:]
            if net_open:
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        net_open = False
                        break
                    if word == "(" and words[index + 1] != "PIN":
                        nets[-1].append((words[index + 1], words[index + 2]))
        elif section in ("COMPONENTS", "PINS"):
            statement += words
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                index = next(i for i, word in enumerate(statement) if word in ("PLACED", "FIXED", "FIRM"))
                x, y = (int(statement[index + 2]) / units_per_micron, int(statement[index + 3]) / units_per_micron)
                instances[name] = (master, x, y, statement[index + 5])
            elif "POWER" not in statement and "GROUND" not in statement:
                index = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
                x, y = (int(statement[index + 2]) / units_per_micron, int(statement[index + 3]) / units_per_micron)
                ports.append((statement[1], x, y))
            statement = []

# -----------------------------------------------------------------------------
# Unit of each instance
# -----------------------------------------------------------------------------

# Synthesis keeps hierarchical names on flops only. Every other cell takes the
# unit most common among the cells that it drives, round by round back from
# the flops, and a cell that drives none of them (a port buffer) then takes the
# unit most common among all its neighbours. Nets of more than 32 pins (clocks,
# resets, scan enable) are left out.
unit_of = {}
for name, (master, _, _, _) in instances.items():
    if master.startswith(physical) or master.startswith("fakeram"):
        continue
    if spare_pattern.match(name) or name.startswith(revision_prefix):
        continue
    matches = [(len(prefix), number) for number, (_, _, prefixes) in enumerate(units)
               for prefix in prefixes if name.startswith(prefix)]
    unit_of[name] = max(matches)[1] if matches else None

loads = collections.defaultdict(list)
neighbours = collections.defaultdict(list)
for pins in nets:
    members = [(name, pin) for name, pin in pins if name in unit_of]
    if not 2 <= len(members) <= 32:
        continue
    drivers = [name for name, pin in members if pin in outputs[instances[name][0]]]
    for driver in drivers:
        loads[driver].extend(name for name, _ in members if name != driver)
    for name, _ in members:
        neighbours[name].extend(other for other, _ in members if other != name)


def spread(graph):
    rounds = 0
    while True:
        found = {}
        for name, unit in unit_of.items():
            if unit is not None:
                continue
            votes = collections.Counter(unit_of[other] for other in graph[name] if unit_of[other] is not None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            return rounds
        unit_of.update(found)
        rounds += 1


seeded = sum(1 for unit in unit_of.values() if unit is not None)
rounds = spread(loads)
by_loads = sum(1 for unit in unit_of.values() if unit is not None) - seeded
rounds += spread(neighbours)

# Cells that the spreading gives to the fabric stage are its port and repair
# buffers, drawn apart from its registers
for name, unit in unit_of.items():
    if unit == fabric and not name.startswith("u_fabric_stage"):
        unit_of[name] = fabric_buffers

# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cuero_lzd")
font = db.TextGenerator.default_generator()
layer_colours = []


def layer(colour, frame=None):
    layer_colours.append((colour, colour if frame is None else frame))
    return layout.layer(len(layer_colours), 0)


def box(target, left, bottom, right, upper):
    top.shapes(target).insert(db.DBox(left, bottom, right, upper))


def label(target, text, x, y, height, align="centre"):
    shapes = font.text(text, layout.dbu, height / font.dheight())
    extent = shapes.bbox()
    if align == "centre":
        shift = db.Vector(round(x / layout.dbu) - extent.center().x, round(y / layout.dbu) - extent.center().y)
    else:
        shift = db.Vector(round(x / layout.dbu) - extent.left, round(y / layout.dbu) - extent.center().y)
    top.shapes(target).insert(shapes.moved(shift))
    return extent.width() * layout.dbu


# Order of the layers is drawing order
outline_layer = layer(0xffffff, 0x000000)
core_layer = layer(0xffffff, 0x808080)
macro_layers = [layer(colour, 0x505050) for _, colour in macro_roles]
macro_pin_layer = layer(0x303030)
unit_layers = [layer(colour) for _, colour, _ in units]
port_layers = [layer(colour) for _, colour, _ in port_groups]
spare_layer = layer(0xffffff, 0x000000)
revision_layer = layer(0x000000)
text_layer = layer(0x000000)

# Die and core
box(outline_layer, *die)
rows = [(x, y) for master, x, y, _ in instances.values() if master.startswith("TAPCELL")]
core = [min(x for x, _ in rows), min(y for _, y in rows)]
core += [die[2] - core[0], die[3] - core[1]]
box(core_layer, *core)

# Macros with their pin edges
centre_x = (die[0] + die[2]) / 2
for name, (master, x, y, orientation) in instances.items():
    if not master.startswith("fakeram"):
        continue
    width, height = sizes[master]
    bank = re.search(r"gen_bank\\\[(\d+)\\\]", name)
    if bank:
        role = 0 if x + width / 2 < centre_x else 1
        text = f"B{bank.group(1)}"
    else:
        role = 2
        text = re.search(r"u_(\w+)_buffer", name).group(1)
    box(macro_layers[role], x, y, x + width, y + height)
    left = pin_left[master] != orientation.startswith("F")
    edge = x if left else x + width - 0.8
    box(macro_pin_layer, edge, y, edge + 0.8, y + height)
    if bank:
        label(text_layer, text, x + width / 2, y + height / 2, 5.0)
    else:
        shapes = font.text(text, layout.dbu, 4.0 / font.dheight()).transformed(db.ICplxTrans(1, 90, False, 0, 0))
        extent = shapes.bbox()
        centre = db.DPoint(x + width / 2, y + height / 2)
        top.shapes(text_layer).insert(
            shapes.moved(round(centre.x / layout.dbu) - extent.center().x, round(centre.y / layout.dbu) - extent.center().y))

# Standard cells by unit, the fabric stage last so that it stays on top
counts = collections.Counter()
for name, unit in sorted(unit_of.items(), key=lambda item: item[1] == fabric):
    master, x, y, orientation = instances[name]
    width, height = sizes[master]
    number = unattributed if unit is None else unit
    counts[number] += 1
    if number == fabric:
        box(unit_layers[number], x - 0.3, y - 0.3, x + width + 0.3, y + height + 0.3)
    else:
        box(unit_layers[number], x, y, x + width, y + height)

# Spare groups as open squares over their cells, revision tie cells as a filled one
groups = collections.defaultdict(list)
revision = []
for name, (master, x, y, _) in instances.items():
    match = spare_pattern.match(name)
    width, height = sizes[master]
    if match:
        groups[match.group(1)].append((x, y, x + width, y + height))
    elif name.startswith(revision_prefix):
        revision.append((x, y, x + width, y + height))
marker = 2.5
for extents in list(groups.values()) + ([revision] if revision else []):
    middle_x = (min(left for left, _, _, _ in extents) + max(right for _, _, right, _ in extents)) / 2
    middle_y = (min(bottom for _, bottom, _, _ in extents) + max(upper for _, _, _, upper in extents)) / 2
    target = revision_layer if extents is revision else spare_layer
    box(target, middle_x - marker, middle_y - marker, middle_x + marker, middle_y + marker)

# Ports as ticks outside the die edge
tick = 3.0
for name, x, y in ports:
    group = next((number for number, (_, _, prefixes) in enumerate(port_groups) if prefixes and name.startswith(prefixes)),
                 len(port_groups) - 1)
    distances = [x - die[0], die[2] - x, y - die[1], die[3] - y]
    side = distances.index(min(distances))
    if side == 0:
        box(port_layers[group], die[0] - tick, y - 0.25, die[0], y + 0.25)
    elif side == 1:
        box(port_layers[group], die[2], y - 0.25, die[2] + tick, y + 0.25)
    elif side == 2:
        box(port_layers[group], x - 0.25, die[1] - tick, x + 0.25, die[1])
    else:
        box(port_layers[group], x - 0.25, die[3], x + 0.25, die[3] + tick)

# -----------------------------------------------------------------------------
# Legend and scale bar
# -----------------------------------------------------------------------------

# Wing names under the wings
for role in (0, 1):
    banks = [(x, sizes[master][0]) for name, (master, x, y, _) in instances.items()
             if "gen_bank" in name and (x + sizes[master][0] / 2 < centre_x) == (role == 0)]
    middle = (min(x for x, _ in banks) + max(x + width for x, width in banks)) / 2
    label(text_layer, ("west wing, even banks", "east wing, odd banks")[role], middle, die[1] - 8.0, 5.0)

text_height = 4.5
line = 7.5
legend_top = die[1] - 18.0
column_width = (die[2] - die[0]) / 3
columns = [
    [(unit_layers[number], name) for number, (name, _, _) in enumerate(units[:5])],
    [(unit_layers[number + 5], name) for number, (name, _, _) in enumerate(units[5:])],
    [(macro_layers[number], name) for number, (name, _) in enumerate(macro_roles)]
    + [(port_layers[number], name) for number, (name, _, _) in enumerate(port_groups)]
    + [(spare_layer, f"Spare groups ({len(groups)})"), (revision_layer, "Metal revision ties")],
]
for column, entries in enumerate(columns):
    left = die[0] + column * column_width
    for row, (target, text) in enumerate(entries):
        middle = legend_top - row * line
        box(target, left, middle - 2.25, left + 4.5, middle + 2.25)
        label(text_layer, text, left + 7.0, middle, text_height, align="left")
legend_bottom = legend_top - (max(len(entries) for entries in columns) - 1) * line - 4.0

bar = 50.0
bar_left = die[2] - bar
box(text_layer, bar_left, legend_bottom - 4.0, bar_left + bar, legend_bottom - 3.0)
box(text_layer, bar_left, legend_bottom - 5.0, bar_left + 0.5, legend_bottom - 2.0)
box(text_layer, bar_left + bar - 0.5, legend_bottom - 5.0, bar_left + bar, legend_bottom - 2.0)
label(text_layer, f"{bar:.0f} um", bar_left - 14.0, legend_bottom - 3.5, text_height)

# -----------------------------------------------------------------------------
# Rendering
# -----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()

for number, (fill, frame) in enumerate(layer_colours, start=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
frame = db.DBox(die[0] - 6.0, legend_bottom - 9.0, die[2] + 6.0, die[3] + 6.0)
width = 900
height = round(width * frame.height() / frame.width())
view.save_image_with_options(picture, width, height, 0, 2, 0, frame, False)
print(f"layout_picture: {picture}, {width} x {height} pixels, {len(unit_of):,} logic cells "
      f"({seeded:,} named, {by_loads:,} by loads, {counts[unattributed]:,} not attributed after {rounds} rounds), {len(ports)} ports")
