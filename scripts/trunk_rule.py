# ==========================================================================
# trunk_rule.py: clock trunk wiring against the trunk rule
# ==========================================================================

import argparse
import sys

from layout import Def, Lef, gap, grow
from netlist import CannotRead, read_liberty

MISS = 1
CANNOT_RUN = 2

parser = argparse.ArgumentParser(description="clock trunk layers, widths and spacing")
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
parser.add_argument("--layers", nargs="+", default=["Metal4", "Metal5"])
parser.add_argument("--width-factor", type=float, default=2.0)
parser.add_argument("--spacing-factor", type=float, default=2.0)
parser.add_argument("--access-um", type=float, default=0.5, help="reach of pin access around a pin")
parser.add_argument("--list", type=int, default=20)
options = parser.parse_args()

try:
    lef = Lef(options.lef)
    layout = Def(options.def_file, lef)
    cells = {}
    for path in options.liberty:
        cells.update(read_liberty(path))
except CannotRead as error:
    print(f"trunk_rule: cannot run: {error}")
    sys.exit(CANNOT_RUN)

rule_layers = set(options.layers)
missing = [layer for layer in options.layers if lef.layers.get(layer, {}).get("width") is None]
if missing:
    print(f"trunk_rule: cannot run: no width for {', '.join(missing)} in the technology LEF")
    sys.exit(CANNOT_RUN)
least_width = {layer: options.width_factor * lef.layers[layer]["width"] for layer in options.layers}
least_space = {layer: options.spacing_factor * lef.layers[layer]["spacing"] for layer in options.layers}
order = {layer: index for index, layer in enumerate(lef.order)}
lowest = min(order[layer] for layer in options.layers)

for layer in options.layers:
    print(f"  rule {layer}: width at least {least_width[layer]:.3f} um, spacing at least {least_space[layer]:.3f} um "
          f"({options.width_factor:g} and {options.spacing_factor:g} times the LEF's {lef.layers[layer]['width']:.3f} and {lef.layers[layer]['spacing']:.3f})")
print(f"  rule pin access: a via, patch or wire off these layers, or narrower than the rule on them, is counted apart "
      f"where it lies within {options.access_um:g} um of a pin of the net that is below {options.layers[0]}")

# --------------------------------------------------------------------------
# Clock nets, trunks and leaves
# --------------------------------------------------------------------------
# A dummy load of the tree builder drives nothing, so it does not make its
# net a trunk.
net_of_pin = {}
for name, net in layout.nets.items():
    for connection in net["connections"]:
        net_of_pin[connection] = name


def is_sink(instance, pin):
    master = layout.components[instance][0]
    if lef.macros.get(master, {}).get("class", "").startswith("BLOCK"):
        return True
    cell = cells.get(master)
    return bool(cell and cell.flop and pin in cell.clock_pins)


trunks, leaves = [], []
dummy_loads = set()
pending = []
for port in options.clocks:
    if port not in layout.pins or layout.pins[port]["net"] not in layout.nets:
        print(f"trunk_rule: cannot run: no clock port {port} in {options.def_file}")
        sys.exit(CANNOT_RUN)
    pending.append(layout.pins[port]["net"])
seen = set()
while pending:
    name = pending.pop()
    if name in seen:
        continue
    seen.add(name)
    trunk = False
    for instance, pin in layout.nets[name]["connections"]:
        if instance == "PIN":
            continue
        master = layout.components[instance][0]
        direction = lef.macros[master]["pins"].get(pin, {}).get("direction", "INPUT")
        if direction == "OUTPUT" or is_sink(instance, pin):
            continue
        outputs = [net_of_pin[(instance, other)] for other, details in lef.macros[master]["pins"].items()
                   if details["direction"] == "OUTPUT" and (instance, other) in net_of_pin]
        if not outputs:
            dummy_loads.add(instance)
            continue
        trunk = True
        cell = cells.get(master)
        if not (cell and cell.flop):
            pending += outputs
    (trunks if trunk else leaves).append(name)

