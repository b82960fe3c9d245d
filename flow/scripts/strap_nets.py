# Nets on a pin strap

# List the routed nets whose M2 wiring meets a cell pin's own M2 shape
# outside the gcell of the pin's preferred access point. Usage:
#   openroad -python -no_init -exit strap_nets.py DATABASE OUTPUT
import bisect
import sys

import odb

database_path, output_path = sys.argv[-2:]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
if block is None:
    sys.exit(f"strap nets: no block in {database_path}")
grid = block.getGCellGrid()
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())


def gcell(x, y):
    return bisect.bisect_right(grid_x, x) - 1, bisect.bisect_right(grid_y, y) - 1


def boxes_on_m2(shapes):
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for box, layer in shapes if layer is not None and layer.getName() == "M2"]


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                shapes.append((shape.shape.getBox(), shape.shape.getTechLayer()))
    return shapes


def pin_shapes(iterm):
    shapes = []
    items = odb.dbITermShapeItr()
    items.begin(iterm)
    shape = odb.dbShape()
    while items.next(shape):
        if not shape.isVia():
            shapes.append((shape.getBox(), shape.getTechLayer()))
    return shapes


nets = []
pins = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    segments = boxes_on_m2(wire_shapes(net.getWire()))
    if not segments:
        continue
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            continue
        straps = boxes_on_m2(pin_shapes(iterm))
        touches = [(max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
                   for a in straps for b in segments
                   if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]]
        if not touches:
            continue
        touched = set()
        for x1, y1, x2, y2 in touches:
            (c1, r1), (c2, r2) = gcell(x1, y1), gcell(x2, y2)
            touched.update((c, r) for c in range(c1, c2 + 1) for r in range(r1, r2 + 1))
        preferred = set()
        transform = inst.getTransform()
        for access in iterm.getPrefAccessPoints():
            point = odb.Point(*access.getPoint())
            transform.apply(point)
            preferred.add(gcell(point.getX(), point.getY()))
        if not touched <= preferred:
            pins += 1
            nets.append(net.getName())
            print(f"strap nets: {inst.getName()}/{iterm.getMTerm().getName()} on {net.getName()}")

nets = sorted(set(nets))
with open(output_path, "w") as output:
    output.writelines(name + "\n" for name in nets)
print(f"strap nets: {pins} pins on {len(nets)} nets")
