# Metal and active fill of the block's GDS, run by KLayout in the GDS step
#   klayout -b -r flow/fill.py -rd in_gds=A.gds -rd out_gds=B.gds -rd guard=guard.txt -rd report=fill.rpt
import sys
import time

import pya

start = time.time()
layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
dbu = layout.dbu
threads = int(globals().get("threads", "4"))


def um(value):
    return int(round(value / dbu))


def source(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    region = pya.Region(top.begin_shapes_rec(index))
    region.merged_semantics = True
    return region


def grown(region, distance):
    if region.is_empty():
        return pya.Region()
    result = region.sized(um(distance))
    result.merge()
    return result


# Die, macros and guarded wires
guard_file = globals()["guard"]
die = None
macros = pya.Region()
guard = {"clock": {}, "data": {}}
with open(guard_file) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "die":
            die = pya.Box(*[int(value) for value in fields[1:5]])
        elif fields[0] == "macro":
            macros.insert(pya.Box(*[int(value) for value in fields[1:5]]))
        elif fields[0] in guard:
            guard[fields[0]].setdefault(fields[1], pya.Region()).insert(
                pya.Box(*[int(value) for value in fields[2:6]]))
        else:
            sys.exit(f"fill: unknown line in {guard_file}: {line.strip()}")
if die is None or macros.is_empty() or not guard["clock"]:
    sys.exit("fill: the guard file has no die, no macro or no clock wire")
if layout.dbu != 0.001 or top.bbox() != die:
    sys.exit(f"fill: top cell {top.name} is {top.bbox()} at {layout.dbu} um, the database's die is {die}")
for kind in guard.values():
    for region in kind.values():
        region.merge()
macros.merge()

# Every placed cell, for the layers that may not lie over a cell
cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") or name.startswith("RM_IHPSG13"):
        cells.insert(instance.bbox())
cells.merge()

for layer in (1, 5, 8, 10, 30, 50, 67, 126, 134):
    if not source(layer, 22).is_empty():
        sys.exit(f"fill: {in_gds} already has fill on layer {layer}")
nofill = source(160, 0)
trans = source(26, 0)
report_file = globals()["report"]
report = []


def place(region, size, spacing, min_width, layer, label):
    """Cut the free region into pieces of at most size by a mesh with spacing gaps, and keep the
    parts of each piece that are at least min_width wide."""
    pitch = um(size + spacing)
    box = die.enlarged(pitch, pitch)
    mesh = pya.Region()
    for x in range(box.left - box.left % pitch, box.right, pitch):
        mesh.insert(pya.Box(x, box.bottom, x + um(size), box.top))
    rows = pya.Region()
    for y in range(box.bottom - box.bottom % pitch, box.top, pitch):
        rows.insert(pya.Box(box.left, y, box.right, y + um(size)))
    pieces = (region & mesh & rows).sized(-um(min_width / 2)).sized(um(min_width / 2))
    pieces.merge()

    # Pieces that still break the filler width or space rules are dropped
    narrow = pieces.width_check(um(min_width)).polygons() + pieces.space_check(um(spacing)).polygons()
    dropped = pieces.interacting(narrow)
    pieces -= dropped
    if not pieces.width_check(um(min_width)).is_empty() or not pieces.space_check(um(spacing)).is_empty():
        sys.exit(f"fill: {label} pieces still break {min_width} um width or {spacing} um space")
    target = layout.layer(layer, 22)
    top.shapes(target).insert(pieces)
    area = pieces.area() * dbu * dbu
    report.append((label, pieces.count(), area))
    print(f"fill: {label} {pieces.count()} pieces, {area:.0f} um2, {dropped.count()} dropped, {time.time() - start:.0f} s")
    sys.stdout.flush()


# Metal1 to Metal5
# Fill keeps MFil.c (0.42 um) and more from every wire of its layer, and the clock keep-out from
# clock wires of its layer. Over and under a clock wire, on the layers next to it, it keeps the
# adjacent keep-out, because fill there adds plate capacitance to the tree. Metal1 to Metal4
# stay off the SRAMs, which draw their own up to Metal4.
# Metal4 and Metal5 have the most room, so their pieces are smaller and further apart to stay well
# under the 60% global maximum (Mn.k).
METALS = [("Metal1", 8, 5.0, 0.45), ("Metal2", 10, 5.0, 0.45), ("Metal3", 30, 5.0, 0.45),
          ("Metal4", 50, 5.0, 0.8), ("Metal5", 67, 4.0, 1.6)]
DATA_KEEPOUT = float(globals().get("data_keepout", "0.5"))
CLOCK_KEEPOUT = float(globals().get("clock_keepout", "2.0"))
ADJACENT_KEEPOUT = float(globals().get("adjacent_keepout", "1.0"))
DATA_ADJACENT_KEEPOUT = float(globals().get("data_adjacent_keepout", "1.0"))
# Slow-path wires on Metal4 and Metal5 run longest beside fill, so fill keeps further from them
# there, on their own layer and on the layers above and below.
UPPER_DATA_KEEPOUT = float(globals().get("upper_data_keepout", "6.0"))
UPPER_DATA_ADJACENT_KEEPOUT = float(globals().get("upper_data_adjacent_keepout", "3.0"))
UPPER = ("Metal4", "Metal5")
MIN_WIDTH = 1.0
ONLY = globals().get("only", "").split(",") if globals().get("only") else None
ACTIVE = "Activ" in ONLY if ONLY else True
frame = pya.Region(die).sized(-um(1.0))
empty = pya.Region()
for position, (name, layer, size, spacing) in enumerate(METALS):
    if ONLY and name not in ONLY:
        continue
    blocked = grown(source(layer, 0) + source(layer, 2), DATA_KEEPOUT)
    blocked += grown(guard["data"].get(name, empty), UPPER_DATA_KEEPOUT if name in UPPER else CLOCK_KEEPOUT)
    blocked += grown(guard["clock"].get(name, empty), CLOCK_KEEPOUT)
    for neighbour in METALS[max(position - 1, 0):position + 2]:
        if neighbour[0] != name:
            blocked += grown(guard["clock"].get(neighbour[0], empty), ADJACENT_KEEPOUT)
            adjacent = UPPER_DATA_ADJACENT_KEEPOUT if neighbour[0] in UPPER else DATA_ADJACENT_KEEPOUT
            blocked += grown(guard["data"].get(neighbour[0], empty), adjacent)
    blocked += grown(trans, 1.0) + source(layer, 23) + source(layer, 24) + nofill
    if layer != 67:
        blocked += grown(macros, 1.0)
    place(frame - blocked, size, spacing, MIN_WIDTH, layer, name)

# TopMetal1
# TM1Fil.a and .a1 set 5 to 10 um, TM1Fil.b and .c 3 um; 3.05 um keeps clear of rounding.
if not ONLY or "TopMetal1" in ONLY:
    blocked = grown(source(126, 0) + source(126, 2), 3.05) + grown(trans, 4.9) + source(126, 23) + nofill
    place(pya.Region(die).sized(-um(3.05)) - blocked, 10.0, 3.05, 5.0, 126, "TopMetal1")

# Activ
# A device layer may not lie over a cell, so active fill goes only where no cell or macro is
# placed: the core margin and the SRAM halos. Keep-outs are AFil.c1 (0.42 um to Activ), AFil.c
# (1.1 um to GatPoly and Cont), AFil.d (1.0 um to NWell), AFil.e (1.0 um to TRANS) and 1.5 um
# to PWell:block (AFil.i). Pieces are 1 to 5 um wide (AFil.a1, AFil.a) and 1 um apart, more
# than AFil.b (0.42 um).
open_ground = pya.Region(die).sized(-um(1.6)) - grown(cells + macros, 0.42)


def near(layer, datatype, distance):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = pya.RecursiveShapeIterator(layout, top, index, open_ground.sized(um(distance)), False)
    return pya.Region(shapes)


if ACTIVE:
    blocked = grown(near(1, 0, 0.42), 0.42) + grown(near(5, 0, 1.1) + near(6, 0, 1.1), 1.1)
    blocked += grown(near(31, 0, 1.0), 1.0) + grown(trans, 1.0) + grown(near(46, 21, 1.5), 1.5) + near(1, 23, 0)
    place(open_ground - blocked, 5.0, 1.0, 1.0, 1, "Activ")

# Filled layers marked for the top level
# The kit's own fill leaves out what its nofill datatype covers. GatPoly gets no mark, since
# GFil.i allows GatPoly:nofill of at most 400 x 400 um.
for layer in (1, 8, 10, 30, 50, 67, 126):
    top.shapes(layout.layer(layer, 23)).insert(die)

# Output
# The fill stays flat in the top cell, so the GDS keeps the database's cells and nothing more.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(out_gds, options)
with open(report_file, "w") as out:
    out.write(f"{'layer':<10} {'boxes':>8} {'area um2':>12} {'of die':>7}\n")
    for label, count, area in report:
        out.write(f"{label:<10} {count:>8} {area:>12.0f} {100 * area / (die.area() * dbu * dbu):>6.2f}%\n")
print(f"fill: written {out_gds} in {time.time() - start:.0f} s")
