#!/usr/bin/env python3
# ==========================================================================
# gds_xor.py: XOR of two layouts on the layers below Metal1
# ==========================================================================

import argparse
import sys
import time

import klayout.db as db

# Routing stack of the kit, Metal1 and above
WIRING = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

parser = argparse.ArgumentParser(description="layers below Metal1 of two layouts, XOR from their top cells")
parser.add_argument("first", help="the changed layout")
parser.add_argument("second", help="the layout it must match")
parser.add_argument("--top", default="evp_top")
parser.add_argument("--map", required=True, help="the kit's layer map, for the numbers of the wiring layers")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--edits", help="damage the second layout first, as the file says")
options = parser.parse_args()

started = time.time()


def fail(message):
    print(f"gds_xor: FAIL: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Wiring layers from the map
# --------------------------------------------------------------------------
numbers = {}
try:
    with open(options.map) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) == 4 and words[0] in WIRING and words[2].isdigit():
                numbers.setdefault(words[0], set()).add(int(words[2]))
except OSError as error:
    fail(f"cannot read the map {options.map}: {error.strerror}")
missing = [name for name in WIRING if len(numbers.get(name, ())) != 1]
if missing:
    fail(f"the map {options.map} gives no single layer number for {', '.join(missing)}")
excluded = {name: numbers[name].pop() for name in WIRING}
left_out = set(excluded.values())
print(f"gds_xor: wiring layers left out: {', '.join(f'{name} {number}' for name, number in excluded.items())}")

# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------
layouts, tops = [], []
for path in (options.first, options.second):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    if not layout.has_cell(options.top) or not layout.cell(options.top).is_top():
        fail(f"{path} has no top cell {options.top}")
    layouts.append(layout)
    tops.append(layout.cell(options.top))
if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
    fail(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu} um")
dbu = layouts[1].dbu
print(f"gds_xor: read in {time.time() - started:.1f} s")


# --------------------------------------------------------------------------
# Damage for the self-test
# --------------------------------------------------------------------------
def apply_edits(layout, top, path):
    """Edits, one a line: move_instance CELL X Y DX DY, add_box LAYER/DATATYPE X1 Y1 X2 Y2 (um)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the edits {path}: {error.strerror}")
    done = []
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            values = [float(word) for word in words[2:]]
        except ValueError:
            fail(f"edits {path}: '{line.strip()}' is no edit")
        if words[0] == "move_instance" and len(values) == 4:
            point = db.DPoint(values[0], values[1])
            found = [instance for instance in top.each_inst()
                     if instance.cell.name == words[1] and instance.dbbox().contains(point)]
            if len(found) != 1:
                fail(f"edits {path}: {len(found)} instances of {words[1]} hold ({values[0]:g}, {values[1]:g}) um")
            instance = found[0]
            instance.transform(db.DTrans(values[2], values[3]))
            done.append(f"moved the {words[1]} at ({values[0]:g}, {values[1]:g}) um by ({values[2]:g}, {values[3]:g}) um")
        elif words[0] == "add_box" and len(values) == 4 and "/" in words[1]:
            number, datatype = (int(part) for part in words[1].split("/"))
            top.shapes(layout.layer(number, datatype)).insert(db.DBox(*values))
            done.append(f"added a box on {number}/{datatype} at ({values[0]:g} {values[1]:g}) .. ({values[2]:g} {values[3]:g}) um")
        else:
            fail(f"edits {path}: '{line.strip()}' is no edit")
    if not done:
        fail(f"edits {path} holds no edit")
    return done


if options.edits:
    for line in apply_edits(layouts[1], tops[1], options.edits):
        print(f"  edit: {line}")

# --------------------------------------------------------------------------
# Layers below Metal1
# --------------------------------------------------------------------------
present = []
for layout in layouts:
    present.append({(info.layer, info.datatype): index for index, info in
                    ((index, layout.get_info(index)) for index in layout.layer_indexes())
                    if info.layer not in left_out})
pairs = sorted(set(present[0]) | set(present[1]))

store = db.DeepShapeStore()
store.threads = options.threads

# --------------------------------------------------------------------------
# XOR per layer
# --------------------------------------------------------------------------
faults, compared = [], 0
print(f"{'layer':>8}  {'first':>10}  {'second':>10}  {'xor':>8}")
for pair in pairs:
    counts, regions = [], []
    for side, top in enumerate(tops):
        index = present[side].get(pair)
        region = db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()
        regions.append(region)
        counts.append(region.count())
    if not counts[0] and not counts[1]:
        continue
    compared += 1
    if not counts[0] or not counts[1]:
        differ = "-"
        faults.append(f"{pair[0]}/{pair[1]} is in the {'first' if counts[0] else 'second'} layout only")
    else:
        difference = regions[0] ^ regions[1]
        differ = str(difference.count())
        if not difference.is_empty():
            box = difference.bbox()
            faults.append(f"{pair[0]}/{pair[1]}: {differ} XOR shapes in ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) .. "
                          f"({box.right * dbu:.3f} {box.top * dbu:.3f}) um")
    print(f"{pair[0]:>5}/{pair[1]:<2}  {counts[0]:>10}  {counts[1]:>10}  {differ:>8}")

elapsed = time.time() - started
if not compared:
    fail("no shape below Metal1 in either layout")
print(f"gds_xor: {compared} layers below Metal1 of {options.first} and {options.second}{' with its edits' if options.edits else ''}, "
      f"{options.threads} threads, {elapsed:.1f} s")
for fault in faults:
    print(f"  differs: {fault}")
if faults:
    fail(f"{len(faults)} of {compared} layers differ below Metal1")
print(f"gds_xor: PASS: {compared} layers below Metal1 match, XOR empty")
