# ==========================================================================
# trunk_hold.py: trunks routed first and held for the signals
# ==========================================================================

import argparse
import sys

from layout import Def, Lef, gap, grow
from netlist import CannotRead

CANNOT_RUN = 2

parser = argparse.ArgumentParser(description="DEF steps of routing the clock trunks ahead of the signals")
parser.add_argument("step", choices=["alone", "hold", "join", "pictured"])
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--trunks", help="DEF with the routed trunks (hold, join)")
parser.add_argument("--lef", nargs="+", default=[])
parser.add_argument("--rule", required=True, help="non-default rule of the trunks")
parser.add_argument("--layers", nargs="+", default=["Metal4", "Metal5"])
parser.add_argument("--stacks", action="store_true", help="alone: draw a via stack and Metal4 landing at each pin")
options = parser.parse_args()


# --------------------------------------------------------------------------
# DEF text
# --------------------------------------------------------------------------
def read_lines(path):
    try:
        return open(path).read().split("\n")
    except OSError as error:
        print(f"trunk_hold: cannot run: {path}: {error.strerror}")
        sys.exit(CANNOT_RUN)


def section(lines, name):
    """First and last line of a section's entries."""
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None:
        print(f"trunk_hold: cannot run: no {name} section")
        sys.exit(CANNOT_RUN)
    return start, end


def net_entries(lines):
    """NETS entries in order, each as (name, header lines, routing lines)."""
    start, end = section(lines, "NETS")
    entries = []
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            name = entry[0].split()[1]
            routed = next((index for index, text in enumerate(entry) if text.lstrip().startswith("+ ROUTED")), None)
            entries.append((name, entry if routed is None else entry[:routed], [] if routed is None else entry[routed:]))
            entry = []
    if entry:
        print("trunk_hold: cannot run: the NETS section ends inside an entry")
        sys.exit(CANNOT_RUN)
    return start, end, entries


def unrouted(header):
    """A net entry without its routing, closed by ';'."""
    lines = list(header)
    if not lines[-1].rstrip().endswith(";"):
        lines[-1] = lines[-1].rstrip() + " ;"
    return lines


def is_trunk(header):
    return f"+ NONDEFAULTRULE {options.rule}" in " ".join(header)


def write(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines))


lines = read_lines(options.def_in)
start, end, entries = net_entries(lines)
trunk_names = {name for name, header, _ in entries if is_trunk(header)}
if not trunk_names:
    print(f"trunk_hold: cannot run: no net of {options.def_in} carries the rule {options.rule}")
    sys.exit(CANNOT_RUN)

# --------------------------------------------------------------------------
# Trunks alone, unrouted
# --------------------------------------------------------------------------
# Each cell pin of a trunk gets a via stack at its middle, least-area
# patches on Metal2 and Metal3, and a rule-width landing on Metal4 above.
# The router keeps this wiring and joins the trunk to the landings.
STACK = (("Metal2", "Via2_YX"), ("Metal3", "Via3_XY"))
PATCHES = (("Metal2", (-100, -370, 100, 370)), ("Metal3", (-370, -100, 370, 100)))
LANDING = 420
JOIN_REACH = 5000


