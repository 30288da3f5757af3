# ======================================================================
# density_map.py : routed metal density map from the GDS
# ======================================================================
# usage: klayout -zz -r scripts/density_map.py -rd gds=FILE -rd png=FILE -rd table=FILE

import pya

# ----------------------------------------------------------------------
# Tiles and layers
# ----------------------------------------------------------------------

TILE_UM = 10.0
LAYERS = [("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)]
# White, then yellow to red as the signal layers fill
SHADES = [0xffffff, 0xfff3b0, 0xffd966, 0xffa640, 0xff6a20, 0xd01010]
STEPS = [0.05, 0.10, 0.20, 0.30, 0.40]

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
if top is None:
    raise SystemExit("density_map: no top cell in " + gds)
dbu = layout.dbu
box = top.bbox()
columns = int(box.width() * dbu // TILE_UM)
rows = int(box.height() * dbu // TILE_UM)
if columns < 1 or rows < 1:
    raise SystemExit("density_map: die smaller than one tile")
step = int(round(TILE_UM / dbu))

# ----------------------------------------------------------------------
# Metal area of each tile
# ----------------------------------------------------------------------

density = {}
for name, number in LAYERS:
    index = layout.find_layer(number, 0)
    if index is None:
        raise SystemExit("density_map: layer %s (%d/0) is missing" % (name, number))
    metal = pya.Region(top.begin_shapes_rec(index))
    metal.merge()
    for row in range(rows):
        for column in range(columns):
            x0 = box.left + column * step
            y0 = box.bottom + row * step
            tile = pya.Region(pya.Box(x0, y0, x0 + step, y0 + step))
            area = (metal & tile).area()
            density[(name, row, column)] = area / float(step * step)

# ----------------------------------------------------------------------
# Table and picture
# ----------------------------------------------------------------------

with open(table, "w") as out:
    out.write("layer  mean   max    tiles over 40%\n")
    for name, _ in LAYERS:
        values = [density[(name, r, c)] for r in range(rows) for c in range(columns)]
        over = sum(1 for v in values if v > 0.40)
        out.write("%-5s %5.1f%% %5.1f%% %6d\n" % (name, 100 * sum(values) / len(values), 100 * max(values), over))

picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("density")
shade_layers = [picture.layer(100 + i, 0) for i in range(len(SHADES))]
gap = int(round(1.0 / dbu))
for panel, (name, _) in enumerate(LAYERS):
    left = (panel % 3) * (columns * step + 4 * gap)
    bottom = -(panel // 3) * (rows * step + 4 * gap)
    for row in range(rows):
        for column in range(columns):
            value = density[(name, row, column)]
            shade = sum(1 for limit in STEPS if value > limit)
            x0 = left + column * step
            y0 = bottom + row * step
            cell.shapes(shade_layers[shade]).insert(pya.Box(x0, y0, x0 + step, y0 + step))
    cell.shapes(picture.layer(200, 0)).insert(pya.Text(name, left, bottom + rows * step + gap))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for i, colour in enumerate(SHADES):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % (100 + i)
    props.fill_color = colour
    props.frame_color = 0xc0c0c0
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "200/0"
props.frame_color = 0x000000
view.insert_layer(view.end_layers(), props)
view.set_config("default-text-size", "4")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1500, 700)
print("density_map: wrote", png, "and", table)
