"""PNG picture of a window of a database from the lines that eco/eco_picture.tcl writes (kind x1 y1 x2 y2 [label], in nm)."""
import sys
import textwrap

import klayout.db as db
import klayout.lay as lay

shape_file, image_file, height = sys.argv[1], sys.argv[2], int(sys.argv[3])

# drawing order, bottom first: frame, fill, dither pattern (0 solid, 1 hollow), line width, legend
# Cells keep the colours of flow/scripts/layout_image.py with a light fill, so that wires show on them.
styles = {
    "die": (0x000000, 0xffffff, 1, 1, None),
    "core": (0x808080, 0xffffff, 1, 1, None),
    "filler": (0xe0e0e0, 0xf4f4f4, 0, 1, "filler"),
    "tap": (0xa0a0a0, 0xc0c0c0, 0, 1, "tap"),
    "logic": (0x8fb8de, 0xdce9f5, 0, 1, "logic"),
    "buffer": (0x2ca02c, 0xc8e8c8, 0, 1, "buffer"),
    "flop": (0x1f4e99, 0xb8c8e4, 0, 1, "flop"),
    "macro": (0x404040, 0xb0b0b0, 0, 1, "macro"),
    "pin": (0xd62728, 0xd62728, 0, 1, "pin"),
    "other": (0xe4e4e4, 0xe4e4e4, 1, 1, "other nets' wires"),
    "eco": (0x000000, 0xffd400, 0, 2, "ECO cell"),
    "M1": (0x707070, 0x707070, 1, 2, "M1"),
    "M2": (0xe41a1c, 0xe41a1c, 1, 2, "M2"),
    "M3": (0x00a000, 0x00a000, 1, 2, "M3"),
    "M4": (0x0050ff, 0x0050ff, 1, 2, "M4"),
    "M5": (0xff8000, 0xff8000, 1, 2, "M5"),
    "M6": (0x9400d3, 0x9400d3, 1, 2, "M6"),
    "M7": (0x00b8d0, 0x00b8d0, 1, 2, "M7"),
    "via": (0x000000, 0x000000, 0, 1, "via"),
    "mark": (0x000000, 0xffd400, 0, 2, "ECO cell"),
    "halo": (0xff0080, 0xff0080, 1, 2, None),
    "cluster": (0xff00a0, 0xff00a0, 1, 3, "cluster window"),
    "label": (0x000000, 0xffffff, 0, 1, None),
}
hollow = {"die", "core", "cluster"}
# Cells and vias smaller than this many pixels are grown around their centres, so that they show.
smallest = {"eco": 7, "mark": 10, "via": 3, "pin": 4}
# ECO cells get a ring this many pixels out, because the wires on them can hide a small cell.
halo = 4
character_width = 8
legend_width = 230
line_height = 18

titles = []
labels = []
boxes = []
window = None
with open(shape_file) as shapes:
    for line in shapes:
        kind, _, rest = line.rstrip("\n").partition(" ")
        if kind == "title":
            titles.append(rest)
            continue
        fields = rest.split()
        box = db.Box(*map(int, fields[:4]))
        if kind == "window":
            window = box
            continue
        if kind not in styles:
            sys.exit(f"{shape_file}: unknown kind {kind}")
        if len(fields) > 4:
            labels.append((box, " ".join(fields[4:])))
        boxes.append((kind, box))
if window is None:
    sys.exit(f"{shape_file}: no window line")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(styles)}
text_layer = layout.layer(len(styles) + 1, 0, "text")

# shapes, cut to the window so that none reaches into the legend
scale = height / window.height()
present = set()
halos = db.Region()
for kind, box in boxes:
    size = smallest.get(kind, 0) / scale
    if box.width() < size or box.height() < size:
        box = db.Box(box.center(), box.center()).enlarged(int(size / 2), int(size / 2))
    if kind in hollow:
        edges = [db.Box(box.left, box.bottom, box.right, box.bottom + 1), db.Box(box.left, box.top - 1, box.right, box.top),
                 db.Box(box.left, box.bottom, box.left + 1, box.top), db.Box(box.right - 1, box.bottom, box.right, box.top)]
    else:
        edges = [box]
    for edge in edges:
        cut = edge & window
        if not cut.empty():
            top.shapes(layers[kind]).insert(cut)
            present.add(kind)
    if kind == "eco":
        halos.insert(box.enlarged(int(halo / scale), int(halo / scale)))
top.shapes(layers["halo"]).insert(halos.merged() & db.Region(window))


def insert_text(string, point):
    text = db.Text(string, db.Trans(point))
    text.halign = db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)


for box, label in labels:
    point = db.Point(box.right + int(6 / scale), box.top - int(8 / scale))
    background = db.Box(point.x - int(3 / scale), point.y - int(8 / scale),
                        point.x + int((len(label) * character_width + 3) / scale), point.y + int(8 / scale))
    top.shapes(layers["label"]).insert(background)
    insert_text(label, point)



# legend column right of the window: the title lines, then a swatch for each kind drawn
def column_point(row, indent):
    return db.Point(window.right + int((8 + indent) / scale), window.top - int((12 + row * line_height) / scale))


row = 0
for title in titles:
    for part in textwrap.wrap(title, 26):
        insert_text(part, column_point(row, 0))
        row += 1
row += 1
for kind, (frame, fill, dither, width, legend) in styles.items():
    if legend is None or kind not in present:
        continue
    corner = column_point(row, 0)
    swatch = db.Box(corner.x, corner.y - int(5 / scale), corner.x + int(20 / scale), corner.y + int(5 / scale))
    top.shapes(layers[kind]).insert(swatch)
    if kind == "eco":
        top.shapes(layers["halo"]).insert(swatch.enlarged(int(halo / scale), int(halo / scale)))
    insert_text(legend, column_point(row, 28))
    row += 1

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.clear_layers()
# The text layer's frame is white to hide the origin mark that is drawn beside every text.
for kind, layer in list(layers.items()) + [("text", text_layer)]:
    frame, fill, dither, width, legend = styles.get(kind, (0xffffff, 0xffffff, 1, 1, None))
    properties = lay.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

picture = db.Box(window.left, window.bottom, window.right + int(legend_width / scale), window.top)
width = int(round(height * picture.width() / picture.height()))
view.save_image_with_options(image_file, width, height, 0, 1, 0, picture.to_dtype(layout.dbu), False)
