"""PNG picture of a database from the rectangles that the flow writes out (kind x1 y1 x2 y2, in nm)."""
import sys

import klayout.db as db
import klayout.lay as lay

shape_file, image_file, height = sys.argv[1], sys.argv[2], int(sys.argv[3])

# drawing order and colours: frame, fill, dither pattern (0 solid, 1 hollow)
styles = {
    "die": (0x000000, 0xffffff, 1),
    "core": (0x808080, 0xffffff, 1),
    "blockage": (0xe0a000, 0xffe8a0, 0),
    "logic": (0x8fb8de, 0x8fb8de, 0),
    "buffer": (0x2ca02c, 0x2ca02c, 0),
    "flop": (0x1f4e99, 0x1f4e99, 0),
    "tap": (0xc0c0c0, 0xc0c0c0, 0),
    "macro": (0x404040, 0xb0b0b0, 0),
    "pin": (0xd62728, 0xd62728, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(styles)}
with open(shape_file) as shapes:
    for line in shapes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, layer in layers.items():
    frame, fill, dither = styles[kind]
    properties = lay.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.bbox()
width = int(round(height * box.width() / box.height()))
view.save_image(image_file, width, height)
