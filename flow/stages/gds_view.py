# ==========================================================================
# gds_view.py: final layout with its origin at the die corner
# ==========================================================================

import re
import sys

import pya

# --------------------------------------------------------------------------
# Die from the final DEF
# --------------------------------------------------------------------------
units, die = None, None
with open(design) as handle:  # noqa: F821 (set by -rd)
    for line in handle:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found[1])
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) for value in found.groups()]
            break
if units is None or die is None:
    sys.exit(f"gds_view: no units or die area in {design}")  # noqa: F821

# --------------------------------------------------------------------------
# Move
# --------------------------------------------------------------------------
layout = pya.Layout()
layout.read(gds)  # noqa: F821
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top:  # noqa: F821
    sys.exit(f"gds_view: top cells {[cell.name for cell in tops]}, expected {top}")  # noqa: F821
cell = tops[0]

offset = pya.DVector(-die[0] / units, -die[1] / units)
cell.transform(pya.DTrans(offset))
layout.write(out)  # noqa: F821
box = cell.dbbox()
print(f"gds_view: {cell.name} moved by ({offset.x:.3f}, {offset.y:.3f}) um, box {box}, in {out}")  # noqa: F821
