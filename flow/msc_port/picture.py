# ============================================================================
# picture.py  Placed partition drawn by KLayout
# ============================================================================

import pya

image_path = image  # noqa: F821 (klayout -rd image=FILE)
width_px = 1000
dbu = 0.001

# ----------------------------------------------------------------------------
# Routed partition from its GDS
# ----------------------------------------------------------------------------

# With -rd gds=FILE the routed layout is drawn, metal by metal, M6 on top.
# Only the top cell's shapes are drawn, so the cells' own M1 stays out.
metals = [
    (235, 0xc0c0c0),
    (20, 0x3f7fd0),
    (30, 0x3fb35a),
    (40, 0xd9a441),
    (50, 0xc050c0),
    (60, 0xe0303a),
]

if "gds" in globals():
    routed = pya.LayoutView()
    routed.set_config("background-color", "#000000")
    routed.set_config("grid-visible", "false")
    routed.set_config("text-visible", "false")
    routed.load_layout(gds, False)  # noqa: F821 (klayout -rd gds=FILE)
    routed.max_hier_levels = 1
    routed.set_config("cell-box-visible", "false")
    routed.clear_layers()
    for number, color in reversed(metals):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if number == 235 else 2
        properties.width = 0
        routed.insert_layer(routed.end_layers(), properties)
    routed.zoom_fit()
    outline = routed.active_cellview().cell.dbbox()
    routed.save_image(image_path, width_px, int(width_px * outline.height() / outline.width()))
    raise SystemExit(0)

# ----------------------------------------------------------------------------
# Placed partition from its cell boxes
# ----------------------------------------------------------------------------

boxes_path = boxes  # noqa: F821 (klayout -rd boxes=FILE)

# Kind, colour and drawing order: later kinds lie on top
kinds = [
    ("die", 0xc0c0c0),
    ("core", 0x606060),
    ("tap", 0x505050),
    ("logic", 0x7a7a7a),
    ("buffer", 0xd9a441),
    ("flop", 0x3f7fd0),
    ("gated_flop", 0x3fb35a),
    ("gate", 0xe0303a),
    ("pin", 0xf0f0f0),
]

layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell("msc_port")
layers = {kind: layout.layer(index + 1, 0) for index, (kind, _) in enumerate(kinds)}

# Clock gates are drawn 1.5 um across, or they would vanish among the flops
with open(boxes_path) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = map(float, values)
        if kind in ("die", "core"):
            for edge in ((x0, y0, x1, y0 + 0.2), (x0, y1 - 0.2, x1, y1), (x0, y0, x0 + 0.2, y1), (x1 - 0.2, y0, x1, y1)):
                top.shapes(layers[kind]).insert(pya.DBox(*edge))
            continue
        if kind == "gate":
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            x0, y0, x1, y1 = cx - 0.75, cy - 0.75, cx + 0.75, cy + 0.75
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()

# KLayout draws the head of the layer list on top, so the list is reversed
view.clear_layers()
for position, (kind, color) in reversed(list(enumerate(kinds))):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{position + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

die = top.dbbox()
height_px = int(width_px * die.height() / die.width())
view.save_image(image_path, width_px, height_px)
