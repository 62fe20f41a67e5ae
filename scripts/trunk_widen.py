# ==========================================================================
# trunk_widen.py: trunk wire brought to the rule after routing
# ==========================================================================

import argparse
import math
import re
import sys

from layout import Def, Lef, gap
from netlist import CannotRead

parser = argparse.ArgumentParser(description="widen tapered trunk wire where the rule's spacing is free")
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--rule", required=True, help="non-default rule of the trunks")
parser.add_argument("--layers", nargs="+", default=["Metal4", "Metal5"])
parser.add_argument("--access-layers", nargs="+", default=["Metal2", "Metal3"])
parser.add_argument("--access-um", type=float, default=0.5, help="reach of a pin's via stack around the pin")
options = parser.parse_args()

try:
    lef = Lef(options.lef)
    layout = Def(options.def_in, lef)
except CannotRead as error:
    print(f"trunk_widen: cannot run: {error}")
    sys.exit(2)

rule = layout.rules.get(options.rule)
if not rule or any(layer not in rule or not rule[layer][0] for layer in options.layers):
    print(f"trunk_widen: cannot run: {options.def_in} has no rule {options.rule} with widths on {', '.join(options.layers)}")
    sys.exit(2)
width = {layer: rule[layer][0] for layer in options.layers}
spacing = {layer: rule[layer][1] for layer in options.layers}
trunk_nets = {name for name, net in layout.nets.items() if net["rule"] == options.rule}

# --------------------------------------------------------------------------
# Shapes of other nets on the trunk layers
# --------------------------------------------------------------------------
BUCKET = 5.0
buckets = {}


def add(owner, layer, rect):
    if layer not in width and layer not in options.access_layers:
        return
    for bx in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
        for by in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
            buckets.setdefault((layer, bx, by), []).append((owner, rect))


def wire_rect(start, end, half):
    low_x, high_x = sorted((start[0], end[0]))
    low_y, high_y = sorted((start[1], end[1]))
    return (low_x - half, low_y - half, high_x + half, high_y + half)


