#!/usr/bin/env python3
# =============================================================================
# routed_picture.py : signal routing picture of the slice from its GDS
# =============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

gds = sys.argv[1]
picture = sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

# -----------------------------------------------------------------------------
# Layers and colours
# -----------------------------------------------------------------------------

# GDS layer, colour, and the wire area share of a pixel that draws it fully
metals = [
    ("M2", 20, (0x00, 0x80, 0x90), 0.30),
    ("M3", 30, (0x20, 0x90, 0x20), 0.30),
    ("M4", 40, (0xe0, 0x70, 0x00), 0.25),
    ("M5", 50, (0x10, 0x40, 0xc0), 0.20),
    ("M6", 60, (0xc0, 0x20, 0x20), 0.20),
    ("M7", 70, (0x80, 0x30, 0xa0), 0.20),
]
macro_fill = (0.86, 0.86, 0.86)
macro_frame = (0.35, 0.35, 0.35)

# Power shapes are wider than any signal wire, except the M2 rails, which
# lie over the M1 rails
signal_width = 0.045

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
die = top.dbbox()

# The macro cells of the GDS are empty, so their outlines come from the LEF
sizes = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram") and name not in sizes:
        text = open(os.path.join(platform, "lef", f"{name}.lef")).read()
        sizes[name] = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()]
macros = [instance.dcplx_trans * db.DBox(0, 0, *sizes[instance.cell.name]) for instance in top.each_inst()
          if instance.cell.name in sizes]
rails = {shape.dbbox().center().y for shape in top.shapes(layout.find_layer(19, 0)).each()
         if shape.dbbox().width() > 2.0}

regions = {}
for name, number, _, _ in metals:
    region = db.Region()
    index = layout.find_layer(number, 0)
    for shape in top.shapes(index).each():
        box = shape.dbbox()
        if min(box.width(), box.height()) > signal_width:
            continue
        if name == "M2" and box.width() > 2.0 and box.center().y in rails:
            continue
        region.insert(shape.polygon)
    regions[name] = region.merged()

# -----------------------------------------------------------------------------
# Canvas
# -----------------------------------------------------------------------------

# One panel a layer, two across, with a title band above each row
columns = 2
gap = 12.0
title = 14.0
panel_width = die.width() + gap
panel_height = die.height() + title
rows = -(-len(metals) // columns)
legend_height = 16.0
frame = db.DBox(die.left - gap / 2, die.bottom - (rows - 1) * panel_height - legend_height,
                die.left - gap / 2 + columns * panel_width, die.top + title)
width = 900
pixel = frame.width() / width
height = round(frame.height() / pixel)
origin = db.Point(round(frame.left / dbu), round(frame.bottom / dbu))
step = round(pixel / dbu)
canvas = numpy.ones((height, width, 3))


def coverage(region):
    areas = numpy.array(region.rasterize(origin, db.Vector(step, step), width, height))
    return numpy.clip(areas / (step * step), 0.0, 1.0)


def paint(share, colour):
    share = share[..., None]
    canvas[:] = canvas * (1.0 - share) + numpy.array(colour) * share


def box_region(left, bottom, right, upper):
    return db.Region(db.DBox(left, bottom, right, upper).to_itype(dbu))


def panel_shift(number):
    return db.DVector((number % columns) * panel_width, -(number // columns) * panel_height).to_itype(dbu)


font = db.TextGenerator.default_generator()


def text_region(text, x, y, size, align="centre"):
    shapes = font.text(text, dbu, size / font.dheight())
    extent = shapes.bbox()
    left = {"centre": extent.center().x, "left": extent.left, "right": extent.right}[align]
    return shapes.moved(round(x / dbu) - left, round(y / dbu) - extent.center().y)


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

outline = box_region(die.left, die.bottom, die.right, die.top)
outline -= outline.sized(-round(1.0 / dbu))
blocks = db.Region()
for box in macros:
    blocks.insert(box.to_itype(dbu))
frames = blocks - blocks.sized(-round(1.0 / dbu))

# Die and macros in every panel, under the routing
panels = {"outline": db.Region(), "blocks": db.Region(), "frames": db.Region(), "labels": db.Region()}
for number, (name, _, _, _) in enumerate(metals):
    shift = panel_shift(number)
    panels["outline"] += outline.moved(shift)
    panels["blocks"] += blocks.moved(shift)
    panels["frames"] += frames.moved(shift)
    centre = db.DPoint(die.center().x, die.top + title / 2) + db.DVector(shift) * dbu
    panels["labels"] += text_region(f"{name} signal routes", centre.x, centre.y, 9.0)
paint(coverage(panels["blocks"]), macro_fill)
paint(coverage(panels["frames"]), macro_frame)
paint(coverage(panels["outline"]), (0.0, 0.0, 0.0))

# Wire area share of each pixel, drawn in the layer colour
for number, (name, _, colour, full) in enumerate(metals):
    share = numpy.clip(coverage(regions[name].moved(panel_shift(number))) / full, 0.0, 1.0)
    paint(share, tuple(value / 255 for value in colour))

# Notes and scale bar
bottom = die.bottom - (rows - 1) * panel_height - legend_height / 2
labels = panels["labels"]
labels += text_region("Power rails and straps omitted, macros grey", die.left, bottom, 9.0, align="left")
bar = 50.0
right = frame.right - gap / 2
labels += box_region(right - bar, bottom - 1.0, right, bottom + 1.0)
labels += box_region(right - bar, bottom - 4.0, right - bar + 1.5, bottom + 4.0)
labels += box_region(right - 1.5, bottom - 4.0, right, bottom + 4.0)
labels += text_region(f"{bar:.0f} um", right - bar - 6.0, bottom, 9.0, align="right")
paint(coverage(labels), (0.0, 0.0, 0.0))

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Raster rows run from the bottom up, image rows from the top down
pixels = numpy.flipud(numpy.round(canvas * 255).astype(numpy.uint32))
values = (0xff000000 | (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]).tolist()
image = lay.PixelBuffer(width, height)
for row in range(height):
    for column in range(width):
        image.set_pixel(column, row, values[row][column])
image.write_png(picture)

areas = ", ".join(f"{name} {regions[name].area() * dbu * dbu:,.0f}" for name, _, _, _ in metals)
print(f"routed_picture: {picture}, {width} x {height} pixels, {len(macros)} macros, signal wire area um2 {areas}")
