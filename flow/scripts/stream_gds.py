"""GDS of a routed DEF on ASAP7, with the standard cells merged from the platform's layouts."""
import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--black-box", default="", help="regular expression of macros that have no layout")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["L", "R", "SL"]
tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in flavours]
black_box = re.compile(arguments.black_box) if arguments.black_box else None
errors = []

# DEF contents
# Components, vias and pins are counted from the text, to hold the layout to them.
components = collections.Counter()
vias = collections.Counter()
pins = set()
wire_layers = set()
section = None
point_via = re.compile(r"\)\s*(?:MASK\s+\d+\s+)?([^\s()+;]+)(?:\s+(?:N|S|E|W|FN|FS|FE|FW))?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
with open(arguments.def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and words[-1] == ";":
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            components[words[2]] += 1
        elif section == "PINS" and words[0] == "-":
            pins.add(words[1])
        elif section in ("NETS", "SPECIALNETS"):
            for match in re.finditer(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", line):
                wire_layers.add(match.group(1))
            for name, columns, rows in point_via.findall(line):
                if name not in ("NEW", "RECT", "VIRTUAL", "MASK"):
                    vias[name] += int(columns or 1) * int(rows or 1)

macros = sorted(master for master in components if "_ASAP7_75t_" not in master)
macro_lefs = [os.path.join(platform, "lef", f"{master}.lef") for master in macros]
for path in [tech_lef, *cell_lefs, *cell_gds, *macro_lefs]:
    if not os.path.isfile(path):
        errors.append(f"platform file {path} not found")
if errors:
    sys.exit("\n".join(f"[ERROR] {error}" for error in errors))

# reader options
# The platform's .lyt names its LEF files relative to the DEF's folder, and a DEF read from
# anywhere else loses its vias with only a warning. We give every LEF with its full path and
# keep the .lyt for its layer map alone.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef, *cell_lefs, *macro_lefs]
lefdef.read_lef_with_def = False
# Placement blockages and regions are no mask layers.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# DEF and cell layouts
layout = db.Layout()
layout.read(arguments.def_file, options)
if not layout.has_cell(arguments.top):
    sys.exit(f"[ERROR] {arguments.def_file} has no design {arguments.top}")
top = layout.cell(arguments.top)

# The cells lose the LEF shapes that the reader gave them, and each is then drawn by its layout
# file alone.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"[ERROR] {path} has a unit of {library.dbu} um, the DEF was read at {layout.dbu} um")
    layout.read(path)

# top cell alone, with the cells that it places
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(arguments.top)
stream_top.copy_tree(top)

# cells
placed = collections.Counter()
for instance in stream_top.each_inst():
    placed[instance.cell.name] += instance.size()
black_boxes = []
for master, count in sorted(components.items()):
    if placed[master] != count:
        errors.append(f"cell {master}: {count} in the DEF, {placed[master]} in the GDS")
    if not stream.has_cell(master):
        continue
    empty = stream.cell(master).is_empty() or stream.cell(master).bbox().empty()
    if empty and black_box is not None and black_box.fullmatch(master):
        black_boxes.append(master)
    elif empty:
        errors.append(f"cell {master} has no layout")

# vias
for name, count in sorted(vias.items()):
    cell_name = f"VIA_{name}"
    if placed[cell_name] != count:
        errors.append(f"via {name}: {count} in the DEF, {placed[cell_name]} in the GDS")
    elif stream.cell(cell_name).bbox().empty():
        errors.append(f"via {name} has no shapes")
extra = sorted(name for name in placed if name.startswith("VIA_") and name[4:] not in vias)
for name in extra:
    errors.append(f"via {name[4:]} is in the GDS alone")

# wires, pins and labels
# Every shape of the top cell must be on a layer that the layer map names, since a layer that
# the map misses is given a number of its own and drops out of the checks.
with open(tech_file) as text:
    mapped = {(int(layer), int(datatype)) for layer, datatype in re.findall(r"'[\w.]+ : (\d+)/(\d+)'", text.read())}
via_cells = [stream.cell(name) for name in placed if name.startswith("VIA_")]
drawn = set()
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if not stream_top.shapes(index).is_empty() and (info.layer, info.datatype) not in mapped:
        errors.append(f"top cell shapes on layer {info}, which the layer map does not name")
    if any(not cell.shapes(index).is_empty() for cell in [stream_top, *via_cells]):
        drawn.add(info.name)
for layer in sorted(wire_layers - drawn):
    errors.append(f"layer {layer} carries DEF wiring and has no shapes in the GDS")
labels = {text.string for index in stream.layer_indexes() for text in db.Texts(stream_top.shapes(index)).each()}
for pin in sorted(pins - labels):
    errors.append(f"pin {pin} has no label")

if errors:
    for error in errors[:50]:
        print(f"[ERROR] {error}")
    sys.exit(f"[ERROR] {len(errors)} faults, {arguments.gds_file} not written")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
stream.write(arguments.gds_file, save)
print(f"{arguments.gds_file}: {sum(components.values())} cells of {len(components)} masters, "
      f"{sum(vias.values())} vias of {len(vias)} kinds, {len(pins)} pins")
if black_boxes:
    print(f"black boxes without layout: {', '.join(black_boxes)}")
