# ============================================================================
# picture.py  Layout picture of the block, cells coloured by unit
# ============================================================================
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "pair_hash_unit":   0xE41A1C,
    "filter":           0x377EB8,
    "source_hash_unit": 0xFF7F00,
    "sketch":           0x4DAF4A,
    "ingress_stage":    0x984EA3,
    "minimum_stage":    0x00CED1,
    "watch":            0xA65628,
    "reports":          0xF781BF,
    "ring":             0xE6C800,
    "epoch":            0x000000,
    "top":              0x555555,
    "physical":         0xD0D0D0,
    "macro":            0x808080,
    "blockage":         0x00FFFF,
    "pin":              0xFF00FF,
    "core":             0x888888,
    "die":              0x000000,
}
OUTLINES = ("core", "die", "blockage")

boxes, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for line in open(boxes):
    kind, *corners = line.split()
    if kind not in COLOURS:
        kind = "top"
    if kind not in layers:
        layers[kind] = len(layers) + 1
        layout.layer(layers[kind], 0)
    top.shapes(layout.layer(layers[kind], 0)).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, number in layers.items():
    node = lay.LayerPropertiesNode()
    node.source_layer = number
    node.source_datatype = 0
    node.fill_color = COLOURS[kind]
    node.frame_color = COLOURS[kind]
    node.dither_pattern = 1 if kind in OUTLINES else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 700, 1000)
