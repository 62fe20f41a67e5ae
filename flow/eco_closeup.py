# ==========================================================================
# eco_closeup.py: close-up picture of named cells in a layout
# ==========================================================================

import re

import pya

# --------------------------------------------------------------------------
# New cells from the changed DEF
# --------------------------------------------------------------------------
text = open(design).read()  # noqa: F821 (set by -rd)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
sizes = {}
for lef in lefs.split():  # noqa: F821
    for match in re.finditer(r"\nMACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
boxes = []
pattern = r"\n\s+- (?P<name>(?:" + cells + r")\S*) (?P<master>\S+) \+ (?:PLACED|FIXED) \( (?P<x>\d+) (?P<y>\d+) \)"  # noqa: F821
for match in re.finditer(pattern, text):
    cell_width, cell_height = sizes[match.group("master")]
    x, y = int(match.group("x")) / units, int(match.group("y")) / units
    boxes.append(pya.DBox(x, y, x + cell_width, y + cell_height))
if not boxes:
    raise SystemExit(f"eco_closeup: no cell matches {cells}")  # noqa: F821

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------
view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821
view.load_layer_props(props)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Window around the new cells, with the margin given in um
area = pya.DBox()
for box in boxes:
    area += box
area = area.enlarged(float(margin), float(margin))  # noqa: F821
view.zoom_box(area)
# Markers stay referenced, or they vanish before the picture is saved
markers = []
for box in boxes:
    marker = pya.Marker(view)
    markers.append(marker)
    marker.set(box)
    marker.color = 0xff0000
    marker.frame_color = 0xff0000
    marker.line_width = 3
    marker.dither_pattern = 1
view.save_image(out, int(width), int(int(width) * area.height() / area.width()))  # noqa: F821
print(f"eco_closeup: {len(boxes)} cells in {area}, picture in {out}")  # noqa: F821
