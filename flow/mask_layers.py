# klayout -zz -rd before=GDS -rd after=GDS -rd top=CELL -r mask_layers.py
# The layers on which the top cell's own shapes differ between two streams, with the area that differs.
# Placed cells are compared as instances (name, place and orientation), not through their layouts.
import pya

layouts = []
for path in (before, after):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
cells = [layout.cell(top) for layout in layouts]
if None in cells:
    raise SystemExit(f"mask layers: no cell {top} in both streams")

instances = []
for layout, cell in zip(layouts, cells):
    found = set()
    for instance in cell.each_inst():
        found.add((layout.cell(instance.cell_index).name, str(instance.trans)))
    instances.append(found)
print(f"mask layers: {len(instances[0])} and {len(instances[1])} placed cells and vias, "
      f"{len(instances[0] ^ instances[1])} differ")
kinds = {}
for name, _ in instances[0] - instances[1]:
    kinds.setdefault(name, [0, 0])[0] += 1
for name, _ in instances[1] - instances[0]:
    kinds.setdefault(name, [0, 0])[1] += 1
for name, (removed, added) in sorted(kinds.items()):
    print(f"mask layers: {name}: {removed} removed, {added} added")

keys = {}
for index, layout in enumerate(layouts):
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        keys.setdefault((info.layer, info.datatype), [None, None])[index] = layer
changed = 0
for (number, datatype), (first, second) in sorted(keys.items()):
    regions = []
    for layout, cell, layer in zip(layouts, cells, (first, second)):
        region = pya.Region()
        if layer is not None:
            shapes = pya.RecursiveShapeIterator(layout, cell, layer)
            shapes.max_depth = 0
            region = pya.Region(shapes)
        regions.append(region)
    difference = regions[0] ^ regions[1]
    if not difference.is_empty():
        changed += 1
        print(f"mask layers: layer {number}/{datatype} differs over {difference.area() / 1e6:.3f} um2")
print(f"mask layers: {changed} layers differ")
