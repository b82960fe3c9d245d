#!/usr/bin/env python3
# Block GDS with its own via cells
#
# Usage: $PYTHON_EXE scripts/gds_prefix.py BLOCK.gds OUT.gds
# The stream-out names each generated via cell after its via (VIA_VIA45_1_2_58_58),
# so a block's via and the top's via of the same name but another enclosure
# merge into one cell when the top is streamed, and every copy then carries
# both shapes. This copy gives the block's own cells its name as a prefix.
# Kit cells (ASAP7 standard cells and the fake macros) keep their names.

import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    print("gds_prefix: usage: gds_prefix.py BLOCK.gds OUT.gds")
    sys.exit(1)
source_path, out_path = sys.argv[1:]

layout = db.Layout()
layout.read(source_path)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"gds_prefix: FAIL: {source_path} has {len(tops)} top cells, not one")
    sys.exit(1)
block = tops[0].name

# Rename the block's own cells
renamed = 0
for cell in layout.each_cell():
    if cell.name == block or re.search(r"_ASAP7_|^fake", cell.name):
        continue
    cell.name = f"{block}_{cell.name}"
    renamed += 1
if renamed == 0:
    print(f"gds_prefix: FAIL: no cell of {block} to rename in {source_path}")
    sys.exit(1)
layout.write(out_path)
print(f"gds_prefix: {block}: {renamed} cells renamed, written to {out_path}")
