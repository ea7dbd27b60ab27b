# Metal and active fill of a filled GDS as boxes in database units, for scripts/fill_timing.tcl
#   klayout -b -r scripts/fill_shapes.py -rd in_gds=A.gds -rd top=pahrump_warp -rd out=fill.boxes
import sys

import pya

FILL_LAYERS = [("Activ", 1), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
               ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
FILL_DATATYPE = 22

layout = pya.Layout()
layout.read(in_gds)
if layout.dbu != 0.001:
    sys.exit(f"fill_shapes: {in_gds} has a database unit of {layout.dbu} um, expected 0.001")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    sys.exit(f"fill_shapes: {in_gds} has top cells {tops}, expected {top}")
top_cell = layout.cell(top)

# Fill is drawn by the block, so shapes inside the kit's cells and SRAMs are left out.
counts = []
with open(out, "w") as boxes:
    boxes.write(f"# written by scripts/fill_shapes.py from {in_gds}\n")
    total = 0
    for name, number in FILL_LAYERS:
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            counts.append((name, number, 0, 0))
            continue
        shapes = top_cell.begin_shapes_rec(index)
        shapes.unselect_cells("sg13g2_*")
        shapes.unselect_cells("RM_IHPSG13*")
        region = pya.Region(shapes)
        inside = pya.Region(top_cell.begin_shapes_rec(index)).count() - region.count()
        count = 0
        for polygon in region.merged().each():
            parts = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)
            for part in parts:
                if not part.is_box():
                    sys.exit(f"fill_shapes: {name} fill at {polygon.bbox()} is not Manhattan")
                box = part.bbox()
                boxes.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
        counts.append((name, number, count, inside))
        total += count
    boxes.write(f"end {total}\n")

for name, number, count, inside in counts:
    note = f", {inside} inside kit cells left out" if inside else ""
    print(f"fill_shapes: {name} ({number}/{FILL_DATATYPE}) {count} boxes{note}")
print(f"fill_shapes: {total} boxes in {out}")
