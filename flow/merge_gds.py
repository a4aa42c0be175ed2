# GDS of the block: the final DEF with the standard cells' layouts merged in.
# klayout -zz -rd def_file=DEF -rd gds_file=OUT -rd platform=DIR -r flow/merge_gds.py

import os
import sys

import pya

TOP = "evd"
VTS = ("L", "SL")
# The kit has no layout of the memories; their cells stay empty.
EMPTY_ALLOWED = ("fakeram_", "fakeregfile_")

lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
lefs += [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x128", "fakeregfile_64x64")]
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VTS]

# The technology's LEF paths count from the DEF's folder, so they are given in full here.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(TOP)

# Cells keep only what their GDS brings; the vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(TOP).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != TOP and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)
merged.write(gds_file)
print(f"wrote {gds_file}: {merged.cells()} cells")
