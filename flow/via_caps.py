import bisect
import collections
import os
import sys

import odb

build = os.environ.get("FLOW_BUILD")
if not build:
    sys.exit("via_caps: FLOW_BUILD is not set")
source = os.path.join(build, "5_3_eco.odb")
if not os.path.isfile(source):
    sys.exit(f"via_caps: no database {source}")

database = odb.dbDatabase.create()
odb.read_db(database, source)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None:
    sys.exit(f"via_caps: {source} holds no block")
tech = database.getTech()
m1 = tech.findLayer("M1")
m2 = tech.findLayer("M2")
m3 = tech.findLayer("M3")
nm = block.getDbUnitsPerMicron() // 1000
occupied = []


def via_boxes(via, layer, x, y):
    return [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer() == layer]


def placed(transform, box):
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# M2 OF CELLS AND MACROS
cell_shapes = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in cell_shapes:
        shapes = [box for box in master.getObstructions() if box.getTechLayer() == m2]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                shapes += [box for box in mpin.getGeometry() if box.getTechLayer() == m2]
        cell_shapes[master.getName()] = shapes
    transform = inst.getTransform()
    occupied += [placed(transform, box) + (0,) for box in cell_shapes[master.getName()]]

# M2 OF THE BLOCK
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        occupied += [(b.xMin(), b.yMin(), b.xMax(), b.yMax(), 0) for b in bpin.getBoxes() if b.getTechLayer() == m2]
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() == m2:
        occupied.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), 0))
for fill in block.getFills():
    if fill.getTechLayer() == m2:
        rect = fill.getRect()
        occupied.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), 0))
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                occupied += [shape + (0,) for shape in via_boxes(via, m2, x, y)]
            elif box.getTechLayer() == m2:
                occupied.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), 0))

# PAD ONLY STACKS
# The detailed router drops a pin-access VIA12 right under a VIA23 with no M2
# wire between them, so the M2 there is just the two pads, which end exactly
# 5 nm past the V1 cut. The V1 enclosure rule wants more than 5 nm of M2 on
# one side, so each such stack gets a 1 nm patch on the side where the track
# has more room.
enclosure = 5 * nm  # V1.M2.EN.2, M2 past the cut on one side
decoder = odb.dbWireDecoder()
default_width = m2.getWidth()
stacks = collections.defaultdict(list)
tally = collections.Counter()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lower = {}
    upper = {}
    own = []
    layer = None
    point = None
    extension = None
    width = None
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = None
            width = None
        elif operation == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            values = decoder.getPoint_ext() if operation == odb.dbWireDecoder.POINT_EXT else decoder.getPoint()
            new = (values[0], values[1])
            new_extension = values[2] if operation == odb.dbWireDecoder.POINT_EXT else None
            if layer == m2 and point is not None and new != point:
                half = (width or default_width) // 2
                begin = half if extension is None else extension
                end = half if new_extension is None else new_extension
                if point[1] == new[1]:
                    (xlo, begin), (xhi, end) = sorted([(point[0], begin), (new[0], end)])
                    own.append(("wire", (xlo - begin, new[1] - half, xhi + end, new[1] + half)))
                else:
                    (ylo, begin), (yhi, end) = sorted([(point[1], begin), (new[1], end)])
                    own.append(("wire", (new[0] - half, ylo - begin, new[0] + half, yhi + end)))
            point = new
            extension = new_extension
        elif operation in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if operation == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            top = via.getTopLayer()
            pads = via_boxes(via, m2, *point)
            if pads:
                own.append((point, bounding(pads)))
            if bottom == m1 and top == m2:
                cuts = [box for box in via.getBoxes() if box.getTechLayer() not in (bottom, top)]
                lower[point] = (pads, [(b.xMin() + point[0], b.yMin() + point[1], b.xMax() + point[0], b.yMax() + point[1]) for b in cuts])
            elif bottom == m2 and top == m3:
                upper[point] = pads
            layer = top if layer == bottom else bottom
            extension = None
            width = None
        elif operation == odb.dbWireDecoder.RECT:
            if layer == m2:
                dxlo, dylo, dxhi, dyhi = decoder.getRect()
                own.append(("rect", (point[0] + dxlo, point[1] + dylo, point[0] + dxhi, point[1] + dyhi)))
        operation = decoder.next()

    occupied += [shape + (net.getId(),) for _, shape in own]

    candidates = lower.keys() & upper.keys()
    if candidates:
        for iterm in net.getITerms():
            transform = iterm.getInst().getTransform()
            for mpin in iterm.getMTerm().getMPins():
                own += [("pin", placed(transform, box)) for box in mpin.getGeometry() if box.getTechLayer() == m2]
    for point in candidates:
        pads, cuts = lower[point]
        pad = bounding(pads + upper[point])
        cut = bounding(cuts)
        if max(pad[2] - cut[2], cut[0] - pad[0], pad[3] - cut[3], cut[1] - pad[1]) > enclosure:
            continue
        through = False
        for origin, (xlo, ylo, xhi, yhi) in own:
            if origin == point:
                continue
            if ylo <= cut[1] and yhi >= cut[3]:
                through |= xlo <= pad[2] and xhi > cut[2] + enclosure
                through |= xhi >= pad[0] and xlo < cut[0] - enclosure
            if xlo <= cut[0] and xhi >= cut[2]:
                through |= ylo <= pad[3] and yhi > cut[3] + enclosure
                through |= yhi >= pad[1] and ylo < cut[1] - enclosure
        if through:
            tally["enclosed"] += 1
            continue
        stacks[(pad[1], pad[3])].append((pad[0], pad[2], net, point))

