# ==========================================================================
# congestion_picture.py: global-route congestion over the floorplan
# ==========================================================================

import re

import pya

# --------------------------------------------------------------------------
# Outline, macros and cells from the DEF
# --------------------------------------------------------------------------
text = open(design).read()  # noqa: F821 (set by -rd)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
sizes, blocks = {}, set()
for lef in lefs.split():  # noqa: F821
    for match in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", open(lef).read(), re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS\s+BLOCK", match.group(2)):
            blocks.add(match.group(1))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
cell_layer = layout.layer(3, 0)
over_layer = layout.layer(4, 0)
top.shapes(outline_layer).insert(pya.DBox(*die))
cells = pya.Region()
pattern = r"\n\s+- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
for name, master, x, y, orient in re.findall(pattern, text):
    if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    x, y = int(x) / units, int(y) / units
    box = pya.DBox(x, y, x + cell_width, y + cell_height)
    if master in blocks:
        top.shapes(macro_layer).insert(box)
    else:
        cells.insert(box.to_itype(layout.dbu))
top.shapes(cell_layer).insert(cells.merged())

# --------------------------------------------------------------------------
# Gcells over the adjusted capacity
# --------------------------------------------------------------------------
report = open(congestion).read()  # noqa: F821
edges = re.findall(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report, re.S)
for capacity, usage, x1, y1, x2, y2 in edges:
    top.shapes(over_layer).insert(pya.DBox(float(x1), float(y1), float(x2), float(y2)).enlarged(3.0, 3.0))

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------
# The drawing goes through a scratch GDS beside the picture
scratch = out.rsplit(".", 1)[0] + ".gds"  # noqa: F821
layout.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, True)
for layer, fill, frame, dither in (((1, 0), 0xffffff, 0x000000, 1), ((3, 0), 0xb0c4de, 0xb0c4de, 0),
                                   ((2, 0), 0x808080, 0x404040, 0), ((4, 0), 0xff0000, 0xff0000, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer[0]}/{layer[1]}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(*die).enlarged(10.0, 10.0))
width_px = int(width)  # noqa: F821
view.save_image(out, width_px, int(width_px * (die[3] - die[1] + 20) / (die[2] - die[0] + 20)))  # noqa: F821
print(f"congestion_picture: {len(edges)} gcell edges over the adjusted capacity, picture in {out}")  # noqa: F821
