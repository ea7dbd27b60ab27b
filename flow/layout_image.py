# Layout picture of a DEF, drawn by KLayout in batch mode
#   klayout -b -r flow/layout_image.py -rd layout_def=DEF -rd lefs="TECH.lef CELLS.lef ..." -rd png=OUT.png

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
# Build every cell from its LEF, since no GDS is read
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.clear_layers()

# Cell and SRAM outlines, the Metal5 straps and the pins, all hollow so that cell density shows
styles = [
    ("OUTLINE", 0x5a9cff, 0x5a9cff, 1),
    ("Metal5", 0x806a10, 0x806a10, 1),
    ("Metal2.PIN", 0xffffff, 0xffffff, 0),
    ("Metal3.PIN", 0xffffff, 0xffffff, 0),
    ("Metal4.PIN", 0xffffff, 0xffffff, 0),
]
# Flattened, so that KLayout draws no cell frames or cell names
layout = view.cellview(0).layout()
layout.top_cell().flatten(-1, True)
names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name, frame, fill, pattern in styles:
    if name not in names:
        continue
    props = pya.LayerPropertiesNode()
    info = layout.get_info(names[name])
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
print(f"layout_image: wrote {png}")
