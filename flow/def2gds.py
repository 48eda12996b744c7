import os
import sys

import klayout.db as db

def_file, out_file, lyt_file = sys.argv[1:4]
lef_files = os.environ["GDS_LEF_FILES"].split()
gds_files = os.environ["GDS_CELL_FILES"].split()

# The LEF files are given with absolute paths, because the technology's own list counts from the
# folder of the DEF and a wrong folder only warns, leaving the GDS without its vias.
technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.macro_layout_files = [os.path.abspath(path) for path in gds_files]
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every master must come with its layout from the GDS, since LEF views are not taken in its place
empty = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)))

# The router reaches the SRAM pins by their pin shapes, which the SRAM GDS has on datatype 16 only, so
# the pin shapes are copied to the drawing datatype 20.
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 16 or info.layer not in (67, 68, 69, 70, 71, 72):
        continue
    drawing = layout.layer(info.layer, 20)
    for cell in layout.each_cell():
        shapes = cell.shapes(layer_index)
        if not shapes.is_empty():
            cell.shapes(drawing).insert(shapes)
            copied += shapes.size()

layout.write(out_file)
print(f"{out_file}: top {top.name}, {top.child_instances()} instances, {copied} pin shapes copied to datatype 20")
