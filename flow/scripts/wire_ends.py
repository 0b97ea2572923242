# SHORT WIRE SEGMENTS
# The detailed router can leave a segment shorter than half the wire's width, with an extension of zero at one end,
# at the end of a path or between two longer collinear segments. KLayout's DEF reader, which streams the GDS, joins
# such a segment into the path next to it and keeps the zero extension, so the GDS loses a few nanometres of metal
# that the database has (run eco-3: 20 pieces on M2, each 6 nm long, found missing from the GDS by the sign-off's
# gds/wires item). This script removes the point between the short segment and its neighbour, so that the router's
# metal is drawn by one segment that KLayout reads as it is. A point goes only where it carries no via and no branch,
# and no pin connection that a kept neighbour lacks, and only if the net's metal stays the same: every shape after
# the change lies inside the shapes and via pads before it, and every shape before it inside the shapes and via pads
# after it. It runs on the routed database before fill and stops on anything it cannot prove unchanged. While it was
# written, that check stopped it on two wrong removals (a point where the path turned back, and a middle point whose
# extension reached past the path's end), and on run eco-6's database on the end of a two-point path that no other
# path covers. A point whose removal would change the metal is now kept and reported; the router's patch rectangles
# are copied and checked unchanged.
#
# Usage: openroad -python -exit wire_ends.py IN.odb OUT.odb REPORT
import sys

import odb

in_db, out_db, report_path = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()
D = odb.dbWireDecoder

TERMINATING = {D.PATH, D.JUNCTION, D.SHORT, D.VWIRE, D.END_DECODE}


# The wire's raw stream stores a rectangle (a patch the router adds beside a point) as one opcode of this value,
# whose datum is the first offset, followed by three operand entries with the other three. The Python binding of
# the decoder cannot return them (its getRect takes four int references), so they are read from the raw stream, in
# order, and matched one to one with the decoder's RECT opcodes.
RAW_RECT = 14
RAW_OPERAND = 11
RAW_MASK = 0x1F


def raw_rects(wire):
    """The offsets (dx1, dy1, dx2, dy2) of every rectangle of the wire from the previous point, in order."""
    rects = []
    length = wire.length()
    for i in range(length):
        if wire.getOpcode(i) & RAW_MASK != RAW_RECT:
            continue
        if i + 3 >= length or any(wire.getOpcode(i + k) & RAW_MASK != RAW_OPERAND for k in (1, 2, 3)):
            raise SystemExit(f"wire_ends.py: {wire.getNet().getName()} has a rectangle that is not followed by three "
                             "operands")
        rects.append(tuple(wire.getData(i + k) for k in range(4)))
    return rects


def decode(wire):
    """Every opcode of the wire with its data, in order."""
    ops = []
    rects = raw_rects(wire)
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    while True:
        op = dec.next()
        entry = {"op": op}
        if op == D.END_DECODE:
            ops.append(entry)
            if rects:
                raise SystemExit(f"wire_ends.py: {wire.getNet().getName()} has {len(rects)} raw rectangles more than "
                                 "the decoder returned")
            return ops
        if op in (D.PATH, D.SHORT, D.VWIRE):
            entry["layer"] = dec.getLayer()
            entry["type"] = dec.getWireType()
        if op in (D.JUNCTION, D.SHORT, D.VWIRE):
            entry["junction"] = dec.getJunctionValue()
            entry["type"] = dec.getWireType()
        if op == D.POINT:
            entry["xy"] = dec.getPoint()
            entry["id"] = dec.getJunctionId()
        if op == D.POINT_EXT:
            entry["xye"] = dec.getPoint_ext()
            entry["id"] = dec.getJunctionId()
        if op in (D.VIA, D.TECH_VIA):
            entry["via"] = dec.getVia() if op == D.VIA else dec.getTechVia()
            entry["id"] = dec.getJunctionId()
        if op == D.RECT:
            if not rects:
                raise SystemExit(f"wire_ends.py: {wire.getNet().getName()} has more rectangles than its raw stream")
            entry["rect"] = rects.pop(0)
        if op == D.ITERM:
            entry["iterm"] = dec.getITerm()
        if op == D.BTERM:
            entry["bterm"] = dec.getBTerm()
        if op == D.RULE:
            entry["rule"] = dec.getRule()
        if op in (D.POINT, D.POINT_EXT, D.VIA, D.TECH_VIA, D.RECT) and dec.getColor():
            raise SystemExit(f"wire_ends.py: {wire.getNet().getName()} has a coloured shape, which this script cannot copy")
        ops.append(entry)


