# Picture of one window of a filled GDS on one metal layer, drawn by KLayout in batch mode:
# the layer's wires, its fill, and the clock wires and slow-path wires that the fill keeps
# its wider distance from (from the GDS step's guard file)
#   klayout -b -r flow/fill_image.py -rd gds=6_final.gds -rd guard=fill/guard.txt \
#       -rd layer=Metal3 -rd window="x1 y1 x2 y2" -rd png=OUT.png      (window in um)
import sys

import pya

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
name = globals().get("layer", "Metal3")
if name not in LAYERS:
    sys.exit(f"fill_image: no such metal layer {name}")
number = LAYERS[name]
x1, y1, x2, y2 = [float(value) for value in window.split()]

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
box = pya.Box(int(x1 / dbu), int(y1 / dbu), int(x2 / dbu), int(y2 / dbu))


def clipped(datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, box)) & pya.Region(box)


wires = clipped(0)
fill = clipped(22)
guarded = {"clock": pya.Region(), "data": pya.Region()}
with open(guard) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] in guarded and fields[1] == name:
            shape = pya.Box(*[int(value) for value in fields[2:6]])
            if shape.overlaps(box):
                guarded[fields[0]].insert(shape)
if wires.is_empty() or fill.is_empty():
    sys.exit(f"fill_image: {name} has no wire or no fill in the window {window}")

# One layout of the drawn regions, so that the picture shows exactly what was counted
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("window")
styles = []
for label, region, colour, pattern in (
        ("wires", wires - guarded["clock"] - guarded["data"], 0x707070, 0),
        ("fill", fill, 0x3a7bd5, 0),
        ("slow-path wires", guarded["data"] & wires, 0xf0c000, 0),
        ("clock wires", guarded["clock"] & wires, 0xe03030, 0)):
    index = picture.layer(len(styles) + 1, 0)
    cell.shapes(index).insert(region)
    styles.append((len(styles) + 1, colour, pattern))
    print(f"fill_image: {label}: {region.area() * dbu * dbu:.1f} um2")
cell.shapes(picture.layer(99, 0)).insert(box)
styles.append((99, 0xffffff, 1))
picture.write(png + ".gds")

view = pya.LayoutView()
view.load_layout(png + ".gds", True)
view.clear_layers()
for number_, colour, pattern in styles:
    props = pya.LayerPropertiesNode()
    props.source = f"{number_}/0@1"
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(png, 1200, int(1200 * (y2 - y1) / (x2 - x1)))
print(f"fill_image: wrote {png}")
