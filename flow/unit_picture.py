import klayout.db as db
import klayout.lay as lay

# colors in the order of the unit table
colors = (0x8dd3c7, 0x1f78b4, 0xff7f00, 0xfdbf6f, 0x6a3d9a, 0xcab2d6, 0x33a02c, 0xb2df8a, 0xe31a1c, 0xfb9a99,
          0xb15928, 0xe6d600, 0x00a0a8, 0xa6cee3, 0xf781bf, 0x505050, 0x000000, 0xff00ff, 0xc0c0c0, 0x8c6d31)
names = units.split(",")

layout = db.Layout()
top = layout.create_cell("units")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}
outline = layout.layer(100, 0)
bounds = layout.layer(102, 0)
text = layout.layer(101, 0)
generator = db.TextGenerator.default_generator()

# cells by unit, macro outlines and die
for line in open(cells):
    kind, *fields = line.split(maxsplit=5)
    if kind == "die":
        micron = int(fields[4])
        layout.dbu = 1.0 / micron
        die = db.Box(*map(int, fields[:4]))
        top.shapes(outline).insert(die)
        continue
    box = db.Box(*map(int, fields[:4]))
    if kind == "bound":
        top.shapes(bounds).insert(db.Path([db.Point(box.left, box.bottom), db.Point(box.left, box.top),
                                           db.Point(box.right, box.top), db.Point(box.right, box.bottom),
                                           db.Point(box.left, box.bottom)], int(0.3 * micron)))
    elif kind == "macro":
        top.shapes(outline).insert(box)
        for row, word in enumerate(fields[4].split()):
            label = generator.text(word, layout.dbu, 2.5)
            top.shapes(text).insert(label.moved(box.left + 0.5 * micron, box.top - 3.5 * micron * (row + 1)))
    else:
        top.shapes(layers[fields[4].strip()]).insert(box)

# legend east of the die, for the units present
present = [name for name in names if not top.shapes(layers[name]).is_empty()]
for row, name in enumerate(present):
    x = die.right + 4 * micron
    y = die.top - 6 * micron * (row + 1)
    top.shapes(layers[name]).insert(db.Box(x, y, x + 3.5 * micron, y + 3.5 * micron))
    top.shapes(text).insert(generator.text(name, layout.dbu, 4.0).moved(x + 5 * micron, y))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for layer, color, pattern in [(text, 0x000000, 0), (outline, 0x000000, 1), (bounds, 0x000000, 0)] + \
        [(layers[name], colors[index], 0) for index, name in enumerate(names)]:
    properties = lay.LayerProperties()
    properties.source_layer_index = layer
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 2 if layer == outline else 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = 1000
view.save_image(picture, width, int(width * top.bbox().height() / top.bbox().width()) + 20)
