#!/usr/bin/env python3
# Layout picture from a GDS
#
# Usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds PICTURE.png [WIDTH] [TOP_METAL]
# The layer colours come from the platform's KLayout layer properties. Only
# the routing metals from M3 up are shown, since the wells, implants, M1
# and the M2 rails cover the core.

import os
import re
import sys

import klayout.lay as lay

if len(sys.argv) < 3:
    print("gds_picture: usage: gds_picture.py LAYOUT.gds PICTURE.png [WIDTH] [TOP_METAL]")
    sys.exit(1)
layout_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
top_metal = int(sys.argv[4]) if len(sys.argv) > 4 else 9
properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
for path in (layout_path, properties):
    if not os.path.isfile(path):
        print(f"gds_picture: FAIL: missing {path}")
        sys.exit(1)

# Load the layout with every level of the hierarchy shown
print(f"gds_picture: reading {layout_path}")
view = lay.LayoutView()
view.load_layout(layout_path, True)
view.load_layer_props(properties)
shown = 0
layer = view.begin_layers()
while not layer.at_end():
    properties_node = layer.current()
    metal = re.search(r"\bM(\d) drawing$", properties_node.name)
    properties_node.visible = bool(metal) and 3 <= int(metal.group(1)) <= top_metal
    shown += properties_node.visible
    layer.next()
if shown == 0:
    print("gds_picture: FAIL: no routing metal layer in the layer properties")
    sys.exit(1)
view.max_hier()
view.zoom_fit()

# Keep the picture's shape to the die's
cell = view.active_cellview().cell
if cell is None:
    print(f"gds_picture: FAIL: {layout_path} has no top cell")
    sys.exit(1)
box = cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture_path, width, height)
print(f"gds_picture: {cell.name} {box.width():.3f} x {box.height():.3f} um written to {picture_path}")
