#!/usr/bin/env python3
# =============================================================================
# handoff_read_gds.py : hand-off GDS read back by KLayout
# =============================================================================

import re
import sys

import klayout.db as db

gds, lef, record = sys.argv[1:4]

layout = db.Layout()
layout.read(gds)

# One top cell, named as the abstract, over the abstract's outline
tops = [cell.name for cell in layout.top_cells()]
if tops != ["cuero_lzd"]:
    sys.exit(f"handoff_read_gds: top cells {tops}, not cuero_lzd alone")

size = re.search(r"MACRO cuero_lzd\b.*?\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S)
if not size:
    sys.exit(f"handoff_read_gds: no SIZE of cuero_lzd in {lef}")
width, height = float(size.group(1)), float(size.group(2))

box = layout.top_cell().dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    sys.exit(f"handoff_read_gds: layout is {box.width():.3f} x {box.height():.3f} um, "
             f"abstract {width:.3f} x {height:.3f} um")

# The SRAMs have no layout in the kit and stand as empty cells
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if any(not name.startswith("fakeram") for name in empty):
    sys.exit(f"handoff_read_gds: empty cells other than the SRAMs: {empty}")

line = (f"gds       cuero_lzd.gds        top cell cuero_lzd {box.width():.3f} x {box.height():.3f} um as the abstract, "
        f"{layout.cells()} cells, {len(layout.layer_indexes())} layers, SRAMs empty ({', '.join(empty)}), read OK")
print(line)
with open(record, "w") as output:
    output.write(line + "\n")
