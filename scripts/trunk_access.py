# ==========================================================================
# trunk_access.py: trunk jogs at pins moved up to Metal4
# ==========================================================================

import argparse
import re
import sys

from layout import Def, Lef, gap
from netlist import CannotRead

CANNOT_RUN = 2

parser = argparse.ArgumentParser(description="stand each trunk's via stack over its pin and jog on Metal4")
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--rule", required=True, help="non-default rule of the trunks")
parser.add_argument("--access-um", type=float, default=0.5, help="reach of a pin's via stack around the pin")
options = parser.parse_args()

try:
    lef = Lef(options.lef)
    layout = Def(options.def_in, lef)
except CannotRead as error:
    print(f"trunk_access: cannot run: {error}")
    sys.exit(CANNOT_RUN)

rule = layout.rules.get(options.rule)
if not rule or not rule.get("Metal4", (0, 0))[0]:
    print(f"trunk_access: cannot run: {options.def_in} has no rule {options.rule} on Metal4")
    sys.exit(CANNOT_RUN)
units = int(layout.scale)
landing_width, landing_space = (round(value * units) for value in rule["Metal4"])
trunk_nets = {name for name, net in layout.nets.items() if net["rule"] == options.rule}
access_layers = {"Metal2", "Metal3", "Via1", "Via2", "Via3"}
reach_units = round(options.access_um * units)
SNAP = round(0.1 * units)
spacing = {layer: round(lef.layers[layer]["spacing"] * units)
           for layer in ("Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3")}

least_area = {}
for path in options.lef:
    for layer, area in re.findall(r"^LAYER (\S+)\s*$(?:(?!^END).)*?^\s*AREA\s+([0-9.]+)", open(path).read(), re.M | re.S):
        least_area[layer] = float(area)
if any(layer not in least_area for layer in ("Metal2", "Metal3")):
    print("trunk_access: cannot run: no least area for Metal2 and Metal3 in the LEF files")
    sys.exit(CANNOT_RUN)