# --------------------------------------------------------------------------
# Shapes of other nets on the rule's layers
# --------------------------------------------------------------------------
BUCKET = 5.0
buckets = {}


def add_other(net, layer, rect):
    if layer not in rule_layers:
        return
    for bx in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
        for by in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
            buckets.setdefault((layer, bx, by), []).append((net, rect))


def wire_rect(layer, start, end, width):
    half = width / 2
    grow_start = half if start[2] is None else start[2]
    grow_end = half if end[2] is None else end[2]
    if start[0] == end[0]:
        low, high = sorted(((start[1], grow_start), (end[1], grow_end)))
        return (start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1])
    low, high = sorted(((start[0], grow_start), (end[0], grow_end)))
    return (low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half)


def net_shapes(name):
    """(kind, layer, rect, taper) of every wire, via layer and patch of a net."""
    net = layout.nets[name]
    rule = layout.rules.get(net["rule"], {})
    shapes = []
    for item in net["wires"]:
        if item[0] == "wire":
            _, layer, taper, start, end = item
            width = lef.layers[layer]["width"] if taper or layer not in rule else rule[layer][0] or lef.layers[layer]["width"]
            shapes.append(("wire", layer, wire_rect(layer, start, end, width), taper))
        elif item[0] == "rect":
            shapes.append(("patch", item[1], item[3], item[2]))
        else:
            _, via, (x, y) = item
            for layer, rect in layout.via_shapes(via):
                shapes.append(("via", layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]), via))
    return shapes


trunk_set = set(trunks)
for name in layout.nets:
    for kind, layer, rect, _ in net_shapes(name):
        add_other(name, layer, rect)
for name, layer, rect in layout.special:
    add_other(name, layer, rect)
for layer, rect in layout.fills:
    add_other("fill", layer, rect)
for name, pin in layout.pins.items():
    for layer, rect in pin["shapes"]:
        add_other(pin["net"], layer, rect)
for instance, (master, *_rest) in layout.components.items():
    macro = lef.macros.get(master)
    if macro is None or not any(layer in rule_layers for pin in macro["pins"].values() for layer, _ in pin["shapes"]) \
            and not any(layer in rule_layers for layer, _ in macro["obs"]):
        continue
    for pin in macro["pins"]:
        for layer, rect in layout.instance_shapes(instance, pin):
            add_other(net_of_pin.get((instance, pin), f"{instance}/{pin}"), layer, rect)
    for layer, rect in layout.instance_shapes(instance):
        add_other(f"{instance} obstruction", layer, rect)