def point_of(entry):
    if entry["op"] == D.POINT:
        return entry["xy"][0], entry["xy"][1], None
    return entry["xye"][0], entry["xye"][1], entry["xye"][2]


def layers_of(ops):
    """The layer of each point: a path's own, a branch's from its point, and the other layer after each via."""
    layer_at = {}
    result = {}
    layer = None
    for i, entry in enumerate(ops):
        op = entry["op"]
        if op in (D.PATH, D.SHORT, D.VWIRE):
            layer = entry["layer"]
        elif op == D.JUNCTION:
            layer = layer_at[entry["junction"]]
        elif op in (D.VIA, D.TECH_VIA):
            via = entry["via"]
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            layer_at[entry["id"]] = layer
        elif op in (D.POINT, D.POINT_EXT):
            layer_at[entry["id"]] = layer
        result[i] = layer
    return result


def short_points(ops):
    """Indices of points to remove, of three kinds: the end point of a short last segment with zero extension; the
    middle point of three collinear points in a path where one of its two segments is short; and a point with zero
    extension that repeats the place of the via just before it. Pin connections (ITERM, BTERM) belong to the point
    before them; a middle point's pins must also be on a neighbour. A via, a rectangle or a branch is never stepped
    over."""
    point_layers = layers_of(ops)
    pins = {}
    last_point = None
    for i, entry in enumerate(ops):
        if entry["op"] in (D.POINT, D.POINT_EXT, D.VIA, D.TECH_VIA):
            last_point = i
            pins[i] = set()
        elif entry["op"] in (D.ITERM, D.BTERM) and last_point is not None:
            term = entry["iterm"] if entry["op"] == D.ITERM else entry["bterm"]
            pins[last_point].add((entry["op"], term.getId()))
        elif entry["op"] in (D.PATH, D.SHORT, D.VWIRE, D.JUNCTION):
            last_point = None

    def neighbour(i, step):
        j = i + step
        while 0 <= j < len(ops) and ops[j]["op"] in (D.ITERM, D.BTERM):
            j += step
        return j

    found = set()
    for i, entry in enumerate(ops):
        if entry["op"] not in (D.POINT, D.POINT_EXT):
            continue
        layer = point_layers[i]
        half = layer.getWidth() // 2
        x, y, ext = point_of(entry)
        j, k = neighbour(i, -1), neighbour(i, 1)
        prev, nxt = ops[j], ops[k]
        # a middle point; a via before it starts the run at the via's place
        via_before = prev["op"] in (D.VIA, D.TECH_VIA) and ops[neighbour(j, -1)]["op"] in (D.POINT, D.POINT_EXT)
        if (prev["op"] in (D.POINT, D.POINT_EXT) or via_before) and nxt["op"] in (D.POINT, D.POINT_EXT):
            ax, ay, _ = point_of(ops[neighbour(j, -1)] if via_before else prev)
            nx, ny, _ = point_of(nxt)
            between = ((ax == x == nx and min(ay, ny) <= y <= max(ay, ny))
                       or (ay == y == ny and min(ax, nx) <= x <= max(ax, nx)))
            # The short segment ends the layer's run at a via, at a point with zero extension, which is what KLayout
            # joins; the via's pad keeps the metal that the middle point's extension drew. A short last segment
            # with no via is the next kind.
            starts = {D.VIA, D.TECH_VIA}
            ends = starts
            short_start = (not via_before and abs(ax - x) + abs(ay - y) < half and prev["op"] == D.POINT_EXT
                           and point_of(prev)[2] == 0 and ops[neighbour(j, -1)]["op"] in starts)
            short_end = (abs(nx - x) + abs(ny - y) < half and nxt["op"] == D.POINT_EXT
                         and point_of(nxt)[2] == 0 and ops[neighbour(k, 1)]["op"] in ends)
            short = short_start or short_end
            if between and short and not (pins[i] - pins[j] - pins[k]) and j not in found \
                    and neighbour(j, -1) not in found:
                found.add(i)
                continue
        # a short last segment with zero extension
        if (entry["op"] == D.POINT_EXT and ext == 0 and prev["op"] in (D.POINT, D.POINT_EXT)
                and nxt["op"] in TERMINATING):
            px, py, pext = point_of(prev)
            reach = half if pext is None else pext
            if (0 < abs(x - px) + abs(y - py) <= reach and (x == px or y == py) and not (pins[i] - pins[j])
                    and j not in found):
                found.add(i)
            continue
        # a zero extension that repeats the via's place
        if (entry["op"] == D.POINT_EXT and ext == 0 and prev["op"] in (D.VIA, D.TECH_VIA) and not pins[i]
                and neighbour(j, -1) not in found):
            # only where the segment that follows is short, which KLayout would join
            before = neighbour(j, -1)
            following = nxt["op"] in (D.POINT, D.POINT_EXT) and abs(point_of(nxt)[0] - x) + abs(point_of(nxt)[1] - y) < half
            if following and ops[before]["op"] in (D.POINT, D.POINT_EXT) and point_of(ops[before])[:2] == (x, y):
                found.add(i)
    return sorted(found)


