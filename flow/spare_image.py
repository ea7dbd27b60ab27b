# Picture of the spare-cell groups over a routed DEF, drawn by KLayout in batch mode
#   klayout -b -r flow/spare_image.py -rd layout_def=DEF -rd lefs="..." -rd groups=flow/spare_groups.txt -rd png=OUT.png

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.clear_layers()
layout = view.cellview(0).layout()
top = layout.top_cell()
top.flatten(-1, True)

# Group boxes
# A group is 20.64 x 11.34 um, too small to see on the whole die, so each is drawn 24 um square
# around its centre.
group_width, group_height, mark = 20.64, 11.34, 24.0
marks = layout.layer(1000, 0)
count = 0
with open(groups) as lines:
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        _, x, y = line.split()
        centre_x = float(x) + group_width / 2
        centre_y = float(y) + group_height / 2
        top.shapes(marks).insert(pya.DBox(centre_x - mark / 2, centre_y - mark / 2,
                                          centre_x + mark / 2, centre_y + mark / 2))
        count += 1
if count == 0:
    raise RuntimeError(f"spare_image: no group in {groups}")

names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
styles = [("OUTLINE", 0x4a6a9a, 0x4a6a9a, 1, names.get("OUTLINE")), ("marks", 0xff3030, 0xff3030, 0, marks)]
for name, frame, fill, pattern, index in styles:
    if index is None:
        raise RuntimeError(f"spare_image: layer {name} is missing")
    props = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    props.source = f"{info.layer}/{info.datatype}@1"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1260)
print(f"spare_image: {count} groups, wrote {png}")
