# ==========================================================================
# merge_gds.py: final DEF streamed with the kit's cell layouts
# ==========================================================================

import sys

import pya

lefs = lefs.split()  # noqa: F821 (set by -rd)
cells = cells.split()  # noqa: F821

# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------
# DEF read through the kit's layer map
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map  # noqa: F821
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cells
config.produce_pins = True
config.produce_labels = True

layout = pya.Layout()
layout.read(design, options)  # noqa: F821

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
tops = [cell for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"merge_gds: {len(tops)} top cells: {', '.join(cell.name for cell in tops[:5])}")
top = tops[0]

empty = []
used = set()
for instance in top.each_inst():
    used.add(instance.cell_index)
for index in used:
    cell = layout.cell(index)
    if cell.bbox().empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    sys.exit(f"merge_gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

labels = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 25:
        continue
    labels += sum(1 for shape in top.shapes(layer_index).each() if shape.is_text())

layout.write(out)  # noqa: F821
print(f"merge_gds: {top.name} with {len(used)} cells and {labels} port labels in {out}")  # noqa: F821