def encode(wire, ops, drop):
    """Copies the wire without the dropped points and their pin connections, which a kept neighbour also has."""
    ids = {}
    attached = set()
    skipping = False
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    i = 0
    while i < len(ops):
        entry = ops[i]
        op = entry["op"]
        rule = ops[i + 1]["rule"] if i + 1 < len(ops) and ops[i + 1]["op"] == D.RULE else None
        if op == D.END_DECODE:
            break
        if op in (D.POINT, D.POINT_EXT, D.VIA, D.TECH_VIA):
            skipping = i in drop
        if i in drop or op == D.RULE or (skipping and op in (D.ITERM, D.BTERM)):
            pass
        elif op == D.PATH:
            enc.newPath(entry["layer"], entry["type"], rule) if rule else enc.newPath(entry["layer"], entry["type"])
        elif op == D.JUNCTION:
            junction = ids[entry["junction"]]
            enc.newPath(junction, entry["type"], rule) if rule else enc.newPath(junction, entry["type"])
        elif op == D.SHORT:
            junction = ids[entry["junction"]]
            if rule:
                enc.newPathShort(junction, entry["layer"], entry["type"], rule)
            else:
                enc.newPathShort(junction, entry["layer"], entry["type"])
        elif op == D.VWIRE:
            junction = ids[entry["junction"]]
            if rule:
                enc.newPathVirtualWire(junction, entry["layer"], entry["type"], rule)
            else:
                enc.newPathVirtualWire(junction, entry["layer"], entry["type"])
        elif op == D.POINT:
            ids[entry["id"]] = enc.addPoint(*entry["xy"])
            attached = set()
        elif op == D.POINT_EXT:
            ids[entry["id"]] = enc.addPoint(*entry["xye"])
            attached = set()
        elif op == D.VIA:
            ids[entry["id"]] = enc.addVia(entry["via"])
        elif op == D.TECH_VIA:
            ids[entry["id"]] = enc.addTechVia(entry["via"])
        elif op == D.RECT:
            enc.addRect(*entry["rect"])
        elif op == D.ITERM:
            if entry["iterm"].getId() not in attached:
                enc.addITerm(entry["iterm"])
                attached.add(entry["iterm"].getId())
        elif op == D.BTERM:
            if ("b", entry["bterm"].getId()) not in attached:
                enc.addBTerm(entry["bterm"])
                attached.add(("b", entry["bterm"].getId()))
        else:
            raise SystemExit(f"wire_ends.py: opcode {op} cannot be copied")
        i += 1
    enc.end()


