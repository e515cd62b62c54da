# klayout -zz -rd tech=LYT -rd lefs=LEFS -rd cells=GDS_FILES -rd def_file=DEF -rd top=NAME -rd out=GDS -r stream.py
import os
import re
import sys

import pya

allowed_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# layer map and reader options of the platform, with the LEF files given by absolute path, since the
# technology file would look for them relative to the DEF's folder
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {def_file}")

# The DEF reader draws each cell from its LEF. Those drawings give way to the kit's layouts, while the
# vias that the DEF names stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# a fresh layout that holds only what the block instantiates
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

# no timestamps, so that the same database always streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"stream: wrote {out} with {result.cells()} cells")
