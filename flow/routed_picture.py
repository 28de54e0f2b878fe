import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(routed_gds, True)

# metals from M2 up, the macros' outlines and the M9 straps on top
view.clear_layers()
for source, fill, pattern in (
        ("20/0", 0x4a78c0, 5), ("30/0", 0x3da060, 5), ("40/0", 0xc0a030, 5), ("50/0", 0xc05050, 5),
        ("60/0", 0x8050b0, 5), ("70/0", 0x40a0a0, 5), ("80/0", 0x707070, 9), ("90/0", 0x2040a0, 9)):
    layer = lay.LayerProperties()
    layer.source = source
    layer.fill_color = fill
    layer.frame_color = fill
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 600)