def shapes(wire):
    """The wire's segments as rectangles (layer, x0, y0, x1, y1), read from its opcodes: each pair of points in a
    path on one layer, widened by half the layer's width (or the rule's) and extended by each point's extension,
    which is half the width unless given; and the pads of its vias on the routing layers."""
    ops = decode(wire)
    point_layers = layers_of(ops)
    result = []
    pads = []
    rule = None
    last = None
    for i, entry in enumerate(ops):
        op = entry["op"]
        layer = point_layers[i]
        if op in (D.PATH, D.SHORT, D.VWIRE):
            rule = None
            last = None
        elif op == D.JUNCTION:
            last = None
        elif op == D.RULE:
            rule = entry["rule"]
        elif op in (D.VIA, D.TECH_VIA):
            if last is not None:
                for box in entry["via"].getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                        pads.append((box.getTechLayer().getName(), last[0] + box.xMin(), last[1] + box.yMin(),
                                     last[0] + box.xMax(), last[1] + box.yMax()))
            last = None if last is None else (last[0], last[1], None)
        elif op == D.RECT:
            # a patch, offset from the last point or via, on the current layer
            if last is None:
                raise SystemExit(f"wire_ends.py: a rectangle without a point before it on {wire.getNet().getName()}")
            dx1, dy1, dx2, dy2 = entry["rect"]
            result.append((layer.getName(), last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                           last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)))
        elif op in (D.POINT, D.POINT_EXT):
            half = (rule.getWidth() if rule else layer.getWidth()) // 2
            x, y, ext = point_of(entry)
            ext = half if ext is None else ext
            if last is not None and (x, y) != last[:2]:
                lx, ly, lext = last
                lext = half if lext is None else lext
                if ly == y:
                    (xa, ea), (xb, eb) = sorted([(lx, lext), (x, ext)])
                    result.append((layer.getName(), xa - ea, y - half, xb + eb, y + half))
                elif lx == x:
                    (ya, ea), (yb, eb) = sorted([(ly, lext), (y, ext)])
                    result.append((layer.getName(), x - half, ya - ea, x + half, yb + eb))
                else:
                    raise SystemExit(f"wire_ends.py: a diagonal segment on {wire.getNet().getName()}")
            last = (x, y, ext)
    return sorted(result), pads


def uncovered(rect, cover):
    """The parts of rect that no rectangle of cover on its layer reaches."""
    pieces = [rect[1:]]
    for c in cover:
        if c[0] != rect[0]:
            continue
        cx0, cy0, cx1, cy1 = c[1:]
        rest = []
        for x0, y0, x1, y1 in pieces:
            if cx1 <= x0 or cx0 >= x1 or cy1 <= y0 or cy0 >= y1:
                rest.append((x0, y0, x1, y1))
                continue
            if x0 < cx0:
                rest.append((x0, y0, cx0, y1))
            if cx1 < x1:
                rest.append((cx1, y0, x1, y1))
            ix0, ix1 = max(x0, cx0), min(x1, cx1)
            if y0 < cy0:
                rest.append((ix0, y0, ix1, cy0))
            if cy1 < y1:
                rest.append((ix0, cy1, ix1, y1))
        pieces = rest
    return pieces


def keeps_metal(wire, ops, drop):
    """Writes the wire without the points in drop and tells whether its vias, rectangles and metal stayed the same;
    if not, the wire is written back as it was."""
    before, pads = shapes(wire)
    rects_before = [entry["rect"] for entry in ops if entry["op"] == D.RECT]
    encode(wire, ops, drop)
    rects_after = [entry["rect"] for entry in decode(wire) if entry["op"] == D.RECT]
    after, pads_after = shapes(wire)
    same = (sorted(pads) == sorted(pads_after) and rects_after == rects_before
            and not [r for r in after if uncovered(r, before + pads)]
            and not [r for r in before if uncovered(r, after + pads)])
    if not same:
        encode(wire, ops, set())
        if decode(wire) != ops:
            raise SystemExit(f"wire_ends.py: {wire.getNet().getName()} could not be written back as it was")
    return same


report = open(report_path, "w")
changed = 0
dropped = 0
kept = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    ops = decode(wire)
    # a point where a branch starts stays
    referenced = {entry.get("junction") for entry in ops}
    candidates = sorted(i for i in short_points(ops) if ops[i]["id"] not in referenced)
    if not candidates:
        continue
    # All candidates together first; if the metal would change, one at a time, keeping each point whose removal
    # would change it (for example the end of a two-point path that no other path's extension covers).
    drop = set(candidates)
    if not keeps_metal(wire, ops, drop):
        drop = set()
        for i in candidates:
            if keeps_metal(wire, ops, drop | {i}):
                drop.add(i)
            else:
                x, y, ext = point_of(ops[i])
                report.write(f"{net.getName()} point ({x} {y}) kept: removing it would change the metal\n")
                kept += 1
        if drop and not keeps_metal(wire, ops, drop):
            raise SystemExit(f"wire_ends.py: {net.getName()} did not keep its metal")
    for i in sorted(drop):
        x, y, ext = point_of(ops[i])
        report.write(f"{net.getName()} point ({x} {y}) removed, metal unchanged\n")
    if drop:
        changed += 1
        dropped += len(drop)
report.write(f"points removed: {dropped} on {changed} nets; points kept because the metal would change: {kept}\n")
report.close()
print(f"wire_ends.py: removed {dropped} points on {changed} nets, kept {kept}")
odb.write_db(db, out_db)
