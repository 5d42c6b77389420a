# Nets whose wires meet one of their pins away from every access point of that pin
#
# Run by flow/eco_route under `openroad -python` on the database that an ECO round routes. The
# router stops with DRT-1231 when a region it routes holds a wire end or via of a net on one of the
# net's pins but none of that pin's access points: it then finds the pin from the wire and has no
# access point to give it. A wire that meets its pin at an access point cannot cause that. Run r20's
# routed database holds 67 meetings away from every access point among 339,065, and both pins on
# which run r18's ECO routing stopped are among them. The wires of such nets are taken off before
# the round is routed, so that the router routes them from their guides.
#
# DB names the database and OUT the file that gets one net name per line. The stored access points
# of a master pin are read for every access index, relative to the lower left corner of the
# instance's box, so a meeting at an access point of another index counts as at an access point.
import os
import sys
from collections import defaultdict

import odb


def fail(message):
    print(f"eco_access: {message}", flush=True)
    sys.exit(1)


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DB"])
block = database.getChip().getBlock()

# Stored access points by master pin
points = defaultdict(set)
for point in block.getAccessPoints():
    mpin = point.getMPin()
    if mpin is None:
        continue
    x, y = point.getPoint()
    points[(mpin.getMTerm().getMaster().getName(), mpin.getMTerm().getName())].add((point.getLayer().getName(), x, y))
if not points:
    fail("the database stores no access points, so no meeting can be judged")


def pin_shapes(iterm):
    transform = iterm.getInst().getTransform()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None:
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            shapes.append((layer.getName(), min(low.x(), high.x()), min(low.y(), high.y()),
                           max(low.x(), high.x()), max(low.y(), high.y())))
    return shapes


def access_points(iterm):
    x0, y0 = iterm.getInst().getLocation()
    mterm = iterm.getMTerm()
    return {(layer, x + x0, y + y0) for layer, x, y in points[(mterm.getMaster().getName(), mterm.getName())]}


def wire_points(wire):
    # Path points on their layer, and each via's point on both of its layers
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    code = decoder.next()
    while code != odb.dbWireDecoder.END_DECODE:
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif code == odb.dbWireDecoder.POINT:
            last = tuple(decoder.getPoint()[:2])
            found.append((layer, last))
        elif code == odb.dbWireDecoder.POINT_EXT:
            last = tuple(decoder.getPoint_ext()[:2])
            found.append((layer, last))
        elif code in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if code == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            found.append((bottom, last))
            found.append((top, last))
            layer = top if layer == bottom else bottom
        code = decoder.next()
    return found


meetings = 0
away = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    pins = [(iterm, shape) for iterm in net.getITerms() for shape in pin_shapes(iterm)]
    seen = set()
    for layer, point in wire_points(wire):
        if point is None:
            continue
        x, y = point
        for iterm, (pin_layer, x1, y1, x2, y2) in pins:
            if pin_layer != layer or not (x1 <= x <= x2 and y1 <= y <= y2):
                continue
            key = (iterm.getId(), layer, x, y)
            if key in seen:
                continue
            seen.add(key)
            meetings += 1
            if (layer, x, y) not in access_points(iterm):
                away.append((net.getName(), f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", layer, x, y))

if meetings == 0:
    fail("no wire meets a pin of its net, so the wires could not be read")
nets = sorted({row[0] for row in away})
with open(os.environ["OUT"], "w") as out:
    for name in nets:
        out.write(name + "\n")
for net, pin, layer, x, y in away:
    print(f"eco_access: {pin} on {layer} at ({x}, {y}), net {net}")
print(f"eco_access: {len(away)} of {meetings} meetings of a wire with its pin lie away from every access point, "
      f"on {len(nets)} nets", flush=True)
