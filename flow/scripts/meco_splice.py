import os
import sys

import odb

edited_path = os.environ["MECO_EDITED_DB"]
scratch_path = os.environ["MECO_SCRATCH_DB"]
output_path = os.environ["MECO_ROUTED_DB"]
report = open(os.environ["MECO_ROUTE_REPORT"], "a")


def say(text):
    print(text)
    report.write(text + "\n")
    report.flush()


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def shapes(wire):
    found = set()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
            else:
                name = shape.getTechLayer().getName()
            found.add((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


edited = load(edited_path)
scratch = load(scratch_path)
block = edited.getChip().getBlock()
source_block = scratch.getChip().getBlock()
names = [name for name in open(os.environ["MECO_NETS"]).read().split() if name]

# WIRE COPY
# dbWire.append copies a wire from another block and creates there the block vias that it uses. A wire that names a
# pin cannot go across, and none of the router's does.
copied = 0
for name in names:
    net = block.findNet(name)
    if net is None:
        continue
    source = source_block.findNet(name).getWire()
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    if source is None:
        continue
    wire = odb.dbWire.create(net)
    wire.append(source)
    if shapes(wire) != shapes(source):
        raise SystemExit(f"meco_splice.py: the copy of {name} differs from the routed wire")
    copied += 1

say(f"wires copied into the edited database: {copied} of {len(names)} changed nets")
odb.write_db(edited, output_path)
