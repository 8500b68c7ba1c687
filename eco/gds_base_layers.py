#!/usr/bin/env python3
# =============================================================================
# gds_base_layers.py : hash of each base layer of a GDS
# =============================================================================

import hashlib
import sys

import klayout.db as db

# -----------------------------------------------------------------------------
# Base layers
# -----------------------------------------------------------------------------

# Every drawn ASAP7 layer below M1, numbered as in the kit's KLayout layer
# properties: wells, fins, gates and their cuts, active, implants, threshold
# layers, local interconnect and V0, the contact to M1. Only the cells' own
# layouts draw these. M1 is left out because every V1 via that the router
# places carries an M1 enclosure, so a metal-only change alters M1 too. The
# pin, label, net and blockage datatypes (251, 2, 3 and 4) of these layers go
# to no mask and are left out, as are the SRAMDRC marker (99/0), the cell
# boundary (100/0) and text (101/0). A layer absent from the GDS hashes as
# empty.
base_layers = [
    ("well",      1, 0),
    ("fin",       2, 0),
    ("Gate",      7, 0),
    ("Dummy",     8, 0),
    ("GCut",     10, 0),
    ("Active",   11, 0),
    ("Nselect",  12, 0),
    ("Pselect",  13, 0),
    ("LIG",      16, 0),
    ("LISD",     17, 0),
    ("V0",       18, 0),
    ("SDT",      88, 0),
    ("SLVT",     97, 0),
    ("LVT",      98, 0),
    ("SRAMVT",  110, 0),
]

# -----------------------------------------------------------------------------
# Canonical polygons
# -----------------------------------------------------------------------------

# A contour is written counter-clockwise from its leftmost, lowest point,
# without collinear points, so that the text depends on the shape alone and
# not on how the tool stores it
def contour_text(points):
    points = [(point.x, point.y) for point in points]
    kept = []
    count = len(points)
    for i in range(count):
        (ax, ay), (bx, by), (cx, cy) = points[i - 1], points[i], points[(i + 1) % count]
        if (bx - ax) * (cy - by) - (by - ay) * (cx - bx) != 0:
            kept.append((bx, by))
    area = sum(ax * by - bx * ay for (ax, ay), (bx, by) in zip(kept, kept[1:] + kept[:1]))
    if area < 0:
        kept.reverse()
    start = kept.index(min(kept))
    kept = kept[start:] + kept[:start]
    return " ".join(f"{x},{y}" for x, y in kept)


def polygon_text(polygon):
    if polygon.is_box():
        box = polygon.bbox()
        l, b, r, t = box.left, box.bottom, box.right, box.top
        return f"{l},{b} {r},{b} {r},{t} {l},{t}"
    holes = sorted(contour_text(polygon.each_point_hole(i)) for i in range(polygon.holes()))
    return " / ".join([contour_text(polygon.each_point_hull())] + holes)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

gds = sys.argv[1]

options = db.LoadLayoutOptions()
options.create_other_layers = False
layer_map = db.LayerMap()
for index, (name, layer, datatype) in enumerate(base_layers):
    layer_map.map(db.LayerInfo(layer, datatype), index)
options.layer_map = layer_map

layout = db.Layout()
layout.read(gds, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_base_layers: {gds} has {len(tops)} top cells")
top = tops[0]

print(f"gds_top          {top.name}")
print(f"gds_units        {round(1 / layout.dbu)}")

# -----------------------------------------------------------------------------
# Hash by layer
# -----------------------------------------------------------------------------

# Each layer is flattened and merged, so that neither the cell hierarchy nor
# the split of shapes among cells and their order changes the hash
shapes = 0
for name, layer, datatype in base_layers:
    index = layout.find_layer(db.LayerInfo(layer, datatype))
    if index is None:
        region = db.Region()
    else:
        region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    lines = sorted(polygon_text(polygon) for polygon in region.each())
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode() + b"\n")
    number = f"{layer}/{datatype}"
    print(f"base_layer       {number:<6} {name:<8} {len(lines):>9}  {digest.hexdigest()}", flush=True)
    shapes += len(lines)

if shapes == 0:
    sys.exit(f"gds_base_layers: {gds} holds no shape on any base layer")
