# ======================================================================
# gds_picture.py : routed layout picture from the GDS
# ======================================================================
# usage: klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd png=FILE

import pya

# ----------------------------------------------------------------------
# Layers drawn
# ----------------------------------------------------------------------

# ASAP7 GDS numbers, lower metals first so that upper ones lie on top
LAYERS = [
    ("M2", 20, 0x4060ff),
    ("M3", 30, 0x30c060),
    ("M4", 40, 0xe0c020),
    ("M5", 50, 0xff7020),
    ("M6", 60, 0xd040d0),
    ("M7", 70, 0x40d0e0),
    ("M9", 90, 0xff2020),
]
WIDTH, HEIGHT = 1800, 1240

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_index = view.load_layout(gds, True)
layout = view.cellview(cell_index).layout()
if layout.top_cell() is None:
    raise SystemExit("gds_picture: no top cell in " + gds)

view.clear_layers()
for name, number, colour in LAYERS:
    if layout.find_layer(number, 0) is None:
        raise SystemExit("gds_picture: layer %s (%d/0) is missing" % (name, number))
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % number
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png, WIDTH, HEIGHT)
print("gds_picture: wrote", png)
