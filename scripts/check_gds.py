#!/usr/bin/env python3
# ==========================================================================
# check_gds.py: GDS view read back against the abstract and die
# ==========================================================================
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="top cell, cell layouts, outline and pin labels of the GDS view")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="design", required=True, help="final DEF, for the die")
parser.add_argument("--lef", required=True, help="abstract LEF, for the pins")
parser.add_argument("--map", required=True, help="the kit's layer map")
parser.add_argument("--macros", nargs="+", default=[], help="NAME=COUNT of each SRAM")
parser.add_argument("--forbidden", default="TopMetal2")
parser.add_argument("--edits", help="damage the layout first, as the file says")
options = parser.parse_args()

layout = db.Layout()
layout.read(options.gds)
units = round(1 / layout.dbu)
results = []


def check(name, faults, figure=""):
    results.append((name, faults, figure))


# --------------------------------------------------------------------------
# Layer map, die and abstract pins
# --------------------------------------------------------------------------
drawn, labels = {}, {}
with open(options.map) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 4 and "NET" in words[1].split(","):
            drawn[words[0]] = (int(words[2]), int(words[3]))
        elif len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1].split("/")[0]] = (int(words[2]), int(words[3]))

die, def_units = None, None
with open(options.design) as handle:
    for line in handle:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            def_units = int(found[1])
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) for value in found.groups()]
            break
if die is None or def_units is None:
    sys.exit(f"check_gds: no units or die area in {options.design}")

pins, name, layer = {}, None, None
with open(options.lef) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            box = db.Box(*[round(float(value) * units) for value in words[1:5]])
            pins.setdefault(name, []).append((layer, box))
if not pins:
    sys.exit(f"check_gds: no pins in {options.lef}")

# --------------------------------------------------------------------------
# Damage for the self-test
# --------------------------------------------------------------------------
# Edits: rename_top NAME, clear_cell CELL, move_label TEXT DX DY,
# add_box LAYER X1 Y1 X2 Y2 (um)
if options.edits:
    with open(options.edits) as handle:
        edits = [line.split("#", 1)[0].split() for line in handle]
    top = max(layout.top_cells(), key=lambda cell: cell.hierarchy_levels())
    for words in [words for words in edits if words and words[0] != "expect"]:
        if words[0] == "rename_top":
            top.name = words[1]
        elif words[0] == "clear_cell":
            layout.cell(words[1]).clear()
        elif words[0] == "move_label":
            for index in layout.layer_indexes():
                for shape in top.shapes(index).each(db.Shapes.STexts):
                    if shape.text_string == words[1]:
                        shape.transform(db.DTrans(float(words[2]), float(words[3])))
        elif words[0] == "add_box":
            top.shapes(layout.layer(*drawn[words[1]])).insert(db.DBox(*[float(value) for value in words[2:6]]))
        else:
            sys.exit(f"check_gds: unknown edit {words[0]}")

# --------------------------------------------------------------------------
# Top cell and outline
# --------------------------------------------------------------------------
tops = layout.top_cells()
names = sorted(cell.name for cell in tops)
faults = [] if names == [options.top] else [f"{len(names)} top cells ({', '.join(names[:4])}), expected {options.top} alone"]
check("top", faults, f"{len(names)} top cell {names[0]}" if len(names) == 1 else f"{len(names)} top cells")
top = max(tops, key=lambda cell: cell.hierarchy_levels())

box = top.bbox()
wanted = db.Box(0, 0, (die[2] - die[0]) * units // def_units, (die[3] - die[1]) * units // def_units)
check("outline", [] if box == wanted else [f"bounding box {top.dbbox()}, expected the die {wanted.to_dtype(layout.dbu)}"],
      f"{top.dbbox()}")

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------
# An empty cell is a reference that the merge did not resolve.
counts = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    counts[name] = counts.get(name, 0) + instance.size()
faults = [f"{name} has no layout ({count} placed)" for name, count in sorted(counts.items())
          if layout.cell(name).bbox().empty()]
for item in options.macros:
    name, count = item.split("=")
    if counts.get(name, 0) != int(count):
        faults.append(f"{counts.get(name, 0)} of {name}, expected {count}")
kit = sum(count for name, count in counts.items() if name.startswith("sg13g2_"))
if not kit:
    faults.append("no cell of the kit's standard cells")
check("cells", faults, f"{len(counts)} cells, {kit} standard-cell instances")

# --------------------------------------------------------------------------
# Pin labels and TopMetal2
# --------------------------------------------------------------------------
texts = {}
for name, pair in labels.items():
    for shape in top.shapes(layout.layer(*pair)).each(db.Shapes.STexts):
        texts.setdefault(shape.text_string, []).append((name, shape.text.trans.disp))
faults = []
for name, shapes in sorted(pins.items()):
    found = texts.get(name, [])
    if not any(layer == label_layer and box.contains(db.Point(point.x, point.y))
               for layer, box in shapes for label_layer, point in found):
        faults.append(f"{name}: no label on its abstract pin ({len(found)} labels elsewhere)")
check("labels", faults, f"{len(pins)} abstract pins")

faults = []
for number in [pair for name, pair in drawn.items() if name == options.forbidden]:
    index = layout.find_layer(*number)
    if index is not None:
        count = sum(1 for _ in top.begin_shapes_rec(index).each())
        if count:
            faults.append(f"{count} shapes on {options.forbidden}")
check("forbidden", faults, f"nothing on {options.forbidden}")

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
expected = set()
if options.edits:
    expected = {word for words in edits if words and words[0] == "expect" for word in words[1:]}
failed = set()
for name, faults, figure in results:
    print(f"{'FAIL' if faults else 'PASS':5} {name:10} {figure}")
    for fault in faults[:10]:
        print(f"      {fault}")
    if len(faults) > 10:
        print(f"      and {len(faults) - 10} more")
    if faults:
        failed.add(name)
if options.edits:
    caught = bool(expected) and expected <= failed
    print(f"bad input {options.edits}: expected to fail {sorted(expected)}, failed {sorted(failed)}: "
          + ("REJECTED as it must be" if caught else "NOT REJECTED"))
    sys.exit(0 if caught else 1)
print(f"check_gds: {'FAIL' if failed else 'PASS'}: {len(results) - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