def pin_stacks():
    try:
        lef = Lef(options.lef)
        layout = Def(options.def_in, lef)
    except CannotRead as error:
        print(f"trunk_hold: cannot run: {error}")
        sys.exit(CANNOT_RUN)
    rule = layout.rules.get(options.rule, {})
    half = round(rule.get("Metal4", (0.0, 0.0))[0] * 1000) // 2
    space = rule.get("Metal4", (0.0, 0.0))[1]
    if not half:
        print(f"trunk_hold: cannot run: no width for Metal4 in the rule {options.rule}")
        sys.exit(CANNOT_RUN)
    others = [(layer, rect) for _, layer, rect in layout.special if layer in ("Metal2", "Metal3", "Metal4")]
    for pin in layout.pins.values():
        others += [(layer, rect) for layer, rect in pin["shapes"] if layer in ("Metal2", "Metal3", "Metal4")]
    for instance, (master, *_rest) in layout.components.items():
        if lef.macros.get(master, {}).get("class", "").startswith("BLOCK"):
            others += [(layer, rect) for layer, rect in layout.instance_shapes(instance) if layer in ("Metal2", "Metal3", "Metal4")]
    bucket = 5.0
    grid = {}
    for layer, rect in others:
        for bx in range(int(rect[0] // bucket), int(rect[2] // bucket) + 1):
            for by in range(int(rect[1] // bucket), int(rect[3] // bucket) + 1):
                grid.setdefault((bx, by), []).append((None, layer, rect))

    def rect_of(segment):
        (x1, y1), (x2, y2) = segment
        return ("Metal4", (min(x1, x2) / 1000 - half / 1000, min(y1, y2) / 1000 - half / 1000,
                           max(x1, x2) / 1000 + half / 1000, max(y1, y2) / 1000 + half / 1000))

    def patches(x, y):
        return [(layer, ((x + box[0]) / 1000, (y + box[1]) / 1000, (x + box[2]) / 1000, (y + box[3]) / 1000))
                for layer, box in PATCHES]

    # Another net or a fixed shape must keep the layer's spacing, the rule's
    # on Metal4. Shapes of one net touch or keep the layer's spacing, so
    # that they leave no notch.
    limits = {"Metal2": 0.21, "Metal3": 0.21, "Metal4": space}

    def cells(rect, margin=0.0):
        return [(bx, by) for bx in range(int((rect[0] - margin) // bucket), int((rect[2] + margin) // bucket) + 1)
                for by in range(int((rect[1] - margin) // bucket), int((rect[3] + margin) // bucket) + 1)]

    def free(name, shapes):
        for layer, rect in shapes:
            for key in cells(rect, 1.0):
                for owner, other_layer, other in grid.get(key, []):
                    if other_layer != layer:
                        continue
                    distance = gap(rect, other)
                    if owner == name and 0 < distance < 0.21 or owner != name and distance < limits[layer] - 1e-6:
                        return False
        return True

    def take(name, shapes):
        for layer, rect in shapes:
            for key in cells(rect):
                grid.setdefault(key, []).append((name, layer, rect))

    def drop(name, shapes):
        for layer, rect in shapes:
            for key in cells(rect):
                grid[key] = [item for item in grid.get(key, []) if item[0] != name]

    # Landings, up from the pin or else down
    places = {}
    stacks = {}
    skipped = 0
    for name in sorted(trunk_names):
        places[name] = []
        for instance, pin in layout.nets[name]["connections"]:
            if instance == "PIN":
                continue
            shapes = [rect for layer, rect in layout.instance_shapes(instance, pin) if layer == "Metal1"]
            if not shapes:
                continue
            # The stack stands where the router's own Via1 stood, which it
            # found a valid access, or else in the middle of the pin.
            found = [(round(x * 1000), round(y * 1000), via) for kind, via, (x, y) in
                     (item for item in layout.nets[name]["wires"] if item[0] == "via")
                     if via.startswith("Via1") and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in shapes)]
            if found:
                places[name].append(found[0])
                continue
            rect = max(shapes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
            x = round((rect[0] + rect[2]) / 2 / 0.005) * 5
            y = round((rect[1] + rect[3]) / 2 / 0.005) * 5
            places[name].append((x, y, "Via1_XY" if rect[2] - rect[0] >= rect[3] - rect[1] else "Via1_YY"))
        kept, segments = [], []
        for x, y, via in places[name]:
            for segment in (((x, y), (x, y + LANDING)), ((x, y), (x, y - LANDING))):
                shapes = patches(x, y) + [rect_of(segment)]
                if free(name, shapes):
                    take(name, shapes)
                    kept.append((x, y, via))
                    segments.append(segment)
                    break
            else:
                skipped += 1
        if kept:
            stacks[name] = (kept, segments)

    # Two pins close together are joined on Metal4 outright, because two
    # landings side by side leave the router a jog between them.
    joined = 0
    for name in sorted(trunk_names):
        if len(places[name]) != 2 or len(layout.nets[name]["connections"]) != 2:
            continue
        (x1, y1, _), (x2, y2, _) = sorted(places[name], key=lambda place: place[1])
        if abs(x2 - x1) > JOIN_REACH or y2 - y1 > JOIN_REACH:
            continue
        ways = [[((x1, y1), (x1, y2)), ((x1, y2), (x2, y2))], [((x1, y1), (x2, y1)), ((x2, y1), (x2, y2))]]
        own = stacks.get(name)
        own_shapes = []
        if own:
            own_shapes = [shape for x, y, _ in own[0] for shape in patches(x, y)] + [rect_of(segment) for segment in own[1]]
        for way in ways:
            way = [segment for segment in way if segment[0] != segment[1]]
            if not way:
                continue
            shapes = [shape for x, y, _ in places[name] for shape in patches(x, y)] + [rect_of(segment) for segment in way]
            drop(name, own_shapes)
            if free(name, shapes):
                take(name, shapes)
                skipped -= 2 - (len(own[0]) if own else 0)
                stacks[name] = (places[name], way)
                joined += 1
                break
            take(name, own_shapes)
    return stacks, skipped, joined


def stack_routing(places, segments):
    items = []
    for x, y, via in places:
        items.append(("Metal1", f"( {x} {y} ) {via}"))
        items += [(layer, f"( {x} {y} ) {cut}") for layer, cut in STACK]
        items += [(layer, f"( {x} {y} ) RECT ( {' '.join(str(value) for value in box)} )") for layer, box in PATCHES]
    for (x1, y1), (x2, y2) in segments:
        items.append(("Metal4", f"( {x1} {y1} ) ( {x2 if x2 != x1 else '*'} {y2 if y2 != y1 else '*'} )"))
    return [("      + ROUTED " if index == 0 else "      NEW ") + f"{layer} {text}"
            for index, (layer, text) in enumerate(items)]


# Trunks alone, with their wiring, for a close-up picture
if options.step == "pictured":
    kept = [header + routing for name, header, routing in entries if name in trunk_names]
    body = [line for entry in kept for line in entry]
    write(options.def_out, lines[:start] + [f"NETS {len(kept)} ;"] + body + lines[end:])
    print(f"trunk_hold: {len(kept)} trunks kept for the picture")
    sys.exit(0)

if options.step == "alone":
    stacks, skipped, joined = pin_stacks() if options.stacks else ({}, 0, 0)
    kept = []
    for name, header, routing in entries:
        if name not in trunk_names:
            continue
        if name in stacks:
            entry = unrouted(header)
            entry[-1] = entry[-1].rstrip().rstrip(";").rstrip()
            entry += stack_routing(*stacks[name])
            entry[-1] += " ;"
            kept.append(entry)
        else:
            kept.append(unrouted(header))
    body = [line for entry in kept for line in entry]
    write(options.def_out, lines[:start] + [f"NETS {len(kept)} ;"] + body + lines[end:])
    drawn = sum(len(places) for places, _ in stacks.values())
    print(f"trunk_hold: {len(kept)} trunks alone, {len(entries) - len(kept)} other nets left out, "
          f"{drawn} pin stacks drawn, {joined} pairs of them joined on Metal4, {skipped} pins left to the router "
          f"for want of room")
    sys.exit(0)

if not options.trunks or not options.lef:
    print("trunk_hold: cannot run: hold and join need --trunks and --lef")
    sys.exit(CANNOT_RUN)
trunk_lines = read_lines(options.trunks)
_, _, trunk_entries = net_entries(trunk_lines)
routed_trunks = {name: header + routing for name, header, routing in trunk_entries if name in trunk_names}
missing = trunk_names - set(routed_trunks)
if missing:
    print(f"trunk_hold: cannot run: {len(missing)} trunks are not in {options.trunks}, such as {sorted(missing)[0]}")
    sys.exit(CANNOT_RUN)
unrouted_trunks = [name for name, entry in routed_trunks.items() if not any("+ ROUTED" in line for line in entry)]
if unrouted_trunks:
    print(f"trunk_hold: cannot run: {len(unrouted_trunks)} trunks have no routing in {options.trunks}, "
          f"such as {unrouted_trunks[0]}")
    sys.exit(CANNOT_RUN)

# --------------------------------------------------------------------------
# Trunk wiring spliced into the routed signals
# --------------------------------------------------------------------------
if options.step == "join":
    body = []
    for name, header, routing in entries:
        body += routed_trunks[name] if name in trunk_names else header + routing
    write(options.def_out, lines[:start] + [lines[start]] + body + lines[end:])
    print(f"trunk_hold: {len(trunk_names)} routed trunks joined to {len(entries) - len(trunk_names)} other nets")
    sys.exit(0)

# --------------------------------------------------------------------------
# Held trunk shapes
# --------------------------------------------------------------------------
try:
    lef = Lef(options.lef)
    trunk_layout = Def(options.trunks, lef)
    layout = Def(options.def_in, lef)
except CannotRead as error:
    print(f"trunk_hold: cannot run: {error}")
    sys.exit(CANNOT_RUN)
rule = trunk_layout.rules.get(options.rule, {})
extra = {layer: rule.get(layer, (0.0, 0.0))[1] - lef.layers[layer]["spacing"] for layer in options.layers}


def shapes(source, name):
    """(layer, rect) of every wire, patch and via of a net."""
    net = source.nets[name]
    net_rule = source.rules.get(net["rule"], {})
    found = []
    for item in net["wires"]:
        if item[0] == "wire":
            _, layer, taper, start_point, end_point = item
            width = lef.layers[layer]["width"]
            if not taper and net_rule.get(layer, (0.0, 0.0))[0]:
                width = net_rule[layer][0]
            half = width / 2
            ends = [half if point[2] is None else point[2] for point in (start_point, end_point)]
            if start_point[0] == end_point[0]:
                low, high = sorted(zip((start_point[1], end_point[1]), ends))
                found.append((layer, (start_point[0] - half, low[0] - low[1], start_point[0] + half, high[0] + high[1])))
            else:
                low, high = sorted(zip((start_point[0], end_point[0]), ends))
                found.append((layer, (low[0] - low[1], start_point[1] - half, high[0] + high[1], start_point[1] + half)))
        elif item[0] == "rect":
            found.append((item[1], item[3]))
        else:
            _, via, (x, y) = item
            for layer, rect in source.via_shapes(via):
                found.append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
    return found


BUCKET = 5.0
buckets = {}
held = []
for name in sorted(trunk_names):
    for layer, rect in shapes(trunk_layout, name):
        rect = grow(rect, extra.get(layer, 0.0))
        held.append((layer, rect))
        for bx in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for by in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                buckets.setdefault((layer, bx, by), []).append(rect)


def too_close(layer, rect):
    limit = lef.layers[layer].get("spacing") or 0.0
    for bx in range(int((rect[0] - limit) // BUCKET), int((rect[2] + limit) // BUCKET) + 1):
        for by in range(int((rect[1] - limit) // BUCKET), int((rect[3] + limit) // BUCKET) + 1):
            for other in buckets.get((layer, bx, by), []):
                if gap(rect, other) < limit - 1e-6:
                    return True
    return False


# --------------------------------------------------------------------------
# Signals in the way lose their routing
# --------------------------------------------------------------------------
body = []
cleared = 0
for name, header, routing in entries:
    if name in trunk_names:
        body += unrouted(header)
    elif routing and any(too_close(layer, rect) for layer, rect in shapes(layout, name)):
        body += unrouted(header)
        cleared += 1
    else:
        body += header + routing

units = int(layout.scale)
blockages = []
for layer, rect in held:
    low_x, low_y, high_x, high_y = (str(round(value * units)) for value in rect)
    blockages.append(f"    - LAYER {layer} RECT ( {low_x} {low_y} ) ( {high_x} {high_y} ) ;")
old_start = next((index for index, line in enumerate(lines) if line.startswith("BLOCKAGES ")), None)
if old_start is None:
    place = next((index for index, line in enumerate(lines) if line.startswith("SPECIALNETS ")), start)
    head = lines[:place] + [f"BLOCKAGES {len(held)} ;"] + blockages + ["END BLOCKAGES"] + lines[place:start]
else:
    old_end = next(index for index, line in enumerate(lines) if line.strip() == "END BLOCKAGES")
    count = int(lines[old_start].split()[1]) + len(held)
    head = lines[:old_start] + [f"BLOCKAGES {count} ;"] + lines[old_start + 1:old_end] + blockages + lines[old_end:start]
write(options.def_out, head + [lines[start]] + body + lines[end:])
print(f"trunk_hold: {len(trunk_names)} trunks held by {len(held)} blockages, "
      f"{cleared} other nets in their way left unrouted")
