# ==========================================================================
# trunk_classes.py: trunk pieces off the rule, sorted by cause
# ==========================================================================

import argparse
import collections
import re
import sys

from layout import Def, Lef, gap, grow
from netlist import CannotRead

parser = argparse.ArgumentParser(description="classes of the trunk pieces that trunk_rule.py lists")
parser.add_argument("def_file")
parser.add_argument("report", help="output of trunk_rule.py with --list large enough for every piece")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--title", default="")
options = parser.parse_args()

try:
    lef = Lef(options.lef)
    layout = Def(options.def_file, lef)
except CannotRead as error:
    print(f"trunk_classes: cannot run: {error}")
    sys.exit(2)

text = open(options.report).read()
total = re.search(r"trunk_rule: \w+: (\d+) trunk segments", text)
listed = re.findall(r"^\s*off the rule: (\S+) (\w+) on (\w+) at \(([-\d.]+), ([-\d.]+)\): (.*)$", text, re.M)
if not total or len(listed) != int(total.group(1)):
    print(f"trunk_classes: cannot run: {options.report} lists {len(listed)} pieces of "
          f"{total.group(1) if total else 'an unknown number'}")
    sys.exit(2)

# --------------------------------------------------------------------------
# Shapes of every net on Metal2 to Metal4
# --------------------------------------------------------------------------
BUCKET = 5.0
NEAR = {"Metal4": 0.72, "Metal3": 0.42, "Metal2": 0.30}
shapes = collections.defaultdict(list)


def add(name, kind, layer, rect):
    if layer not in NEAR:
        return
    for bx in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
        for by in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
            shapes[(layer, bx, by)].append((name, kind, rect))


for name, net in layout.nets.items():
    rule = layout.rules.get(net["rule"], {})
    kind = "trunk" if net["rule"] else ("clock leaf" if net["use"] == "CLOCK" else "signal")
    for item in net["wires"]:
        if item[0] == "wire":
            _, layer, taper, start, end = item
            width = lef.layers[layer]["width"] if taper or layer not in rule else rule[layer][0]
            add(name, kind, layer, (min(start[0], end[0]) - width / 2, min(start[1], end[1]) - width / 2,
                                    max(start[0], end[0]) + width / 2, max(start[1], end[1]) + width / 2))
        elif item[0] == "rect":
            add(name, kind, item[1], item[3])
        else:
            _, via, (x, y) = item
            for layer, rect in layout.via_shapes(via):
                add(name, kind, layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]))

# --------------------------------------------------------------------------
# Each piece, by its nearest pin
# --------------------------------------------------------------------------
rows = []
for net, kind, layer, x, y, reason in listed:
    x, y = float(x), float(y)
    cause = "layer" if reason.startswith("on ") else "width" if reason.endswith("wide") else "spacing"
    best = None
    for instance, pin in layout.nets[net]["connections"]:
        if instance == "PIN":
            found = [(rect, "port", pin) for _, rect in layout.pins[pin]["shapes"]]
        else:
            master = layout.components[instance][0]
            found = [(rect, master, pin) for _, rect in layout.instance_shapes(instance, pin)]
        for rect, master, pin_name in found:
            distance = gap((x, y, x, y), rect)
            if best is None or distance < best[0]:
                best = (distance, instance, master, pin_name, rect)
    distance, instance, master, pin, rect = best
    if master == "port":
        role = "port"
    else:
        role = "output" if lef.macros[master]["pins"][pin]["direction"] == "OUTPUT" else "input"
    reach = "under 0.5" if distance < 0.5 else "0.5 to 1" if distance < 1 else "1 to 2" if distance < 2 else "2 and over"
    rows.append({"net": net, "kind": kind, "layer": layer, "cause": cause, "master": master, "pin": pin,
                 "role": role, "reach": reach, "instance": instance, "rect": rect})


def table(title, header, counts):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *counts)]
    rule = "  ".join("=" * width for width in widths)
    print(f"\n.. table:: {title}\n")
    print("   " + rule)
    print("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print("   " + rule)
    for row in counts:
        print("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print("   " + rule)


prefix = f"{options.title}, " if options.title else ""
by_kind = collections.Counter((row["cause"], row["kind"], row["layer"]) for row in rows)
table(f"{prefix}pieces by cause, kind and layer", ["Cause", "Piece", "Layer", "Count"],
      [list(key) + [count] for key, count in sorted(by_kind.items(), key=lambda item: -item[1])])
by_pin = collections.Counter((row["cause"], row["master"], row["pin"], row["role"]) for row in rows)
table(f"{prefix}pieces by the cell and pin nearest them", ["Cause", "Cell", "Pin", "Role", "Count"],
      [list(key) + [count] for key, count in sorted(by_pin.items(), key=lambda item: -item[1])])
by_reach = collections.Counter((row["cause"], row["reach"]) for row in rows)
table(f"{prefix}pieces by distance from that pin (um)", ["Cause", "Distance", "Count"],
      [list(key) + [count] for key, count in sorted(by_reach.items())])

# Other wire over each pin
neighbours = collections.Counter()
pins_seen = {}
for row in rows:
    if row["cause"] != "layer" or row["role"] == "port":
        continue
    key = (row["net"], row["instance"], row["pin"])
    if key in pins_seen:
        continue
    found = set()
    for layer, reach in NEAR.items():
        box = grow(row["rect"], reach)
        for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                for name, kind, rect in shapes.get((layer, bx, by), []):
                    if name == row["net"] or gap(rect, box) > 0:
                        continue
                    if kind == "trunk":
                        same = any(instance == row["instance"] for instance, _ in layout.nets[name]["connections"])
                        kind = "trunk of the same cell" if same else "other trunk"
                    found.add((layer, kind))
    pins_seen[key] = found
    for item in found:
        neighbours[item] += 1
table(f"{prefix}other wire over the {len(pins_seen)} pins with pieces off the trunk layers",
      ["Layer", "Wire", "Pins"], [list(key) + [count] for key, count in sorted(neighbours.items(), key=lambda item: -item[1])])
print(f"\ntrunk_classes: {len(rows)} pieces, {len(pins_seen)} pins with pieces off the trunk layers")
