# klayout -zz -rd gds=GDS -rd def_file=DEF -rd added=LIST -rd out=PNG -r eco_image.py
import re

import pya

# places of the added cells, from the DEF
names = set(line.split()[0] for line in open(added) if line.strip())
units = 1000.0
boxes = []
in_components = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    if line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and match.group(1) in names:
            boxes.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units))
if len(boxes) != len(names):
    raise SystemExit(f"eco image: {len(boxes)} of {len(names)} added cells found in {def_file}")

# the layout dimmed, each added cell marked
view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
for layer in view.each_layer():
    layer.fill_color = 0xd8d8d8
    layer.frame_color = 0xd8d8d8
    layer.dither_pattern = 1
view.zoom_fit()
view.set_config("text-visible", "false")

# markers last only as long as their objects
markers = []
for name, x, y in boxes:
    marker = pya.Marker(view)
    marker.set(pya.DBox(x - 0.6, y - 0.3, x + 1.2, y + 0.9))
    marker.color = 0xd00000
    marker.frame_color = 0xd00000
    marker.dither_pattern = 0
    marker.line_width = 2
    markers.append(marker)
view.save_image(out, 400, 1000)
print(f"eco image: {len(boxes)} added cells marked in {out}")
