#!/usr/bin/env python3
# =============================================================================
# routed_picture.py : picture of the routed slice from its GDS
# =============================================================================

import os
import sys

import klayout.lay as lay

gds = sys.argv[1]
picture = sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

# Drawn shapes of M4 to M7 only: M2 and M3 are solid at this scale, and the
# power mesh on M8 and M9 would hide the signal routes
colours = {"M4": 0xe08020, "M5": 0x4080ff, "M6": 0xe03030, "M7": 0x30c030}

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    metal = words[-2] if len(words) >= 2 and words[-1] == "drawing" else None
    properties.visible = metal in colours
    if properties.visible:
        properties.fill_color  = colours[metal]
        properties.frame_color = colours[metal]
        properties.dither_pattern = 0
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(picture, 1000, 630)
