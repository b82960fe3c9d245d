# Pin landing probe

# Count the routed pins whose wiring lands on their preferred access point
# (PROBE_DB; PROBE_NETS limits the nets). Run with openroad -python.
import odb, os, sys, collections
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PROBE_DB"])
block = db.getChip().getBlock()
only = os.environ.get("PROBE_NETS")
only = set(only.split()) if only else None

def via_landings(wire):
    points = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            dbshape = shape.shape
            if dbshape.isVia():
                via = dbshape.getTechVia()
                if via is None:
                    continue
                box = dbshape.getBox()
                points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, via.getBottomLayer().getName()))
    return points

stats = collections.Counter()
mismatch = collections.Counter()
total = collections.Counter()
examples = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    if only and net.getName() not in only:
        continue
    lands = via_landings(net.getWire())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock():
            continue
        boxes = []
        itr = odb.dbITermShapeItr()
        itr.begin(iterm)
        shape = odb.dbShape()
        while itr.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and not shape.isVia():
                boxes.append((layer.getName(), shape.getBox()))
        transform = inst.getTransform()
        on_pin = [p for p in lands if any(l == p[2] and b.xMin() <= p[0] <= b.xMax() and b.yMin() <= p[1] <= b.yMax() for l, b in boxes)]
        prefs = []
        for ap in iterm.getPrefAccessPoints():
            x, y = ap.getPoint()
            point = odb.Point(x, y)
            transform.apply(point)
            prefs.append((point.getX(), point.getY(), ap.getLayer().getName()))
        key = master.getName() + "/" + iterm.getMTerm().getName()
        total[key] += 1
        if not on_pin:
            stats["no via on pin"] += 1
        elif not prefs:
            stats["no pref"] += 1
        elif set(on_pin) & set(prefs):
            stats["lands on pref"] += 1
        else:
            stats["lands elsewhere"] += 1
            mismatch[key] += 1
            if len(examples) < 20:
                examples.append(f"{inst.getName()}/{iterm.getMTerm().getName()} net={net.getName()} lands={on_pin} pref={prefs}")
print("land:", dict(stats))
for key, count in mismatch.most_common(25):
    print(f"land:   {count:6d} of {total[key]:6d}  {key}")
for line in examples:
    print("land: example", line)
