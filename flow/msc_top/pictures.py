# ============================================================================
# pictures.py  Placed layout and congestion pictures of the top
# ============================================================================

import pya

# Run as: klayout -zz -rd picture_dir=DIR -rd output_dir=DIR -r pictures.py
directory = picture_dir  # noqa: F821 (set by klayout -rd)
output = output_dir  # noqa: F821
width_px = 800
dbu = 0.001

# ----------------------------------------------------------------------------
# Instance boxes
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell("msc_top")
layers = {}
for index, kind in enumerate(["die", "partition", "sram", "cell", "feedthrough"]):
    layers[kind] = layout.layer(index + 1, 0)


def um_box(x0, y0, x1, y1):
    return pya.Box(int(x0 / dbu), int(y0 / dbu), int(x1 / dbu), int(y1 / dbu))


die = None
with open(f"{directory}/msc_top_boxes.txt") as handle:
    for line in handle:
        kind, *values = line.split()
        box = um_box(*map(float, values))
        if kind == "die":
            die = box
        top.shapes(layers[kind]).insert(box)

# ----------------------------------------------------------------------------
# Congestion, as the worst gcell in 4 um tiles
# ----------------------------------------------------------------------------

# Usage bands in percent, drawn as layers 10 and up
bands = [(0, 50), (50, 80), (80, 100), (100, 1e9)]
band_colors = [0x2b4c9b, 0x3fa34d, 0xf2c12e, 0xd7263d]
tile_um = 4.0
tiles = {}
with open(f"{directory}/msc_top_congestion.csv") as handle:
    next(handle)
    for line in handle:
        x0, y0, x1, y1, value = map(float, line.split(","))
        key = (int(x0 // tile_um), int(y0 // tile_um))
        if value > tiles.get(key, -1.0):
            tiles[key] = value

heat = layout.create_cell("congestion")
band_layers = [layout.layer(10 + index, 0) for index in range(len(bands))]
for (column, row), value in tiles.items():
    for index, (low, high) in enumerate(bands):
        if low <= value < high:
            heat.shapes(band_layers[index]).insert(
                um_box(column * tile_um, row * tile_um, (column + 1) * tile_um, (row + 1) * tile_um))
            break

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

height_px = int(width_px * die.height() / die.width())


# One view serves both pictures, because it owns the layout once shown.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view_index = view.show_layout(layout, False)


def draw(styles, name):
    view.active_cellview().cell = top
    view.clear_layers()
    for layer, color, dither in styles:
        node = pya.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{view_index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(pya.DBox(die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu))
    view.save_image(f"{output}/{name}", width_px, height_px)


# Layout: partitions grey, SRAMs blue, cells green, feed-through red
draw([
    (layers["die"], 0x000000, 1),
    (layers["partition"], 0x9a9a9a, 0),
    (layers["sram"], 0x3060c0, 0),
    (layers["cell"], 0x30a050, 0),
    (layers["feedthrough"], 0xd02020, 0),
], "msc_top_place.png")

# Congestion over the macro outlines
top.insert(pya.CellInstArray(heat.cell_index(), pya.Trans()))
draw([(band_layers[index], band_colors[index], 0) for index in range(len(bands))] + [
    (layers["die"], 0x000000, 1),
    (layers["partition"], 0x404040, 1),
    (layers["sram"], 0x404040, 1),
], "msc_top_congestion.png")
print(f"pictures: {output}/msc_top_place.png {output}/msc_top_congestion.png")
