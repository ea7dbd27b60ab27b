# Die, macros and the wires that metal fill keeps its wider distance from, for flow/fill.py
import os
import sys

import odb

database = odb.read_db(odb.dbDatabase.create(), os.environ["GUARD_ODB"])
block = database.getChip().getBlock()
guarded = set()
critical_file = os.environ.get("GUARD_NETS", "")
if critical_file:
    with open(critical_file) as names:
        guarded.update(line.split()[0] for line in names if line.strip() and not line.startswith("#"))

clock_count = 0
missing = set(guarded)
out = open(os.environ["GUARD_OUT"], "w")
die = block.getDieArea()
out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        out.write(f"macro {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")

# Wires and vias of every clock net and of every named data net
shape_count = 0
for net in block.getNets():
    clock = net.getSigType() == "CLOCK"
    if not clock and net.getName() not in guarded:
        continue
    missing.discard(net.getName())
    clock_count += clock
    wire = net.getWire()
    if wire is None:
        continue
    kind = "clock" if clock else "data"
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = [via.getBottomLayer(), via.getTopLayer()]
            else:
                layers = [shape.getTechLayer()]
            for layer in layers:
                out.write(f"{kind} {layer.getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                shape_count += 1
out.close()

if missing:
    sys.exit(f"fill_guard: {len(missing)} named nets are not in the database, first {sorted(missing)[0]}")
if clock_count == 0:
    sys.exit("fill_guard: the database has no clock net")
print(f"fill_guard: {clock_count} clock nets and {len(guarded)} data nets, {shape_count} shapes")