def closest(name, layer, rect, limit):
    best = None
    for bx in range(int((rect[0] - limit) // BUCKET), int((rect[2] + limit) // BUCKET) + 1):
        for by in range(int((rect[1] - limit) // BUCKET), int((rect[3] + limit) // BUCKET) + 1):
            for other, shape in buckets.get((layer, bx, by), []):
                if other == name:
                    continue
                distance = gap(rect, shape)
                if distance < limit - 1e-6 and (best is None or distance < best[0]):
                    best = (distance, other)
    return best


# --------------------------------------------------------------------------
# Each trunk
# --------------------------------------------------------------------------
def low_pins(name):
    """The shapes below the rule layers of each pin of the net, one list a pin."""
    found = []
    for instance, pin in layout.nets[name]["connections"]:
        if instance == "PIN":
            shapes = layout.pins[pin]["shapes"]
        else:
            shapes = layout.instance_shapes(instance, pin)
        found.append([rect for layer, rect in shapes if order.get(layer, 0) < lowest])
    return found


def between_rule_layers(cut):
    """A cut is on the rule where the layers on both sides of it are."""
    index = lef.order.index(cut)
    return 0 < index < len(lef.order) - 1 and lef.order[index - 1] in rule_layers and lef.order[index + 1] in rule_layers


def covered(rect, boxes):
    """The rectangle lies inside the union of the boxes."""
    xs = sorted({rect[0], rect[2]} | {value for box in boxes for value in (box[0], box[2]) if rect[0] < value < rect[2]})
    ys = sorted({rect[1], rect[3]} | {value for box in boxes for value in (box[1], box[3]) if rect[1] < value < rect[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def judge(name, kind, layer, rect, pins):
    """on, access, or why the shape is off the rule."""
    cut = lef.layers[layer]["type"] == "CUT"
    low = not between_rule_layers(layer) if cut else layer not in rule_layers
    width = min(rect[2] - rect[0], rect[3] - rect[1])
    narrow = not cut and not low and width + 1e-6 < least_width[layer]
    if low or narrow:
        if any(covered(rect, pin) for pin in pins):
            return "access"
        return f"on {layer}" if low else f"{width:.3f} um wide"
    if kind == "wire":
        near = closest(name, layer, rect, least_space[layer])
        if near:
            return f"{near[0]:.3f} um from {near[1]}"
    return "on"


off_rule = []
access_count = on_count = 0
rule_problems = []
for name in sorted(trunks):
    net = layout.nets[name]
    rule = layout.rules.get(net["rule"], {})
    for layer in options.layers:
        space = rule.get(layer, (0.0, 0.0))[1]
        if space + 1e-6 < least_space[layer]:
            rule_problems.append((net["rule"] or "no rule", layer, space, name))

    # A via is judged by its cut, so its landing pads are not counted again
    pins = [[grow(rect, options.access_um) for rect in pin] for pin in low_pins(name)]
    counted = {"on": 0, "access": 0, "off": 0}
    for kind, layer, rect, _ in net_shapes(name):
        if kind == "via" and lef.layers[layer]["type"] != "CUT":
            continue
        verdict = judge(name, kind, layer, rect, pins)
        if verdict in counted:
            counted[verdict] += 1
        else:
            counted["off"] += 1
            off_rule.append((name, kind, layer, rect, verdict))
    access_count += counted["access"]
    on_count += counted["on"]
    print(f"  trunk {name}: {counted['on']} on the rule, {counted['access']} pin access, {counted['off']} off the rule"
          f"{'' if net['rule'] else ', no non-default rule'}")

short_rules = {}
for rule, layer, space, name in rule_problems:
    short_rules.setdefault((rule, layer, space), []).append(name)
for (rule, layer, space), names in sorted(short_rules.items()):
    if rule == "no rule":
        print(f"  trunks without a non-default rule, so without double spacing on {layer}: {len(names)}")
    else:
        print(f"  trunks whose rule {rule} spaces {layer} at {space:.3f} um, below {least_space[layer]:.3f}: {len(names)}")
causes = {}
for _, _, _, _, reason in off_rule:
    cause = "layer" if reason.startswith("on ") else "width" if reason.endswith("wide") else "spacing"
    causes[cause] = causes.get(cause, 0) + 1
if causes:
    print("  off the rule by cause: " + ", ".join(f"{cause} {count}" for cause, count in sorted(causes.items())))
for name, kind, layer, rect, reason in off_rule[: options.list]:
    print(f"  off the rule: {name} {kind} on {layer} at ({(rect[0] + rect[2]) / 2:.2f}, {(rect[1] + rect[3]) / 2:.2f}): {reason}")
if len(off_rule) > options.list:
    print(f"  ... {len(off_rule) - options.list} more off the rule")

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if not trunks:
    print(f"trunk_rule: cannot run: no trunk found from {', '.join(options.clocks)}")
    sys.exit(CANNOT_RUN)
failed = off_rule or rule_problems
print(f"trunk_rule: {'FAIL' if failed else 'PASS'}: {len(off_rule)} trunk segments and vias off the rule in {len(trunks)} trunks "
      f"({on_count} on it, {access_count} pin access counted apart, {len(short_rules)} rule layers short of double spacing), "
      f"leaf nets free: {len(leaves)}, dummy loads: {len(dummy_loads)}")
sys.exit(MISS if failed else 0)
