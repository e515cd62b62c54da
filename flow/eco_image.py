# klayout -zz -rd gds=GDS -rd spares=LIST -rd wires=LIST -rd out=PNG -r eco_image.py
import pya

# used spares (name master x y, in DEF units) and new wires (net layer x1 y1 x2 y2)
units = 1000.0
used = []
for line in open(spares):
    fields = line.split()
    if fields:
        used.append((fields[0], float(fields[2]) / units, float(fields[3]) / units))
segments = []
for line in open(wires):
    fields = line.split()
    if fields:
        segments.append((fields[1], *(float(value) / units for value in fields[2:6])))
if not used or not segments:
    raise SystemExit(f"eco image: {len(used)} used spares and {len(segments)} new wires, nothing to mark")

# the change's area with a margin, the layout dimmed
xs = [x for _, x, _ in used] + [value for segment in segments for value in segment[1::2]]
ys = [y for _, _, y in used] + [value for segment in segments for value in segment[2::2]]
area = pya.DBox(min(xs) - 4, min(ys) - 4, max(xs) + 4, max(ys) + 4)
view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
for layer in view.each_layer():
    layer.fill_color = 0xe0e0e0
    layer.frame_color = 0xd0d0d0
    layer.dither_pattern = 1
view.zoom_box(area)
view.set_config("text-visible", "false")

# new wires in blue, used spares framed in red; markers last only as long as their objects
markers = []
for layer, x1, y1, x2, y2 in segments:
    marker = pya.Marker(view)
    half = 0.04 if layer.startswith("V") else 0.02
    marker.set(pya.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    marker.color = 0x0040d0
    marker.frame_color = 0x0040d0
    marker.dither_pattern = 0
    marker.line_width = 2
    markers.append(marker)
for name, x, y in used:
    marker = pya.Marker(view)
    marker.set(pya.DBox(x - 0.3, y - 0.3, x + 0.7, y + 0.6))
    marker.color = 0xd00000
    marker.frame_color = 0xd00000
    marker.dither_pattern = 0
    marker.line_width = 3
    markers.append(marker)
height = 1000
width = max(300, int(height * area.width() / area.height()))
view.save_image(out, width, height)
print(f"eco image: {len(used)} used spares and {len(segments)} new wires marked in {out}")