for name, net in layout.nets.items():
    net_rule = layout.rules.get(net["rule"], {})
    for item in net["wires"]:
        if item[0] == "wire":
            _, layer, taper, start, end = item
            line_width = lef.layers[layer]["width"] if taper or layer not in net_rule else net_rule[layer][0]
            add(name, layer, wire_rect(start, end, line_width / 2))
        elif item[0] == "rect":
            add(name, item[1], item[3])
        else:
            _, via, (x, y) = item
            for layer, rect in layout.via_shapes(via):
                add(name, layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
for name, layer, rect in layout.special:
    add(name, layer, rect)
for layer, rect in layout.fills:
    add("fill", layer, rect)
for name, pin in layout.pins.items():
    for layer, rect in pin["shapes"]:
        add(pin["net"], layer, rect)
for instance, (master, *_rest) in layout.components.items():
    macro = lef.macros.get(master)
    if macro is None or not macro["class"].startswith("BLOCK"):
        continue
    for pin in macro["pins"]:
        for layer, rect in layout.instance_shapes(instance, pin):
            add(f"{instance}/{pin}", layer, rect)
    for layer, rect in layout.instance_shapes(instance):
        add(f"{instance} obstruction", layer, rect)


def clear(name, layer, rect, limit=None):
    limit = spacing[layer] if limit is None else limit
    for bx in range(int((rect[0] - limit) // BUCKET), int((rect[2] + limit) // BUCKET) + 1):
        for by in range(int((rect[1] - limit) // BUCKET), int((rect[3] + limit) // BUCKET) + 1):
            for owner, shape in buckets.get((layer, bx, by), []):
                if owner != name and gap(rect, shape) < limit - 1e-6:
                    return False
    return True


# --------------------------------------------------------------------------
# Tapered pieces of the trunks
# --------------------------------------------------------------------------
# The router writes wire near pins at the layer's own width (TAPER). Such a
# wire loses its keyword and a patch is drawn at the rule's width, where
# that keeps the rule's spacing to every other net. A patch that rule-width
# wire of its net covers is left out.
units = layout.scale
grid = None
for path in options.lef:
    found = re.search(r"^\s*MANUFACTURINGGRID\s+([0-9.]+)", open(path).read(), re.M)
    if found:
        grid = round(float(found.group(1)) * units)
if not grid:
    print("trunk_widen: cannot run: no MANUFACTURINGGRID in the LEF files")
    sys.exit(2)


least_area = {}
for path in options.lef:
    for layer, value in re.findall(r"^LAYER (\S+)\s*$(?:(?!^END).)*?^\s*AREA\s+([0-9.]+)", open(path).read(), re.M | re.S):
        least_area[layer] = float(value)
missing = [layer for layer in options.access_layers if layer not in least_area]
if missing:
    print(f"trunk_widen: cannot run: no least area for {', '.join(missing)} in the LEF files")
    sys.exit(2)


def on_grid(value, rounding):
    return int(rounding(value / grid)) * grid


segment = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(\S+) TAPER \( (\S+) (\S+) \) \( (\S+) (\S+) \)(.*)$")
patch = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(\S+) TAPER \( (\S+) (\S+) \) RECT \( (\S+) (\S+) (\S+) (\S+) \)(.*)$")
net_start = re.compile(r"^\s*- (\S+)")

# The router pads a via of a stack on Metal2 or Metal3 to the layer's least
# area with a patch on one side. At a trunk pin a patch that reaches out of
# the stack's place is turned to the via's other side, or centred on it,
# where it then stays by the pin and clear of other nets. A turned patch is
# made long enough for the layer's least area on its own.
def pin_reach(name):
    found = []
    for instance, pin in layout.nets[name]["connections"]:
        shapes = layout.pins[pin]["shapes"] if instance == "PIN" else layout.instance_shapes(instance, pin)
        found += [(rect[0] - options.access_um, rect[1] - options.access_um,
                   rect[2] + options.access_um, rect[3] + options.access_um)
                  for layer, rect in shapes if layer not in width and layer not in options.access_layers]
    return found


def turned(left, bottom, right, top):
    """The patch mirrored through its via, then centred on it."""
    yield -right, bottom, -left, top
    yield left, -top, right, -bottom
    half_x, half_y = (right - left) // 2, (top - bottom) // 2
    yield -half_x, -half_y, right - left - half_x, top - bottom - half_y


def inside(rect, boxes):
    return any(box[0] <= rect[0] + 1e-6 and box[1] <= rect[1] + 1e-6 and rect[2] <= box[2] + 1e-6
               and rect[3] <= box[3] + 1e-6 for box in boxes)


counts = {"widened": 0, "kept": 0, "covered": 0, "turned": 0, "filled": 0, "notches": 0}
kept = []


def widen_segment(name, text):
    """A tapered wire on a rule layer, widened where its spacing is free."""
    head, layer, x1, y1, x2, y2, tail = segment.match(text).groups()
    start = (int(x1) / units, int(y1) / units)
    end = ((start[0] if x2 == "*" else int(x2) / units), (start[1] if y2 == "*" else int(y2) / units))
    rect = wire_rect(start, end, width[layer] / 2)
    if clear(name, layer, rect):
        add(name, layer, rect)
        counts["widened"] += 1
        return f"{head}{layer} ( {x1} {y1} ) ( {x2} {y2} ){tail}", (layer, rect)
    counts["kept"] += 1
    kept.append((name, layer, rect))
    return text, None


def lengthened(box, area):
    """A patch made long enough for the least area on its own."""
    left, bottom, right, top = box
    width_x, width_y = right - left, top - bottom
    if width_x * width_y >= area:
        return box
    if width_x >= width_y:
        extra = -(-(-(-area // width_y) - width_x) // (2 * grid)) * 2 * grid
        return left - extra // 2, bottom, right + extra // 2, top
    extra = -(-(-(-area // width_x) - width_y) // (2 * grid)) * 2 * grid
    return left, bottom - extra // 2, right, top + extra // 2


def turn_patch(name, text):
    head, layer, x, y, left, bottom, right, top, tail = patch.match(text).groups()
    origin_x, origin_y = int(x), int(y)
    left, bottom, right, top = (int(value) for value in (left, bottom, right, top))
    place = lambda box: tuple(value / units for value in
                              (origin_x + box[0], origin_y + box[1], origin_x + box[2], origin_y + box[3]))
    reach = pin_reach(name)
    if inside(place((left, bottom, right, top)), reach):
        return text
    left_pad = round(lef.layers[layer]["width"] * units / 2)
    area = round(least_area[layer] * units * units)
    for box in turned(left, bottom, right, top):
        if not (box[0] < left_pad and box[2] > -left_pad and box[1] < left_pad and box[3] > -left_pad):
            continue
        box = lengthened(box, area)
        rect = place(box)
        if not inside(rect, reach) or not clear(name, layer, rect, lef.layers[layer]["spacing"]):
            continue
        add(name, layer, rect)
        counts["turned"] += 1
        return f"{head}{layer} TAPER ( {x} {y} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} ){tail}"
    return text


def widen_patch(name, text, wide):
    """A tapered patch on a rule layer: left out where rule-width wire of
    its net covers it, else widened where its spacing is free."""
    head, layer, x, y, left, bottom, right, top, tail = patch.match(text).groups()
    left, bottom, right, top = (int(value) for value in (left, bottom, right, top))
    origin_x, origin_y = int(x), int(y)
    own = ((origin_x + left) / units, (origin_y + bottom) / units, (origin_x + right) / units, (origin_y + top) / units)
    if any(wide_layer == layer and inside(own, [box]) for wide_layer, box in wide):
        counts["covered"] += 1
        return None
    half = width[layer] * units / 2
    if right - left < top - bottom:
        middle = origin_x + (left + right) / 2
        left = min(left, on_grid(middle - half, math.floor) - origin_x)
        right = max(right, on_grid(middle + half, math.ceil) - origin_x)
    else:
        middle = origin_y + (bottom + top) / 2
        bottom = min(bottom, on_grid(middle - half, math.floor) - origin_y)
        top = max(top, on_grid(middle + half, math.ceil) - origin_y)
    rect = (origin_x / units + left / units, origin_y / units + bottom / units,
            origin_x / units + right / units, origin_y / units + top / units)
    if min(rect[2] - rect[0], rect[3] - rect[1]) + 1e-6 >= width[layer] and clear(name, layer, rect):
        add(name, layer, rect)
        counts["widened"] += 1
        return f"{head}{layer} ( {x} {y} ) RECT ( {left} {bottom} {right} {top} ){tail}"
    counts["kept"] += 1
    kept.append((name, layer, rect))
    return text


def rule_wire(name, text):
    """Rule-width wire of a trunk on a rule layer, as written."""
    match = re.match(r"^\s*(?:\+ ROUTED|NEW) (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not match or match.group(1) not in width:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    start = (int(x1) / units, int(y1) / units)
    end = ((start[0] if x2 == "*" else int(x2) / units), (start[1] if y2 == "*" else int(y2) / units))
    return layer, wire_rect(start, end, width[layer] / 2)


# Two shapes of one trunk that face each other closer than the layer's
# spacing leave a notch, which the router's check counts as a spacing
# fault of the net (run r20). The gap between them is filled at the rule's
# width, so that the fill keeps the trunk rule.
piece = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+)( TAPER)? \( (\S+) (\S+) \) (?:\( (\S+) (\S+) \)|RECT \( (\S+) (\S+) (\S+) (\S+) \))")


def shapes_of(texts):
    found = []
    for text in texts:
        match = piece.match(text)
        if not match or match.group(1) not in width:
            continue
        layer, taper, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if match.group(7) is not None:
            left, bottom, right, top = (int(match.group(index)) for index in range(7, 11))
            found.append((layer, (x + left, y + bottom, x + right, y + top), False))
            continue
        end_x = x if match.group(5) == "*" else int(match.group(5))
        end_y = y if match.group(6) == "*" else int(match.group(6))
        half = round((lef.layers[layer]["width"] if taper else width[layer]) * units / 2)
        found.append((layer, (min(x, end_x) - half, min(y, end_y) - half, max(x, end_x) + half, max(y, end_y) + half), True))
    return found


def notch_fills(name, texts):
    """Fills across the gap at the rule's width, where the rule's spacing
    to other nets allows it."""
    shapes = shapes_of(texts)
    fills = []
    for index, (layer, first, first_wire) in enumerate(shapes):
        limit = round(lef.layers[layer]["spacing"] * units)
        least = round(width[layer] * units)
        for other_layer, second, second_wire in shapes[index + 1:]:
            if other_layer != layer or not (first_wire or second_wire):
                continue
            across = max(second[0] - first[2], first[0] - second[2])
            along = max(second[1] - first[3], first[1] - second[3])
            # A gap that another shape of the net already covers is no notch
            if 0 < across < limit and along < 0:
                middle = ((min(first[2], second[2]) + max(first[0], second[0])) / 2,
                          (max(first[1], second[1]) + min(first[3], second[3])) / 2)
            elif 0 < along < limit and across < 0:
                middle = ((max(first[0], second[0]) + min(first[2], second[2])) / 2,
                          (min(first[3], second[3]) + max(first[1], second[1])) / 2)
            else:
                continue
            if any(shape_layer == layer and shape[0] <= middle[0] <= shape[2] and shape[1] <= middle[1] <= shape[3]
                   for shape_layer, shape, _wire in shapes):
                continue
            if 0 < across < limit and along < 0:
                left, right = min(first[0], second[0]), max(first[2], second[2])
                bottom, top = max(first[1], second[1]), min(first[3], second[3])
                if top - bottom < least:
                    middle = (top + bottom) // 2
                    bottom, top = on_grid(middle - least / 2, math.floor), on_grid(middle + least / 2, math.ceil)
            elif 0 < along < limit and across < 0:
                bottom, top = min(first[1], second[1]), max(first[3], second[3])
                left, right = max(first[0], second[0]), min(first[2], second[2])
                if right - left < least:
                    middle = (left + right) // 2
                    left, right = on_grid(middle - least / 2, math.floor), on_grid(middle + least / 2, math.ceil)
            else:
                continue
            rect = (left / units, bottom / units, right / units, top / units)
            if not clear(name, layer, rect):
                counts["notches"] += 1
                continue
            # The patch hangs on the corner of the gap on the first shape's
            # edge, or the router counts it as loose.
            if across > 0:
                x = first[2] if first[2] < second[0] else first[0]
                y = max(first[1], second[1])
            else:
                x = max(first[0], second[0])
                y = first[3] if first[3] < second[1] else first[1]
            fills.append(f"      NEW {layer} ( {x} {y} ) RECT ( {left - x} {bottom - y} {right - x} {top - y} )")
            add(name, layer, rect)
    counts["filled"] += len(fills)
    return fills


def trunk_entry(name, lines):
    """The lines of one trunk, wires first, then patches."""
    texts = [line.rstrip("\n") for line in lines]
    closed = texts[-1].rstrip().endswith(";")
    if closed:
        texts[-1] = texts[-1].rstrip()[:-1].rstrip()
    wide = []
    for index, text in enumerate(texts):
        if " TAPER " in text:
            match = segment.match(text)
            if match and match.group(2) in width:
                texts[index], shape = widen_segment(name, text)
                if shape:
                    wide.append(shape)
                continue
        found = rule_wire(name, text)
        if found:
            wide.append(found)
    for index, text in enumerate(texts):
        if " TAPER " not in text:
            continue
        match = patch.match(text)
        if match and match.group(2) in options.access_layers:
            texts[index] = turn_patch(name, text)
        elif match and match.group(2) in width:
            texts[index] = widen_patch(name, text, wide)
    # A dropped first piece hands its ROUTED keyword to the next one
    routed = next((index for index, text in enumerate(texts) if text is not None and "+ ROUTED" in text), None)
    if routed is None:
        first = next((index for index, text in enumerate(texts) if text is not None and text.lstrip().startswith("NEW ")), None)
        if first is not None and any(text is None for text in texts):
            texts[first] = texts[first].replace("NEW ", "+ ROUTED ", 1)
    texts = [text for text in texts if text is not None]
    texts += notch_fills(name, texts)
    if closed:
        texts[-1] += " ;"
    return [text + "\n" for text in texts]


output = []
in_nets = False
current = None
pending = []
for line in open(options.def_in):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        in_nets = False
    if in_nets:
        match = net_start.match(line)
        if match:
            current = match.group(1)
    if in_nets and current in trunk_nets:
        pending.append(line)
        if line.rstrip().endswith(";"):
            output += trunk_entry(current, pending)
            pending = []
        continue
    output.append(line)

with open(options.def_out, "w") as out:
    out.writelines(output)
for name, layer, rect in kept:
    print(f"  kept narrow: {name} on {layer} at ({(rect[0] + rect[2]) / 2:.2f}, {(rect[1] + rect[3]) / 2:.2f}), "
          f"the rule's spacing is not free")
print(f"trunk_widen: {counts['widened']} tapered trunk pieces widened to the rule, {counts['kept']} kept at the layer's "
      f"width, {counts['covered']} patches left out under rule-width wire, {counts['turned']} via patches "
      f"turned to their pin, {counts['filled']} notches filled and {counts['notches']} left where the rule's spacing is not free, in {len(trunk_nets)} trunks, {options.def_out}")
