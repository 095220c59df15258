# Routed length against pin spread
import json
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB_PATH"])
block = db.getChip().getBlock()
START_OPS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
POINT_OPS = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)


def segments(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    result = []
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return result
        if op in START_OPS:
            last = None
            continue
        if op in POINT_OPS:
            point = decoder.getPoint()
            layer = decoder.getLayer().getName()
            if last is not None and last[2] == layer and (last[0], last[1]) != (point[0], point[1]):
                result.append((layer, last[0], last[1], point[0], point[1]))
            last = (point[0], point[1], layer)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if last is not None:
                last = (last[0], last[1], decoder.getLayer().getName() if decoder.getLayer() else last[2])


rows = []
shapes = {}
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    wire = net.getWire()
    if wire is None:
        continue
    points = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2000, (box.yMin() + box.yMax()) / 2000))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2000, (box.yMin() + box.yMax()) / 2000))
    if len(points) < 2:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    hpwl = max(xs) - min(xs) + max(ys) - min(ys)
    length = wire.getLength() / 1000
    parts = segments(wire)
    if not parts:
        continue
    wx = [v for s in parts for v in (s[1], s[3])]
    wy = [v for s in parts for v in (s[2], s[4])]
    rows.append((net.getName(), len(points), hpwl, length, min(xs), min(ys), max(xs), max(ys),
                 min(wx) / 1000, min(wy) / 1000, max(wx) / 1000, max(wy) / 1000))
    if length - hpwl > 150:
        by_layer = {}
        for layer, x0, y0, x1, y1 in parts:
            by_layer[layer] = by_layer.get(layer, 0) + (abs(x1 - x0) + abs(y1 - y0)) / 1000
        shapes[net.getName()] = {"segments": parts, "layers": by_layer, "pins": points}

with open(os.environ["OUT_PATH"], "w") as out:
    out.write("net,pins,hpwl_um,routed_um,pin_xmin,pin_ymin,pin_xmax,pin_ymax,wire_xmin,wire_ymin,wire_xmax,wire_ymax\n")
    for row in rows:
        out.write("%s,%d," % row[:2] + ",".join("%.1f" % v for v in row[2:]) + "\n")
with open(os.environ["OUT_PATH"].replace(".csv", "_shapes.json"), "w") as out:
    json.dump(shapes, out)
print("nets", len(rows), "with 150 um or more of excess", len(shapes))
