# Layout picture of a final DEF with the spare cell groups marked
# klayout -zz -rd def_file=DEF -rd png_file=PNG [-rd width=1400] [-rd labels=1] -r flow/spare_image.py
# or with EVD_DEF_FILE, EVD_PNG_FILE, EVD_WIDTH, EVD_LABELS: $PYTHON_EXE flow/spare_image.py

import os
import re
import sys
import time

try:
    import pya as db
    import pya as lay
except ImportError:
    from klayout import db, lay

MEMORIES = ("fakeram_256x128", "fakeregfile_64x64")
VTS = ("L", "SL")
SPARE_GROUP = re.compile(r"spare_(\d+)_")
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
PHYSICAL_ONLY = ("DECAP", "FILLER", "TAPCELL")

GROUP_SIZE = 13

# Marker margin around a group, um
MARGIN = 3.0


def setting(name, default=None):
    value = globals().get(name) or os.environ.get("EVD_" + name.upper()) or default
    if value is None:
        sys.exit(f"error: no {name}; give -rd {name}=... or EVD_{name.upper()}")
    return value


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def layer_style(view, layout, index, fill, frame, dither, width=0):
    style = lay.LayerPropertiesNode()
    style.source_layer_index = index
    style.source_cellview = 0
    style.fill_color = fill
    style.frame_color = frame
    style.dither_pattern = dither
    style.width = width
    style.name = layout.get_info(index).name
    view.insert_layer(view.end_layers(), style)


start = time.time()
def_file = setting("def_file")
png_file = setting("png_file")
width = int(setting("width", "1400"))
labels = setting("labels", "0") not in ("0", "false", "no")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Reader: each purpose on a layer of its own; a purpose left out costs a warning per layer
lef_dir = os.path.join(platform, "lef")
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
config.lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
config.lef_files += [os.path.join(lef_dir, f"{name}.lef") for name in MEMORIES]
config.produce_routing = True
config.routing_suffix = ""
config.routing_datatype = 0
config.produce_special_routing = True
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 1
config.produce_via_geometry = True
config.via_geometry_suffix = ".VIA"
config.via_geometry_datatype = 2
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = 3
config.produce_labels = True
config.labels_suffix = ".LABEL"
config.labels_datatype = 4
config.produce_blockages = True
config.blockages_suffix = ".BLOCKAGE"
config.blockages_datatype = 5
config.produce_lef_pins = False
config.produce_lef_labels = False
config.produce_obstructions = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.instance_property_name = 1
config.net_property_name = None
options = db.LoadLayoutOptions()
options.lefdef_config = config

source = db.Layout()
source.read(def_file, options)
top = source.top_cell()
print(f"read {def_file} in {time.time() - start:.0f} s")

# Picture layout: one flat cell
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
die_layer = picture.layer(db.LayerInfo(1, 0, "die"))
cell_layer = picture.layer(db.LayerInfo(2, 0, "cells"))
memory_layer = picture.layer(db.LayerInfo(3, 0, "memories"))
wire_layer = picture.layer(db.LayerInfo(4, 0, "signal wires"))
spare_layer = picture.layer(db.LayerInfo(5, 0, "spare groups"))
label_layer = picture.layer(db.LayerInfo(6, 0, "group numbers"))

# Die
outline_index = source.find_layer(db.LayerInfo(235, 0))
die = top.bbox_per_layer(outline_index) if outline_index is not None else top.bbox()
canvas.shapes(die_layer).insert(die)

# Instances by kind; the reader gives the masters no outline, so boxes come from the LEF sizes
sizes = macro_sizes(config.lef_files)
groups = {}
members = {}
strays = []
cells = canvas.shapes(cell_layer)
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes:
        continue
    width_um, height_um = sizes[master]
    box = db.DBox(0, 0, width_um, height_um).transformed(instance.dcplx_trans).to_itype(source.dbu)
    if master.startswith(MEMORIES):
        canvas.shapes(memory_layer).insert(box)
        continue
    if not master.startswith(PHYSICAL_ONLY):
        cells.insert(box)
    name = instance.property(1)
    if not isinstance(name, str) or not name.startswith("spare_"):
        continue
    match = SPARE_GROUP.match(name)
    if not match:
        strays.append(name)
        continue
    group = match.group(1)
    groups[group] = groups.get(group, db.Box()) + box
    members[group] = members.get(group, 0) + 1

# Signal wires
for name in SIGNAL_LAYERS:
    for index in source.layer_indexes():
        if source.get_info(index).name == name:
            canvas.shapes(wire_layer).insert(top.shapes(index))

# Spare markers
margin = int(round(MARGIN / picture.dbu))
for group, box in groups.items():
    marker = box.enlarged(margin, margin) & die
    canvas.shapes(spare_layer).insert(marker)
    if labels:
        canvas.shapes(label_layer).insert(db.Text(group, marker.right + margin // 3, marker.top))
odd = [f"{group}:{count}" for group, count in sorted(members.items()) if count != GROUP_SIZE]
print(f"marked {len(groups)} spare groups, {sum(members.values())} cells")
if odd:
    print(f"groups without {GROUP_SIZE} cells: {' '.join(odd)}")
if strays:
    print(f"spare cells without a group number, not marked: {' '.join(strays)}")

# Drawing; later layers hide earlier ones
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true" if labels else "false")
view.show_layout(picture, False)
view.max_hier_levels = 1
view.clear_layers()
layer_style(view, picture, die_layer, 0xffffff, 0x000000, 1, width=2)
layer_style(view, picture, wire_layer, 0xd4d8e0, 0xd4d8e0, 0)
layer_style(view, picture, cell_layer, 0xcdb98f, 0xcdb98f, 0)
layer_style(view, picture, memory_layer, 0x5b7fa8, 0x1f3550, 0, width=1)
layer_style(view, picture, spare_layer, 0xff1010, 0x600000, 0, width=2)
layer_style(view, picture, label_layer, 0x600000, 0x600000, 0)

window = die.to_dtype(picture.dbu).enlarged(2.0, 2.0)
height = int(round(width * window.height() / window.width()))
view.save_image_with_options(png_file, width, height, 0, 0, 0, window, False)
print(f"wrote {png_file} ({width} x {height}) in {time.time() - start:.0f} s")