# M2 OCCUPANCY BY TRACK
# Every M2 shape is listed on each track whose pads it overlaps in y.
tracks = sorted(stacks)
lows = [low for low, _ in tracks]
height = max((high - low for low, high in tracks), default=0)
spans = collections.defaultdict(list)
for xlo, ylo, xhi, yhi, owner in occupied:
    first = bisect.bisect_right(lows, ylo - height)
    last = bisect.bisect_left(lows, yhi)
    for low, high in tracks[first:last]:
        if ylo < high and yhi > low:
            spans[(low, high)].append((xlo, xhi, owner))
del occupied

die = block.getDieArea()


def profile(intervals):
    intervals.sort()
    starts = [xlo for xlo, _, _ in intervals]
    reach = []
    for _, xhi, _ in intervals:
        reach.append(max(xhi, reach[-1]) if reach else xhi)
    return starts, reach


def gaps(starts, reach, west, east):
    index = bisect.bisect_left(starts, west)
    if index and reach[index - 1] >= west:
        west_gap = 0
    else:
        west_gap = west - (reach[index - 1] if index else die.xMin())
    index = bisect.bisect_left(starts, east)
    if index and reach[index - 1] > east:
        east_gap = 0
    else:
        east_gap = (starts[index] if index < len(starts) else die.xMax()) - east
    return west_gap, east_gap


# SIDE CHOICE
spacing = m2.getSpacing()
patches = collections.defaultdict(list)
chosen = []
shorts = []
unplaced = []
for key in tracks:
    starts, reach = profile(spans[key])
    for west, east, net, point in stacks[key]:
        west_gap, east_gap = gaps(starts, reach, west, east)
        if max(west_gap, east_gap) - nm < spacing:
            # A stack under another net's M2 wire is a short, which LVS
            # reports. Its V1 is enclosed already, so it is only listed.
            crossing = [owner for xlo, xhi, owner in spans[key] if xlo < east and xhi > west and owner not in (0, net.getId())]
            if crossing:
                shorts.append((net.getName(), point, odb.dbNet.getNet(block, crossing[0]).getName()))
                continue
            unplaced.append((net.getName(), point, west_gap, east_gap))
            continue
        if east_gap >= west_gap:
            patches[net].append((point, (east, key[0], east + nm, key[1])))
            chosen.append((key, west, east + nm, "east"))
        else:
            patches[net].append((point, (west - nm, key[0], west, key[1])))
            chosen.append((key, west - nm, east, "west"))
for name, (x, y), other in shorts:
    print(f"via_caps: the stack of {name} at ({x}, {y}) lies under M2 of {other}, left as it is")
for name, (x, y), west_gap, east_gap in unplaced[:20]:
    print(f"via_caps: no side for the stack of {name} at ({x}, {y}), gaps {west_gap} and {east_gap}")
if unplaced:
    sys.exit(f"via_caps: {len(unplaced)} stacks have no side with room for a patch")

# PATCHES
for net, caps in patches.items():
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    for (x, y), (xlo, ylo, xhi, yhi) in caps:
        encoder.newPath(m2, "ROUTED")
        encoder.addPoint(x, y)
        encoder.addRect(xlo - x, ylo - y, xhi - x, yhi - y)
    encoder.end()

# GAPS AFTER PATCHING
for net, caps in patches.items():
    for _, (xlo, ylo, xhi, yhi) in caps:
        spans[(ylo, yhi)].append((xlo, xhi, net.getId()))
profiles = {key: profile(spans[key]) for key in tracks}
left = []
for key, west, east, side in chosen:
    west_gap, east_gap = gaps(*profiles[key], west, east)
    left.append(east_gap if side == "east" else west_gap)
    tally["patched " + side] += 1

# REPORT
odb.write_db(database, os.path.join(build, "5_4_via_caps.odb"))
found = sum(len(entries) for entries in stacks.values())
with open(os.path.join(build, "via_caps.rpt"), "w") as report:
    report.write(f"VIA12 under VIA23 with pads only    {found}\n")
    report.write(f"  patched east                      {tally['patched east']}\n")
    report.write(f"  patched west                      {tally['patched west']}\n")
    report.write(f"stacks enclosed by own M2           {tally['enclosed']}\n")
    report.write(f"stacks under M2 of another net      {len(shorts)}\n")
    report.write(f"smallest gap after patching (nm)    {min(left, default=0) / nm:g}\n")
    report.write(f"patches with a gap under 25 nm      {sum(gap < 25 * nm for gap in left)}\n")
print(open(os.path.join(build, "via_caps.rpt")).read(), end="")
