# klayout -zz -rd tech=LYT -rd lefs=LEFS -rd cells=GDS_FILES -rd blocks=GDS_FILES -rd def_file=DEF -rd top=NAME -rd out=GDS -r top_stream.py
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

# The DEF reader draws each cell and block from its LEF. Those drawings give way to the kit's layouts
# and the blocks' own streams, while the vias that the DEF names stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)


def same_shapes(first, second):
    """Whether two cells of the two layouts hold the same shapes on the same layers."""
    for info in set(first.layout().layer_infos()) | set(second.layout().layer_infos()):
        index_first = first.layout().find_layer(info)
        index_second = second.layout().find_layer(info)
        region_first = pya.Region(first.begin_shapes_rec(index_first)) if index_first is not None else pya.Region()
        region_second = pya.Region(second.begin_shapes_rec(index_second)) if index_second is not None else pya.Region()
        if not (region_first ^ region_second).is_empty():
            return False
    return True


# Each block's stream fills the block's cell. Its instances point at the cells of the same name here;
# a via of the block's own that differs from the top's is kept under a name of its own.
for path in blocks.split():
    block_layout = pya.Layout()
    block_layout.read(path)
    if block_layout.dbu != layout.dbu:
        sys.exit(f"stream: {path} has a database unit of {block_layout.dbu}, the top {layout.dbu}")
    source = block_layout.top_cell()
    target = layout.cell(source.name)
    if target is None:
        sys.exit(f"stream: {source.name} of {path} is not placed in {top}")
    if not target.is_empty():
        sys.exit(f"stream: {source.name} is drawn twice")
    mapping = {}
    for index in source.each_child_cell():
        child = block_layout.cell(index)
        if child.child_cells():
            sys.exit(f"stream: {child.name} in {path} has cells of its own")
        here = layout.cell(child.name)
        if here is not None and not here.is_empty() and not same_shapes(here, child):
            if not child.name.startswith("VIA_"):
                sys.exit(f"stream: {child.name} in {path} differs from the kit's")
            here = layout.cell(f"{child.name}_{source.name}")
            if here is not None and not same_shapes(here, child):
                sys.exit(f"stream: {child.name} of {source.name} has no free name")
        if here is None:
            here = layout.create_cell(child.name if layout.cell(child.name) is None else f"{child.name}_{source.name}")
            here.copy_shapes(child)
        elif here.is_empty() and not child.is_empty():
            here.copy_shapes(child)
        mapping[index] = here.cell_index()
    target.copy_shapes(source)
    for instance in source.each_inst():
        array = instance.dcell_inst
        array.cell_index = mapping[instance.cell_index]
        target.insert(array)
    print(f"stream: {source.name} from {path}, {source.child_instances()} instances and {len(mapping)} cells")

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