# Least-area patches, the long side along the layer's direction
patch_half = {}
for layer in ("Metal2", "Metal3"):
    width = round(lef.layers[layer]["width"] * units)
    length = -(-round(least_area[layer] * units * units) // width)
    half_width, half_length = width // 2, -(-length // 20) * 10
    patch_half[layer] = (half_width, half_length) if layer == "Metal2" else (half_length, half_width)

# --------------------------------------------------------------------------
# Shapes of every net, for spacing
# --------------------------------------------------------------------------
BUCKET = 5000
buckets = {}


def add(owner, layer, rect):
    for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
        for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
            buckets.setdefault((layer, bx, by), []).append((owner, rect))


def clear(owner, layer, rect, limit):
    for bx in range((rect[0] - limit) // BUCKET, (rect[2] + limit) // BUCKET + 1):
        for by in range((rect[1] - limit) // BUCKET, (rect[3] + limit) // BUCKET + 1):
            for other, shape in buckets.get((layer, bx, by), []):
                if other != owner and gap(shape, rect) < limit:
                    return False
    return True


def to_units(rect):
    return tuple(round(value * units) for value in rect)


for name, layer, rect in layout.special:
    add(name, layer, to_units(rect))
for name, pin in layout.pins.items():
    for layer, rect in pin["shapes"]:
        add(pin["net"], layer, to_units(rect))
net_of_pin = {connection: name for name, net in layout.nets.items() for connection in net["connections"]}
for instance, (master, *_rest) in layout.components.items():
    if master not in lef.macros:
        continue
    for pin in lef.macros[master]["pins"]:
        for layer, rect in layout.instance_shapes(instance, pin):
            if layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
                add(net_of_pin.get((instance, pin), f"{instance}/{pin}"), layer, to_units(rect))
    for layer, rect in layout.instance_shapes(instance):
        if layer in spacing:
            add(f"{instance} obstruction", layer, to_units(rect))

# --------------------------------------------------------------------------
# Routing lines
# --------------------------------------------------------------------------
element_pattern = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+)( TAPER)? \( (\S+) (\S+) (\S+ )?\) (.*?)\s*;?\s*$")


def via_rects(via, x, y):
    return [(layer, (x + round(rect[0] * units), y + round(rect[1] * units),
                     x + round(rect[2] * units), y + round(rect[3] * units))) for layer, rect in layout.via_shapes(via)]


def element(line):
    """(kind, shapes, via) of one routing line, or None."""
    match = element_pattern.match(line)
    if not match:
        return None
    layer, taper, x, y, extension, rest = match.groups()
    x, y = int(x), int(y)
    half = round(lef.layers[layer]["width"] * units) // 2
    if not taper and rule.get(layer, (0, 0))[0]:
        half = round(rule[layer][0] * units) // 2
    wire = re.fullmatch(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
    if extension or (wire is None and rest.startswith("(")):
        return None
    if wire:
        end_x = x if wire.group(1) == "*" else int(wire.group(1))
        end_y = y if wire.group(2) == "*" else int(wire.group(2))
        return "wire", [(layer, (min(x, end_x) - half, min(y, end_y) - half, max(x, end_x) + half, max(y, end_y) + half))], None
    patch = re.fullmatch(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", rest)
    if patch:
        left, bottom, right, top = (int(value) for value in patch.groups())
        return "rect", [(layer, (x + left, y + bottom, x + right, y + top))], None
    if re.fullmatch(r"\S+", rest):
        return "via", via_rects(rest, x, y), (rest, x, y)
    return None


def grown(rect):
    return (rect[0] - reach_units, rect[1] - reach_units, rect[2] + reach_units, rect[3] + reach_units)


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def inside(rect, box):
    return box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]


def bridged(layer, first, second, shapes):
    """A gap between two shapes of a net that a third shape fills."""
    low_x, high_x = sorted((max(first[0], second[0]), min(first[2], second[2])))
    low_y, high_y = sorted((max(first[1], second[1]), min(first[3], second[3])))
    space = (low_x, low_y, high_x, high_y)
    return any(other_layer == layer and other not in (first, second) and inside(space, other)
               for other_layer, other in shapes)


def along(first, second):
    """Two wires that overlap along the same direction, or by more than a
    square of the landing's width."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    if min(width, height) < 0:
        return False
    lying = [rect[2] - rect[0] > rect[3] - rect[1] for rect in (first, second)]
    standing = [rect[3] - rect[1] > rect[2] - rect[0] for rect in (first, second)]
    if all(lying):
        return width > landing_width
    if all(standing):
        return height > landing_width
    return min(width, height) > landing_width


# --------------------------------------------------------------------------
# Stacks and landings of one pin
# --------------------------------------------------------------------------
SHIFT_STEP = round(0.05 * units)
VIA4 = "Via4_YX"
bridge_width, bridge_space = (round(value * units) for value in rule.get("Metal5", (0, 0)))
limits = dict(spacing, Metal4=landing_space, Metal5=bridge_space)


def ended(landing, joined):
    """The landing up to the first joined point of the net that it passes."""
    kept = []
    for (x1, y1), (x2, y2) in landing:
        passed = [(x, y) for x, y in joined if (x, y) != (x1, y1)
                  and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)]
        if passed:
            kept.append(((x1, y1), min(passed, key=lambda point: abs(point[0] - x1) + abs(point[1] - y1))))
            return kept
        kept.append(((x1, y1), (x2, y2)))
    return kept


def narrow_end(start, end, half, reach):
    """The farthest point from start toward end that a wire of the given
    half width reaches inside one box of the pin's reach, or None."""
    (x1, y1), (x2, y2) = start, end
    best = None
    for box in reach:
        if not inside((x1 - half, y1 - half, x1 + half, y1 + half), box):
            continue
        if y1 == y2:
            limit = box[0] + half if x2 < x1 else box[2] - half
            x = max(x2, limit) if x2 < x1 else min(x2, limit)
            point = (x // 5 * 5 if x2 > x1 else -(-x // 5) * 5, y1)
        else:
            limit = box[1] + half if y2 < y1 else box[3] - half
            y = max(y2, limit) if y2 < y1 else min(y2, limit)
            point = (x1, y // 5 * 5 if y2 > y1 else -(-y // 5) * 5)
        if best is None or abs(point[0] - x1) + abs(point[1] - y1) > abs(best[0] - x1) + abs(best[1] - y1):
            best = point
    return best if best != start else None


def draw(bottoms, elements, via2, via3, land_x, land_y, first_via1, first_stand, shift, way, own_metal4, reach):
    """Routing lines and shapes of the new stacks, the first one on
    first_via1 and standing at first_stand if given, its Via3 moved by shift
    along Metal3, and its landing drawn across, then down on Metal4, down
    first, narrow inside the pin's reach and then across, or over the Metal4
    of another trunk on Metal5."""
    new_lines, new_shapes, landing_rects = [], [], []
    split = None
    half = landing_width // 2
    if way == "over" and not bridge_width:
        return None
    target_x, target_y = land_x, land_y
    joined = [(land_x, land_y)]
    for number, bottom in enumerate(bottoms):
        via1, pin_x, pin_y = first_via1 if number == 0 and first_via1 else elements[bottom][2]

        # A stack less than a via's width off its target stands on the
        # target, with the Metal2 patch over the Via1 joining the two.
        stand_x = target_x if abs(pin_x - target_x) <= SNAP else pin_x
        stand_y = target_y if abs(pin_y - target_y) <= SNAP else pin_y
        if number == 0 and first_stand:
            stand_x, stand_y = first_stand
        top_x = stand_x + (shift if number == 0 else 0)
        new_lines += [f"NEW Metal1 ( {pin_x} {pin_y} ) {via1}", f"NEW Metal2 ( {stand_x} {stand_y} ) {via2}",
                      f"NEW Metal3 ( {top_x} {stand_y} ) {via3}"]
        new_shapes += via_rects(via1, pin_x, pin_y) + via_rects(via2, stand_x, stand_y)
        new_shapes += via_rects(via3, top_x, stand_y)
        half_x, half_y = patch_half["Metal2"]
        new_lines.append(f"NEW Metal2 ( {pin_x} {pin_y} ) RECT ( {-half_x} {-half_y} {half_x} {half_y} )")
        new_shapes.append(("Metal2", (pin_x - half_x, pin_y - half_y, pin_x + half_x, pin_y + half_y)))

        # One Metal3 patch covers both vias and the layer's least area
        half_x, half_y = patch_half["Metal3"]
        pad = max(max(rect[2] for layer, rect in layout.via_shapes(via) if layer == "Metal3") for via in (via2, via3))
        pad = round(pad * units)
        low, high = min(stand_x, top_x) - pad, max(stand_x, top_x) + pad
        if high - low < 2 * half_x:
            middle = (low + high) // 2 // 5 * 5
            low, high = middle - half_x, middle + half_x
        new_lines.append(f"NEW Metal3 ( {stand_x} {stand_y} ) RECT "
                         f"( {low - stand_x} {-half_y} {high - stand_x} {half_y} )")
        new_shapes.append(("Metal3", (low, stand_y - half_y, high, stand_y + half_y)))

        # The router joins the two vias only by wire, never by the patch
        if top_x != stand_x:
            wire_half = round(lef.layers["Metal3"]["width"] * units) // 2
            new_lines.append(f"NEW Metal3 TAPER ( {stand_x} {stand_y} ) ( {top_x} * )")
            new_shapes.append(("Metal3", (min(stand_x, top_x) - wire_half, stand_y - wire_half,
                                          max(stand_x, top_x) + wire_half, stand_y + wire_half)))

        wire_half = round(lef.layers["Metal2"]["width"] * units) // 2
        if stand_x != pin_x:
            new_lines.append(f"NEW Metal2 TAPER ( {pin_x} {pin_y} ) ( {stand_x} * )")
            new_shapes.append(("Metal2", (min(pin_x, stand_x) - wire_half, pin_y - wire_half,
                                          max(pin_x, stand_x) + wire_half, pin_y + wire_half)))
        if stand_y != pin_y:
            new_lines.append(f"NEW Metal2 TAPER ( {stand_x} {pin_y} ) ( * {stand_y} )")
            new_shapes.append(("Metal2", (stand_x - wire_half, min(pin_y, stand_y) - wire_half,
                                          stand_x + wire_half, max(pin_y, stand_y) + wire_half)))

        # Over another trunk: a rule-width square on Metal4 above the stack,
        # a Via4 up, Metal5 across and a Via4 down onto the trunk
        if way == "over" and number == 0:
            down = [rect for layer, rect in via_rects(VIA4, target_x, stand_y) if layer == "Metal4"]
            if top_x == target_x or stand_y != target_y and not any(inside(down[0], wire) for wire in own_metal4):
                return None
            new_lines += [f"NEW Metal4 ( {top_x} {stand_y} ) RECT ( {-half} {-half} {half} {half} )",
                          f"NEW Metal4 ( {top_x} {stand_y} ) {VIA4}",
                          f"NEW Metal5 ( {top_x} {stand_y} ) ( {target_x} * )",
                          f"NEW Metal4 ( {target_x} {stand_y} ) {VIA4}"]
            landing_rects.append((top_x - half, stand_y - half, top_x + half, stand_y + half))
            bridge_half = bridge_width // 2
            new_shapes += via_rects(VIA4, top_x, stand_y) + via_rects(VIA4, target_x, stand_y)
            new_shapes.append(("Metal5", (min(top_x, target_x) - bridge_half, stand_y - bridge_half,
                                          max(top_x, target_x) + bridge_half, stand_y + bridge_half)))
            if stand_y != target_y:
                split = (target_x, stand_y)
            target_x, target_y = top_x, stand_y
            joined.append((top_x, stand_y))
            continue

        corner = (top_x, target_y) if way == "down" and number == 0 else (target_x, stand_y)
        landing = [segment for segment in (((top_x, stand_y), corner), (corner, (target_x, target_y)))
                   if segment[0] != segment[1]]
        # A later landing that passes a point already joined, such as the
        # old Via3, ends there. Drawn on to the stack before it, it would
        # close a loop through that point, which the router's check rejects.
        if number > 0:
            landing = ended(landing, joined)
        joined += [point for segment in landing for point in segment]
        target_x, target_y = top_x, stand_y

        # Where another trunk beside the pin leaves no room for rule-width
        # wire at the stack, the landing starts at the layer's own width and
        # takes the rule's width at the edge of the pin's reach. The trunk
        # rule counts narrow wire inside that reach as pin access.
        if way == "narrow" and number == 0:
            if not landing:
                return None
            (x1, y1), (x2, y2) = landing[0]
            narrow_half = round(lef.layers["Metal4"]["width"] * units) // 2
            split_at = narrow_end((x1, y1), (x2, y2), narrow_half, reach)
            if split_at is None:
                return None
            new_lines.append(f"NEW Metal4 TAPER ( {x1} {y1} ) ( {split_at[0] if split_at[0] != x1 else '*'} "
                             f"{split_at[1] if split_at[1] != y1 else '*'} )")
            landing_rects.append((min(x1, split_at[0]) - narrow_half, min(y1, split_at[1]) - narrow_half,
                                  max(x1, split_at[0]) + narrow_half, max(y1, split_at[1]) + narrow_half))
            landing = ([(split_at, (x2, y2))] if split_at != (x2, y2) else []) + landing[1:]
            joined.append(split_at)
        for (x1, y1), (x2, y2) in landing:
            rect = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            # A landing piece inside the trunk's own wire adds nothing. Where
            # the first landing meets that wire short of the old Via3, the
            # wire is cut at the joint, and its piece beyond, which ended on
            # the old Via3, goes with it (a dead end for the router).
            if any(inside(rect, wire) for wire in own_metal4):
                if number == 0 and (x2, y2) == (land_x, land_y) and (x1, y1) != (x2, y2) and split is None:
                    split = (x1, y1, "joint")
                continue
            new_lines.append(f"NEW Metal4 ( {x1} {y1} ) ( {x2 if x2 != x1 else '*'} {y2 if y2 != y1 else '*'} )")
            landing_rects.append(rect)
    new_shapes += [("Metal4", rect) for rect in landing_rects]

    # Patches of two stacks too close together are joined
    anchor_x, anchor_y = elements[bottoms[0]][2][1:]
    joins = []
    for layer in ("Metal2", "Metal3"):
        mine = [rect for shape_layer, rect in new_shapes if shape_layer == layer]
        for first_index, first in enumerate(mine):
            for second in mine[first_index + 1:]:
                if not 0 < gap(first, second) < spacing[layer]:
                    continue
                overlap_x = min(first[2], second[2]) - max(first[0], second[0])
                overlap_y = min(first[3], second[3]) - max(first[1], second[1])
                low_x, high_x = sorted((max(first[0], second[0]), min(first[2], second[2])))
                low_y, high_y = sorted((max(first[1], second[1]), min(first[3], second[3])))
                width = round(lef.layers[layer]["width"] * units)
                if max(overlap_x, overlap_y) < width or min(overlap_x, overlap_y) >= 0:
                    continue
                joins.append((layer, (low_x, low_y, high_x, high_y)))
    for layer, (low_x, low_y, high_x, high_y) in joins:
        new_lines.append(f"NEW {layer} ( {anchor_x} {anchor_y} ) RECT ( {low_x - anchor_x} {low_y - anchor_y} "
                         f"{high_x - anchor_x} {high_y - anchor_y} )")
        new_shapes.append((layer, (low_x, low_y, high_x, high_y)))
    return new_lines, new_shapes, landing_rects, split


def split_wire(lines, elements, skipped, x, y, end_y):
    """Index of the plain vertical Metal4 wire that passes through (x, y),
    and its halves, less the one that ends at end_y on nothing else, or
    None."""
    for index, (kind, shapes, _) in enumerate(elements):
        if index in skipped or kind != "wire" or shapes[0][0] != "Metal4":
            continue
        match = re.fullmatch(r"\s*(?:\+ ROUTED|NEW) Metal4 \( (\d+) (\d+) \) \( \* (\d+) \)\s*;?\s*", lines[index])
        if not match or int(match.group(1)) != x:
            continue
        low, high = sorted((int(match.group(2)), int(match.group(3))))
        if not low < y < high:
            continue
        end = (x - 1, end_y - 1, x + 1, end_y + 1)
        loose = end_y in (low, high) and not any(
            touches(rect, end) for other, (_, shapes, _) in enumerate(elements) if other not in skipped | {index}
            for _, rect in shapes)
        halves = [(low, y), (y, high)]
        return index, [f"NEW Metal4 ( {x} {first} ) ( * {second} )" for first, second in halves
                       if not (loose and end_y in (first, second))]
    return None


# --------------------------------------------------------------------------
# Each trunk pin
# --------------------------------------------------------------------------
# A pin whose Via1 reaches Metal4 through a jog on Metal2 or Metal3 that
# leaves the pin's reach gets a stack inside the reach and its jog on Metal4
# or Metal5, where that keeps every spacing and leaves no notch in its own net.
def stand(name, lines):
    elements = [element(line) for line in lines]
    if any(item is None for item in elements):
        return None, 0, 1
    low = [index for index, (_, shapes, _) in enumerate(elements) if any(layer in access_layers for layer, _ in shapes)]
    removed, added, moved = set(), [], 0
    net_reach = [grown(to_units(rect)) for instance, pin in layout.nets[name]["connections"] if instance != "PIN"
                 for layer, rect in layout.instance_shapes(instance, pin) if layer in ("Metal1", "Metal2", "Metal3")]
    for instance, pin in layout.nets[name]["connections"]:
        if instance == "PIN":
            continue
        pin_shapes = [to_units(rect) for layer, rect in layout.instance_shapes(instance, pin) if layer == "Metal1"]
        reach = [grown(rect) for rect in pin_shapes]
        starts = [index for index in low if elements[index][0] == "via" and elements[index][2][0].startswith("Via1")
                  and any(touches(rect, pin_rect) for layer, rect in elements[index][1] if layer == "Metal1"
                          for pin_rect in pin_shapes)]
        if len(starts) != 1:
            continue

        # The pin's stack and jog, up to the Via3 that reaches Metal4
        group, pending = set(starts), list(starts)
        while pending:
            index = pending.pop()
            kind, shapes, via = elements[index]
            if kind == "via" and via[0].startswith("Via3"):
                continue
            for other in low:
                if other not in group and any(
                        layer == other_layer and layer in ("Metal2", "Metal3") and touches(rect, other_rect)
                        for layer, rect in shapes for other_layer, other_rect in elements[other][1]):
                    group.add(other)
                    pending.append(other)
        tops = [index for index in group if elements[index][0] == "via" and elements[index][2][0].startswith("Via3")]
        bottoms = [index for index in group if elements[index][0] == "via" and elements[index][2][0].startswith("Via1")]
        if len(tops) != 1 or not 1 <= len(bottoms) <= 3 or group & removed:
            continue
        if all(any(inside(rect, box) for box in reach) for index in group for layer, rect in elements[index][1]
               if layer in access_layers):
            continue

        # New stack over each Via1 of the group, such as that of an antenna
        # diode beside the pin, and its jog on Metal4 to the old Via3
        via3, land_x, land_y = elements[tops[0]][2]
        via2 = next((elements[index][2][0] for index in group if elements[index][0] == "via"
                     and elements[index][2][0].startswith("Via2")), "Via2_YX")
        # The Via1 nearest the old Via3 lands on it, each other one on the
        # stack before it, so that no two jogs run along each other.
        bottoms.sort(key=lambda index: abs(elements[index][2][1] - land_x) + abs(elements[index][2][2] - land_y))
        own = [(layer, rect) for index, (_, shapes, _) in enumerate(elements) if index not in group | removed
               for layer, rect in shapes]
        own_metal4 = [rect for layer, rect in own if layer == "Metal4"]

        # Where another trunk keeps the Metal4 above the pin out of reach,
        # the first stack may stand on the router's Via2, its Via3 moves
        # along Metal3 toward the old Via3 as far as the pins' reach allows,
        # and the landing may turn either way.
        old_via2 = [elements[index][2][1:] for index in group if elements[index][0] == "via"
                    and elements[index][2][0].startswith("Via2")]
        candidates = []
        for first_stand in [None] + old_via2[:1]:
            first_x = first_stand[0] if first_stand else elements[bottoms[0]][2][1]
            first_x = land_x if abs(first_x - land_x) <= SNAP and not first_stand else first_x
            toward = 1 if land_x > first_x else -1
            shifts = range(0, max(abs(land_x - first_x), 1), SHIFT_STEP)
            candidates += [(first_stand, toward * shift, way) for shift in shifts for way in ("across", "down")]
        narrow = [(first_stand, shift, "narrow") for first_stand, shift, way in candidates if way == "across"]

        # Where the Metal4 of another trunk runs between the pin and the old
        # Via3, the landing goes over it on Metal5, its Via3 moved either way.
        for first_stand in [None] + old_via2[:1]:
            shifts = range(0, 2 * reach_units, SHIFT_STEP)
            candidates += [(first_stand, sign * shift, "over") for shift in shifts for sign in (1, -1)]
        candidates = [(None, *candidate) for candidate in candidates]

        # Last, the first Via1 moves to another place on its pin
        via1_name, via1_x, via1_y = elements[bottoms[0]][2]
        for via1 in ("Via1_XY", "Via1_YY"):
            pad = next(rect for layer, rect in via_rects(via1, 0, 0) if layer == "Metal1")
            for pin_rect in pin_shapes:
                for x in range(pin_rect[0] - pad[0], pin_rect[2] - pad[2] + 1, SHIFT_STEP):
                    for y in range(pin_rect[1] - pad[1], pin_rect[3] - pad[3] + 1, SHIFT_STEP):
                        x, y = x // 5 * 5, y // 5 * 5
                        if (via1, x, y) == (via1_name, via1_x, via1_y):
                            continue
                        candidates += [((via1, x, y), (x, y), sign * shift, way)
                                       for shift in range(0, 2 * reach_units, SHIFT_STEP) for sign in (1, -1)
                                       for way in ("across", "down", "over") if shift or sign == 1]
        # Last of all, a narrow start on the router's Via1 or Via2
        candidates += [(None, *candidate) for candidate in narrow]
        for first_via1, first_stand, shift, way in candidates:
            drawn = draw(bottoms, elements, via2, via3, land_x, land_y, first_via1, first_stand, shift, way, own_metal4,
                         reach)
            if drawn is None:
                continue
            new_lines, new_shapes, landing_rects, split = drawn

            # The router joins a via to a wire only at the wire's ends, so the
            # trunk is cut in two where a Via4 lands on its middle.
            cut = None
            if split:
                cut = split_wire(lines, elements, group | removed, *split[:2], land_y)
                if cut is None and len(split) == 2:
                    continue
            if not all(any(inside(rect, box) for box in net_reach)
                       for layer, rect in new_shapes if layer in access_layers):
                continue
            if not all(clear(name, layer, rect, limits[layer]) for layer, rect in new_shapes if layer in limits):
                continue
            outer = [(layer, rect) for layer, rect in new_shapes
                     if not any(other != rect and other_layer == layer and inside(rect, other)
                                for other_layer, other in new_shapes)]
            shapes_here = own + new_shapes
            if any(layer == own_layer and layer in ("Metal2", "Metal3", "Metal4", "Metal5")
                   and 0 < gap(rect, own_rect) < spacing[layer]
                   and not bridged(layer, rect, own_rect, shapes_here)
                   for layer, rect in outer for own_layer, own_rect in own):
                continue
            if any(own_layer == "Metal4" and touches(rect, own_rect)
                   and (not touches(own_rect, (land_x - SNAP, land_y - SNAP, land_x + SNAP, land_y + SNAP))
                        or along(rect, own_rect))
                   for rect in landing_rects for own_layer, own_rect in own):
                continue
            break
        else:
            outside = [elements[index][0] for index in group for layer, rect in elements[index][1]
                       if layer in access_layers and not any(inside(rect, box) for box in reach)]
            unstood.append(("via patch" if set(outside) == {"rect"} else "jog", f"{instance}/{pin}"))
            continue
        removed |= group
        if cut:
            index, halves = cut
            removed.add(index)
            added += halves
        added += new_lines
        for layer, rect in new_shapes:
            add(name, layer, rect)
        moved += 1
    if not moved:
        return None, 0, 0
    kept = [line for index, line in enumerate(lines) if index not in removed]
    return kept + added, moved, 0


# --------------------------------------------------------------------------
# Trunk shapes, then the rewrite
# --------------------------------------------------------------------------
text = open(options.def_in).read().split("\n")
start = next((index for index, line in enumerate(text) if line.startswith("NETS ")), None)
end = next((index for index, line in enumerate(text) if line.strip() == "END NETS"), None)
if start is None or end is None:
    print(f"trunk_access: cannot run: {options.def_in} has no NETS section")
    sys.exit(CANNOT_RUN)
entries, entry = [], []
for line in text[start + 1:end]:
    entry.append(line)
    if line.rstrip().endswith(";"):
        entries.append(entry)
        entry = []
for entry in entries:
    name = entry[0].split()[1]
    for line in entry:
        found = element(line) if ("+ ROUTED" in line or line.lstrip().startswith("NEW")) else None
        for layer, rect in (found[1] if found else []):
            add(name, layer, rect)

body = []
unstood = []
stood = changed = unread = 0
for entry in entries:
    name = entry[0].split()[1]
    routed = next((index for index, line in enumerate(entry) if line.lstrip().startswith("+ ROUTED")), None)
    if name not in trunk_nets or routed is None:
        body += entry
        continue
    lines = [line for line in entry[routed:] if line.strip() not in ("", ";")]
    result, moved, bad = stand(name, lines)
    unread += bad
    if result is None:
        body += entry
        continue
    routing = [re.sub(r"^\s*(?:\+ ROUTED|NEW) ", "      NEW ", line.rstrip().rstrip(";").rstrip()) for line in result]
    routing[0] = routing[0].replace("      NEW ", "      + ROUTED ", 1)
    routing[-1] += " ;"
    body += entry[:routed] + routing
    stood += moved
    changed += 1

with open(options.def_out, "w") as out:
    out.write("\n".join(text[:start + 1] + body + text[end:]))
# A via patch out of reach is turned to its pin by the widening that follows
for kind, pin in unstood:
    print(f"  {kind} left out of the pin's reach: {pin}")
jogs = sum(kind == "jog" for kind, _ in unstood)
print(f"trunk_access: {stood} pin stacks stood over their pins in {changed} trunks, {jogs} jogs and "
      f"{len(unstood) - jogs} via patches left out of reach, {unread} trunks left as routed for routing lines that "
      f"were not read, {options.def_out}")
