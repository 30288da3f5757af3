# ======================================================================
# layout_picture.py : PNG of the placed block from a box dump
# ======================================================================
# usage: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=FILE

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hawkbit_tac")
layers = {name: layout.layer(number, 0) for number, name in enumerate(("die", "core", "cell", "macro", "pin"))}

with open(boxes) as dump:
    for line in dump:
        kind, *coords = line.split()
        x0, y0, x1, y1 = (int(value) for value in coords)
        shape = db.Box(x0, y0, x1, y1)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                     db.Point(x0, y1), db.Point(x0, y0)], 300))
        else:
            top.shapes(layers[kind]).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)

# layer colours
styles = {"die": 0x000000, "core": 0x808080, "cell": 0x4a7fc1, "macro": 0xd9822b, "pin": 0xc0392b}
for name, colour in styles.items():
    props = lay.LayerProperties()
    props.source = "%d/0" % layout.get_info(layers[name]).layer
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if name in ("macro", "pin") else 1
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 620)
