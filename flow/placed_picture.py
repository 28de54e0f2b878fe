import os

import klayout.db as db
import klayout.lay as lay

kit = os.environ["FLOW_HOME"] + "/platforms/asap7"

# placed DEF over the kit's LEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [kit + "/lef/" + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(placed_def, options, True)
layout = view.cellview(0).layout()
numbers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    numbers[info.name] = "%d/%d" % (info.layer, info.datatype)

# cells and macros, channel blockages, M9 straps and pins
view.clear_layers()
for source, fill, frame, pattern in (
        ("OUTLINE", 0x3d8c5a, 0x20402c, 0), ("PLACEMENT_BLK", 0xd04040, 0xd04040, 5),
        ("M9", 0x4060d0, 0x4060d0, 9), ("M4.PIN", 0xf0c020, 0xf0c020, 0), ("M6.PIN", 0xf0c020, 0xf0c020, 0),
        ("M5.PIN", 0xf08020, 0xf08020, 0), ("M7.PIN", 0xf08020, 0xf08020, 0)):
    if source not in numbers:
        continue
    layer = lay.LayerProperties()
    layer.source = numbers[source]
    layer.fill_color = fill
    layer.frame_color = frame
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 600)
