# ==========================================================================
# eco_route.py: DEF steps of the metal-only ECO routing
# ==========================================================================

import argparse
import json
import re
import sys

from layout import Def, Lef, grow
from netlist import CannotRead

CANNOT_RUN = 2
FAILED = 1
UPPER_FROM = "Metal4"
ACCESS_MARGIN = 250

parser = argparse.ArgumentParser(description="DEF steps of routing a spare-cell change in metal only")
parser.add_argument("step", choices=["patch", "splice", "check"])
parser.add_argument("--base", required=True, help="final DEF of the frozen layout")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--changes", required=True, help="JSON of the changed nets (patch writes it, the others read it)")
parser.add_argument("--connections", help="patch: lines of instance, pin and net")
parser.add_argument("--patched", help="patch: the base with the change applied; splice: its input")
parser.add_argument("--scratch", help="patch: the routing session's DEF, held nets as special wiring")
parser.add_argument("--routed", help="splice: DEF written by the routing session")
parser.add_argument("--final", help="splice: the spliced DEF; check: the DEF under check")
parser.add_argument("--shift-held", action="store_true",
                    help="splice: move one wire of a held net by 5 nm, a bad input for the check")
parser.add_argument("--drc", help="check: router report of the final layout")
parser.add_argument("--wiring", help="check: wiring check's listing of the final layout")
parser.add_argument("--antennas", help="check: antenna violations of each changed net")
parser.add_argument("--report", help="check: report file")
parser.add_argument("--net-list", help="patch: names of the changed nets, one a line")
options = parser.parse_args()


def cannot_run(message):
    print(f"eco_route: cannot run: {message}")
    sys.exit(CANNOT_RUN)


# --------------------------------------------------------------------------
# DEF text
# --------------------------------------------------------------------------
def read_lines(path):
    try:
        return open(path).read().split("\n")
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")


def section(lines, name, path=""):
    """Index of a section's title line and of its END line."""
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None:
        cannot_run(f"no {name} section in {path}")
    return start, end


def net_entries(lines, name, path):
    """Entries of a NETS or SPECIALNETS section in order, as {net: lines}."""
    start, end = section(lines, name, path)
    entries = {}
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            words = entry[0].split()
            if len(words) < 2 or words[0] != "-":
                cannot_run(f"{path}: unparsed line in {name}: {entry[0][:80]}")
            entries[words[1]] = entry
            entry = []
    if entry:
        cannot_run(f"{path}: the {name} section ends inside an entry")
    return start, end, entries


def split_entry(entry):
    """Header lines and routing lines of a NETS entry."""
    for index, line in enumerate(entry):
        if re.match(r"\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ", line):
            return entry[:index], entry[index:]
    return entry, []


def header_parts(header):
    """Connections and the properties that follow them."""
    text = " ".join(line.strip() for line in header).rstrip(";").strip()
    body = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
    cut = 0 if body.startswith("+ ") else body.find(" + ")
    connections = body if cut < 0 else body[:cut]
    properties = "" if cut < 0 else body[cut:].strip()
    return re.findall(r"\( (\S+) (\S+) \)", connections), properties


def format_header(name, connections, properties, closed):
    words = [f"( {instance} {pin} )" for instance, pin in connections]
    lines = []
    for start in range(0, max(len(words), 1), 7):
        lines.append("      " + " ".join(words[start:start + 7]))
    lines[0] = f"    - {name}" + (" " + lines[0].strip() if words else "")
    if properties:
        lines[-1] += " " + properties
    if closed:
        lines[-1] += " ;"
    return lines


# --------------------------------------------------------------------------
# Layout views
# --------------------------------------------------------------------------
def read_layout(lines, path, lef):
    """Vias, rules, components and pins of a DEF, without its wiring."""
    kept = []
    inside = None
    for line in lines:
        words = line.split()
        if inside is None and words and words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS"):
            inside = words[0]
        if inside is not None or (words and words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS",
                                                         "DIEAREA", "ROW")):
            kept.append(line)
        if inside is not None and line.strip() == f"END {inside}":
            inside = None
    layout = Def.__new__(Def)
    layout.lef = lef
    layout.scale = 1000.0
    layout.rows, layout.vias, layout.rules, layout.components, layout.pins = [], {}, {}, {}, {}
    layout.nets, layout.special, layout.fills, layout.design = {}, [], [], None
    layout.tokens = re.sub(r"#[^\n]*", "", "\n".join(kept)).split()
    layout.position = 0
    try:
        layout._read()
    except (CannotRead, IndexError, ValueError) as error:
        cannot_run(f"{path}: {error}")
    if layout.scale != 1000.0:
        cannot_run(f"{path}: {layout.scale:.0f} units per micron, where 1000 are expected")
    return layout


class Geometry:
    """Shapes of wiring items in database units."""

    def __init__(self, lef, layout):
        self.lef = lef
        self.layout = layout
        self.order = {name: index for index, name in enumerate(lef.order)}
        self.routing = set(lef.routing_layers())
        self.vias = {}

    def width(self, layer, rule, taper):
        if rule and not taper and self.layout.rules.get(rule, {}).get(layer, (0.0, 0.0))[0]:
            return round(self.layout.rules[rule][layer][0] * 1000)
        width = self.lef.layers.get(layer, {}).get("width")
        if width is None:
            cannot_run(f"no width for the layer {layer} in the LEF")
        return round(width * 1000)

    def via(self, name):
        if name not in self.vias:
            try:
                shapes = self.layout.via_shapes(name)
            except CannotRead as error:
                cannot_run(str(error))
            self.vias[name] = [(layer, tuple(round(value * 1000) for value in rect)) for layer, rect in shapes]
        return self.vias[name]

    def via_layers(self, name):
        layers = sorted({layer for layer, _ in self.via(name) if layer in self.routing}, key=self.order.get)
        if len(layers) != 2:
            cannot_run(f"the via {name} does not join two routing layers")
        return layers

    def shapes(self, item, rule):
        kind = item[0]
        if kind == "wire":
            _, layer, taper, (x1, y1, e1), (x2, y2, e2) = item
            half = self.width(layer, rule, taper) // 2
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if y1 == y2 and x1 != x2:
                (low, low_e), (high, high_e) = sorted(((x1, e1), (x2, e2)))
                return [(layer, (low - low_e, y1 - half, high + high_e, y1 + half))]
            (low, low_e), (high, high_e) = sorted(((y1, e1), (y2, e2)))
            return [(layer, (x1 - half, low - low_e, x1 + half, high + high_e))]
        if kind == "via":
            _, name, _, (x, y) = item
            return [(layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])) for layer, rect in self.via(name)]
        _, layer, _, (x, y), box = item
        return [(layer, (x + box[0], y + box[1], x + box[2], y + box[3]))]

    def above(self, layer):
        layers = self.lef.routing_layers()
        return layers[layers.index(layer) + 1] if layer in layers[:-1] else None

    def upper(self, layer):
        return self.order.get(layer, -1) >= self.order[UPPER_FROM]

    def pin_shapes(self, instance, pin):
        if instance == "PIN":
            shapes = self.layout.pins.get(pin, {}).get("shapes", [])
        else:
            try:
                shapes = self.layout.instance_shapes(instance, pin)
            except (CannotRead, KeyError) as error:
                cannot_run(f"no shapes for {instance}/{pin}: {error}")
        return [(layer, tuple(round(value * 1000) for value in rect)) for layer, rect in shapes]


# --------------------------------------------------------------------------
# Wiring items
# --------------------------------------------------------------------------
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def parse_path(text, path):
    """Items of one routing path: wires, vias and patches."""
    words = text.replace(";", " ").split()
    if words[:2] == ["+", "ROUTED"] or words[:2] == ["+", "FIXED"] or words[:2] == ["+", "COVER"]:
        words = words[2:]
    elif words[:1] == ["NEW"]:
        words = words[1:]
    else:
        cannot_run(f"{path}: unparsed routing line: {text.strip()[:80]}")
    layer = words[0]
    index = 1
    taper = False
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        taper = taper or words[index].startswith("TAPER")
        index += 1 if words[index] == "TAPER" else 2
    items = []
    x = y = None
    previous = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            if previous is not None:
                items.append(("wire", layer, taper, previous, point))
            previous = point
            index = close + 1
        elif word == "RECT":
            box = tuple(int(value) for value in words[index + 2:index + 6])
            items.append(("rect", layer, taper, (x, y), box))
            index += 7
        elif word in ("MASK", "VIAMASK"):
            index += 2
        elif word == "VIRTUAL":
            cannot_run(f"{path}: virtual routing points are not handled: {text.strip()[:80]}")
        elif re.fullmatch(r"[A-Za-z_][\w.\-]*", word):
            items.append(("via", word, layer, (x, y)))
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                cannot_run(f"{path}: turned vias are not handled: {text.strip()[:80]}")
            # A path goes on past a via on the via's other layer
            layers = geometry.via_layers(word)
            layer = layers[1] if layer == layers[0] else layers[0]
            previous = (x, y, None)
        else:
            cannot_run(f"{path}: unparsed routing word '{word}' in: {text.strip()[:80]}")
    return items


def parse_routing(routing, path):
    """Items of a net's routing lines, each with the index of its path."""
    items = []
    paths = []
    current = []
    for line in routing:
        stripped = line.strip()
        if stripped.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "NEW")) and current:
            paths.append(" ".join(current))
            current = []
        current.append(stripped)
    if current:
        paths.append(" ".join(current))
    for number, text in enumerate(paths):
        if not text.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "NEW")):
            cannot_run(f"{path}: unparsed routing line: {text[:80]}")
        for item in parse_path(text, path):
            items.append((number, item))
    return items, paths


def item_text(item):
    kind = item[0]
    if kind == "wire":
        _, layer, taper, (x1, y1, e1), (x2, y2, e2) = item
        first = f"( {x1} {y1}{'' if e1 is None else f' {e1}'} )"
        second = f"( {'*' if x2 == x1 else x2} {'*' if y2 == y1 else y2}{'' if e2 is None else f' {e2}'} )"
        return f"{layer}{' TAPER' if taper else ''} {first} {second}"
    if kind == "via":
        _, name, layer, (x, y) = item
        return f"{layer} ( {x} {y} ) {name}"
    _, layer, taper, (x, y), box = item
    return f"{layer}{' TAPER' if taper else ''} ( {x} {y} ) RECT ( {' '.join(str(value) for value in box)} )"


def wire_length(item):
    _, _, _, (x1, y1, _), (x2, y2, _) = item
    return abs(x2 - x1) + abs(y2 - y1)


# --------------------------------------------------------------------------
# Dead ends
# --------------------------------------------------------------------------
def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def wiring_graph(items):
    """Edges of a net's wiring between (layer, x, y) nodes, wires split where another item meets them."""
    points = {}
    for _, item in items:
        if item[0] == "wire":
            for x, y, _ in item[3:5]:
                points.setdefault(item[1], set()).add((x, y))
        elif item[0] == "via":
            for layer in geometry.via_layers(item[1]):
                points.setdefault(layer, set()).add(item[3])
        else:
            points.setdefault(item[1], set()).add(item[3])
    edges = []
    for number, (_, item) in enumerate(items):
        if item[0] == "wire":
            _, layer, _, (x1, y1, _), (x2, y2, _) = item
            stops = sorted({(x, y) for x, y in points[layer]
                            if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)
                            and (x == x1 == x2 or y == y1 == y2)})
            if len(stops) == 1:
                stops = stops * 2
            for first, second in zip(stops, stops[1:]):
                edges.append((number, (layer, *first), (layer, *second)))
        elif item[0] == "via":
            bottom, top = geometry.via_layers(item[1])
            edges.append((number, (bottom, *item[3]), (top, *item[3])))
    return edges


def pruned(edges, attached, terminals):
    """Edges left over once every node off the paths between the terminals is taken away."""
    adjacent = {}
    for index, (_, first, second) in enumerate(edges):
        adjacent.setdefault(first, []).append((index, second))
        adjacent.setdefault(second, []).append((index, first))
    for terminal in terminals:
        for node in attached.get(terminal, ()):
            adjacent.setdefault(node, []).append((None, ("terminal", terminal)))
            adjacent.setdefault(("terminal", terminal), []).append((None, node))
    removed = set()
    gone = set()
    queue = [node for node, links in adjacent.items() if node[0] != "terminal" and len(links) <= 1]
    while queue:
        node = queue.pop()
        if node in gone:
            continue
        links = [(index, other) for index, other in adjacent[node] if other not in gone
                 and (index is None or index not in removed)]
        if len(links) > 1:
            continue
        gone.add(node)
        for index, other in links:
            if index is not None:
                removed.add(index)
            if other[0] != "terminal":
                rest = [link for link in adjacent[other] if link[1] not in gone and (link[0] is None or link[0] not in removed)]
                if len(rest) <= 1:
                    queue.append(other)
    return removed


def trim(items, rule, connections, lost):
    """Items of a net that lead only to its lost pins, and the wires that are cut short."""
    edges = wiring_graph(items)
    nodes = {node for _, first, second in edges for node in (first, second)}
    attached = {}
    for instance, pin in connections:
        found = set()
        for layer, rect in geometry.pin_shapes(instance, pin):
            found |= {node for node in nodes if node[0] == layer and inside(node[1:], rect)}
            for number, first, second in edges:
                for shape_layer, box in geometry.shapes(items[number][1], rule):
                    if shape_layer == layer and overlap(box, rect):
                        found |= {node for node in (first, second) if node[0] == layer}
        attached[(instance, pin)] = found
    before = pruned(edges, attached, connections)
    after = pruned(edges, attached, [connection for connection in connections if connection not in lost])
    cut = after - before
    by_item = {}
    for index, (number, first, second) in enumerate(edges):
        by_item.setdefault(number, []).append((index, first, second))
    dropped = set()
    shortened = {}
    for number, parts in by_item.items():
        kept = [(first, second) for index, first, second in parts if index not in cut]
        if not kept:
            dropped.add(number)
        elif len(kept) < len(parts):
            shortened[number] = kept
    # A patch goes with the last item that it stood on
    standing = {}
    for number, first, second in edges:
        for node in (first, second):
            standing.setdefault(node, set()).add(number)
    for number, (_, item) in enumerate(items):
        if item[0] != "rect":
            continue
        under = standing.get((item[1], *item[3]), set())
        if under and under <= dropped:
            dropped.add(number)
    return dropped, shortened


def rewrite_routing(items, paths, dropped, shortened):
    """Routing lines without the dropped items; paths that lose only part are written item by item."""
    by_path = {}
    for number, (path_number, item) in enumerate(items):
        by_path.setdefault(path_number, []).append(number)
    texts = []
    for path_number, text in enumerate(paths):
        numbers = by_path.get(path_number, [])
        if not any(number in dropped or number in shortened for number in numbers):
            texts.append(re.sub(r"^(\+ ROUTED|\+ FIXED|\+ COVER|NEW) ", "", text).rstrip(";").rstrip())
            continue
        for number in numbers:
            if number in dropped:
                continue
            item = items[number][1]
            if number in shortened:
                _, layer, taper, start, end = item
                for first, second in shortened[number]:
                    ends = [start[2] if first[1:] == start[:2] else end[2] if first[1:] == end[:2] else None,
                            start[2] if second[1:] == start[:2] else end[2] if second[1:] == end[:2] else None]
                    texts.append(item_text(("wire", layer, taper, (*first[1:], ends[0]), (*second[1:], ends[1]))))
            else:
                texts.append(item_text(item))
    lines = [("      + ROUTED " if index == 0 else "      NEW ") + text for index, text in enumerate(texts)]
    return lines


# --------------------------------------------------------------------------
# Special wiring of held nets
# --------------------------------------------------------------------------
def item_key(item):
    """An item as the layout sees it, whatever path it was written in."""
    if item[0] == "via":
        return ("via", item[1], item[3])
    if item[0] == "wire":
        _, layer, taper, first, second = item
        return ("wire", layer, taper, *sorted((first, second)))
    return item


def on_pin(item, rule, pin_shapes):
    return any(layer == pin_layer and overlap(box, pin_box)
               for layer, box in geometry.shapes(item, rule) for pin_layer, pin_box in pin_shapes)


def join_anchor(name, anchor, old_items, branch_items):
    """The router enters the anchor pin beside the old via that it was held
    away from. Its own via there is replaced by a Metal2 jog to the old via,
    so that the pin keeps one cut."""
    pin_shapes = geometry.pin_shapes(*anchor)
    pin_layers = {layer for layer, _ in pin_shapes}
    old_vias = [item for item in old_items if item[0] == "via" and on_pin(item, None, pin_shapes)]
    new_vias = [item for item in branch_items if item[0] == "via" and on_pin(item, None, pin_shapes)]
    if not old_vias or not new_vias:
        return branch_items
    kept = []
    for item in branch_items:
        if item in new_vias:
            continue
        if item[0] == "rect" and item[1] in pin_layers and on_pin(item, None, pin_shapes):
            continue
        kept.append(item)
    for via in new_vias:
        (x, y), target = via[3], min((old[3] for old in old_vias),
                                     key=lambda point: abs(point[0] - via[3][0]) + abs(point[1] - via[3][1]))
        upper = [layer for layer in geometry.via_layers(via[1]) if layer not in pin_layers][0]
        if y != target[1]:
            kept.append(("wire", upper, False, (x, y, None), (x, target[1], None)))
        if x != target[0]:
            kept.append(("wire", upper, False, (x, target[1], None), (target[0], target[1], None)))
        # One patch over both landings fills the notch that the jog leaves
        old_via = next(old for old in old_vias if old[3] == target)
        patches = [item for item in kept if item[0] == "rect" and item[1] == upper and item[3] == (x, y)]
        kept = [item for item in kept if item not in patches]
        landings = [box for item in [via, old_via] + patches for layer, box in geometry.shapes(item, None)
                    if layer == upper]
        box = (min(b[0] for b in landings), min(b[1] for b in landings), max(b[2] for b in landings),
               max(b[3] for b in landings))
        kept.append(("rect", upper, False, target, (box[0] - target[0], box[1] - target[1], box[2] - target[0],
                                                    box[3] - target[1])))
    print(f"eco_route: {name} enters {'/'.join(anchor)} through its old via, {len(new_vias)} router via replaced")
    return kept


def special_entry(name, header, routing, path, pins=True, clear=()):
    """Special wiring that holds a net's shapes. Items on the pin shapes in
    clear are left out, so that the router can enter that pin."""
    connections, properties = header_parts(header)
    connections = connections if pins else []
    use = re.search(r"\+ USE (\S+)", properties)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", properties)
    head = format_header(name, connections, f"+ USE {use.group(1) if use else 'SIGNAL'}", False)
    items, _ = parse_routing(routing, path)
    statements = []
    rects = []
    for _, item in items:
        if clear and on_pin(item, rule.group(1) if rule else None, clear):
            continue
        if item[0] == "via":
            _, via, layer, (x, y) = item
            statements.append(f"{layer} 0 ( {x} {y} ) {via}")
            continue
        for layer, box in geometry.shapes(item, rule.group(1) if rule else None):
            width, height = box[2] - box[0], box[3] - box[1]
            # Special wire ends are flush with their points.
            if item[0] == "wire" and width > height and height % 2 == 0:
                statements.append(f"{layer} {height} ( {box[0]} {box[1] + height // 2} ) ( {box[2]} * )")
            elif item[0] == "wire" and height > width and width % 2 == 0:
                statements.append(f"{layer} {width} ( {box[0] + width // 2} {box[1]} ) ( * {box[3]} )")
            elif width % 2 == 0 or height % 2 == 0:
                rects.append(f"      + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
            else:
                # The DEF reader takes no special RECT that is odd both ways,
                # so such a patch is drawn as two that overlap.
                if width < 2:
                    cannot_run(f"{name}: a patch of {width} by {height} units on {layer} cannot be held")
                for low, high in ((box[0], box[2] - 1), (box[0] + 1, box[2])):
                    rects.append(f"      + RECT {layer} ( {low} {box[1]} ) ( {high} {box[3]} )")
    lines = list(head)
    lines += [("      + ROUTED " if index == 0 else "      NEW ") + text for index, text in enumerate(statements)]
    lines += rects
    lines[-1] += " ;"
    return lines


def pin_distance(first, second):
    def middle(connection):
        shapes = geometry.pin_shapes(*connection)
        if not shapes:
            cannot_run(f"{'/'.join(connection)} has no pin shapes")
        return (sum(box[0] + box[2] for _, box in shapes) / (2 * len(shapes)),
                sum(box[1] + box[3] for _, box in shapes) / (2 * len(shapes)))
    (x1, y1), (x2, y2) = middle(first), middle(second)
    return abs(x2 - x1) + abs(y2 - y1)


# --------------------------------------------------------------------------
# Change list
# --------------------------------------------------------------------------
def read_connections(path, entries, layout):
    try:
        text = open(path).read()
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")
    pin_net = {}
    for name, entry in entries.items():
        for connection in header_parts(split_entry(entry)[0])[0]:
            pin_net[connection] = name
    moves = []
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3:
            cannot_run(f"{path}:{number}: unparsed line: {line}")
        instance, pin, net = words
        if net not in entries and re.sub(r"([\[\]])", r"\\\1", net) in entries:
            net = re.sub(r"([\[\]])", r"\\\1", net)
        component = layout.components.get(instance)
        if component is None:
            faults.append(f"no instance {instance}")
            continue
        macro = layout.lef.macros.get(component[0], {})
        if macro.get("pins", {}).get(pin, {}).get("use", "POWER") not in ("SIGNAL", "CLOCK"):
            faults.append(f"{instance} ({component[0]}) has no signal pin {pin}")
            continue
        if net not in entries and not net.startswith("eco_"):
            faults.append(f"no net {net}, and a new net's name must start with eco_")
            continue
        old = pin_net.get((instance, pin))
        if old == net:
            faults.append(f"{instance}/{pin} is already on {net}")
            continue
        if old is not None and old.startswith("eco_") and old not in entries:
            faults.append(f"{instance}/{pin} is moved twice")
            continue
        pin_net[(instance, pin)] = net
        moves.append((instance, pin, old, net))
    if faults:
        cannot_run(f"{path}: " + "; ".join(faults))
    return moves


# --------------------------------------------------------------------------
# Steps
# --------------------------------------------------------------------------
try:
    lef = Lef(options.lef)
except CannotRead as error:
    cannot_run(str(error))
base_lines = read_lines(options.base)
base_layout = read_layout(base_lines, options.base, lef)
geometry = Geometry(lef, base_layout)

if options.step == "patch":
    if not (options.connections and options.patched and options.scratch):
        cannot_run("patch needs --connections, --patched and --scratch")
    start, end, entries = net_entries(base_lines, "NETS", options.base)
    moves = read_connections(options.connections, entries, base_layout)

    # Connections of each changed net
    connections = {}
    kinds = {}
    for instance, pin, old, net in moves:
        for name in (old, net):
            if name is not None and name not in connections:
                connections[name] = header_parts(split_entry(entries[name])[0])[0] if name in entries else []
        if old is not None:
            connections[old].remove((instance, pin))
            kinds.setdefault(old, set()).add("lost a pin")
        connections[net].append((instance, pin))
        kinds.setdefault(net, set()).add("new" if net not in entries else "tapped")

    # Dead ends of nets that lose pins
    changed = {}
    trimmed = {}
    reasons = {}
    for name in connections:
        if name not in entries:
            changed[name] = format_header(name, connections[name], "+ USE SIGNAL", True)
            continue
        header, routing = split_entry(entries[name])
        old_connections, properties = header_parts(header)
        lost = [connection for connection in old_connections if connection not in connections[name]]
        lines = routing
        if lost and routing:
            items, paths = parse_routing(routing, options.base)
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", properties)
            dropped, shortened = trim(items, rule.group(1) if rule else None, old_connections, lost)
            lines = rewrite_routing(items, paths, dropped, shortened)
            removed = {}
            for number in dropped:
                item = items[number][1]
                for layer, _ in geometry.shapes(item, None):
                    removed.setdefault(layer, 0)
                if item[0] == "wire":
                    removed[item[1]] = removed.get(item[1], 0) + wire_length(item)
            for number, kept in shortened.items():
                item = items[number][1]
                removed[item[1]] = removed.get(item[1], 0) + wire_length(item) - sum(
                    abs(second[1] - first[1]) + abs(second[2] - first[2]) for first, second in kept)
            rule_name = rule.group(1) if rule else None
            kept = [shape for number, (_, item) in enumerate(items) if number not in dropped
                    for shape in geometry.shapes(item, rule_name)]
            covering = sorted(f"{instance}/{pin}" for instance, pin in lost
                              if any(other_layer in (layer, geometry.above(layer)) and overlap(box, grow(rect, ACCESS_MARGIN))
                                     for layer, rect in geometry.pin_shapes(instance, pin) for other_layer, box in kept))
            if covering:
                reasons[name] = f"its wire covers the freed pin {', '.join(covering)}"
            trimmed[name] = {"items": len(dropped), "shortened": len(shortened),
                             "lost": [f"{instance}/{pin}" for instance, pin in lost],
                             "removed": {layer: length / 1000 for layer, length in removed.items()}}
        entry = format_header(name, connections[name], properties, not lines)
        if lines:
            lines[-1] = lines[-1].rstrip().rstrip(";").rstrip() + " ;"
        changed[name] = entry + lines

    # Patched DEF: changed entries in place, new nets at the end
    body = []
    for name, entry in entries.items():
        body += changed.get(name, entry)
    new_names = [name for name in connections if name not in entries]
    for name in new_names:
        body += changed[name]
    count = len(entries) + len(new_names)
    with open(options.patched, "w") as out:
        out.write("\n".join(base_lines[:start] + [f"NETS {count} ;"] + body + base_lines[end:]))

    # Scratch DEF: nets that gain a pin are routed, every other net is special.
    # A net whose wire still covers a pin that it lost is routed as well,
    # because the pin has no other way in and the router must move that wire.
    # The router routes a tapped net whole again once it lacks a pin, so its
    # wiring stays special, without pins, and the net to route holds only the
    # new pins and the old pin nearest to them. The held items on that pin are
    # left out, because they shut it in; the splice joins the router's way in
    # to the old via (join_anchor).
    routed = [name for name in connections if kinds[name] & {"new", "tapped"} or name in reasons]
    anchored = [name for name in routed if name in entries and name not in reasons]
    anchors = {}
    for name in anchored:
        old_pins = header_parts(split_entry(entries[name])[0])[0]
        new_pins = [connection for connection in connections[name] if connection not in old_pins]
        anchors[name] = min((connection for connection in connections[name] if connection in old_pins),
                            key=lambda old: min(pin_distance(old, new) for new in new_pins))
    special_start, special_end, _ = net_entries(base_lines, "SPECIALNETS", options.base)
    held = []
    held_count = 0
    for name, entry in entries.items():
        if name in routed and name not in anchored:
            continue
        header, routing = split_entry(changed.get(name, entry))
        clear = geometry.pin_shapes(*anchors[name]) if name in anchored else ()
        held += special_entry(name, header, routing, options.base, name not in anchored, clear)
        held_count += 1
    special_count = int(base_lines[special_start].split()[1]) + held_count
    routed_body = []
    for name in routed:
        header, routing = split_entry(changed[name])
        if name in anchored:
            old_pins = header_parts(split_entry(entries[name])[0])[0]
            pins = [connection for connection in connections[name] if connection not in old_pins] + [anchors[name]]
            routed_body += format_header(name, pins, header_parts(header)[1], True)
        else:
            routed_body += header + routing
    scratch = (base_lines[:special_start] + [f"SPECIALNETS {special_count} ;"]
               + base_lines[special_start + 1:special_end] + held + base_lines[special_end:start]
               + [f"NETS {len(routed)} ;"] + routed_body + base_lines[end:])
    if moves:
        with open(options.scratch, "w") as out:
            out.write("\n".join(scratch))

    record = {"nets": {name: {"kind": ", ".join(sorted(kinds[name], key=["new", "tapped", "lost a pin"].index)),
                              "routed": name in routed, "anchored": name in anchored,
                              "anchor": "/".join(anchors[name]) if name in anchors else "",
                              "reason": reasons.get(name, ""),
                              "connections": [f"{instance}/{pin}" for instance, pin in connections[name]]}
                       for name in connections},
              "trimmed": trimmed,
              "moves": [list(move) for move in moves]}
    with open(options.changes, "w") as out:
        json.dump(record, out, indent=1)
    if options.net_list:
        with open(options.net_list, "w") as out:
            out.write("".join(f"{name} {'routed' if name in routed else 'held'}\n" for name in connections))
    for name in connections:
        print(f"eco_route: {name}: {', '.join(sorted(kinds[name]))}, {len(connections[name])} pins")
    for name, item in trimmed.items():
        print(f"eco_route: {name} loses {', '.join(item['lost'])}: {item['items']} items removed, "
              f"{item['shortened']} wires cut short")
    for name, reason in reasons.items():
        print(f"eco_route: {name} is routed again, because {reason}")
    for name, anchor in anchors.items():
        print(f"eco_route: the branch of {name} starts from {'/'.join(anchor)}")
    print(f"eco_route: {len(routed)} nets to route, {len(entries) - len(set(routed) & set(entries))} nets held")
    if not moves:
        print(f"eco_route: {options.connections} holds no connection, so {options.patched} is the base")
    sys.exit(0)

try:
    record = json.load(open(options.changes))
except (OSError, ValueError) as error:
    cannot_run(f"{options.changes}: {error}")
changed_names = set(record["nets"])
routed_names = {name for name, item in record["nets"].items() if item["routed"]}

if options.step == "splice":
    if not (options.patched and options.routed and options.final):
        cannot_run("splice needs --patched, --routed and --final")
    lines = read_lines(options.patched)
    start, end, entries = net_entries(lines, "NETS", options.patched)
    routed_entries = {}
    if record["moves"]:
        routed_lines = read_lines(options.routed)
        _, _, routed_entries = net_entries(routed_lines, "NETS", options.routed)
    missing = routed_names - set(routed_entries)
    if missing:
        cannot_run(f"{options.routed} lacks the routed nets {sorted(missing)}")
    extra = set(routed_entries) - routed_names
    if extra:
        cannot_run(f"{options.routed} holds nets that were not to be routed, such as {sorted(extra)[0]}")
    body = []
    shifted = None
    for name, entry in entries.items():
        if name in routed_names and not record["nets"][name]["anchored"]:
            body += routed_entries[name]
            continue
        if name in routed_names:
            # The held wiring goes first and unchanged, the branch after it.
            header, routing = split_entry(entry)
            old_keys = {item_key(item) for _, item in parse_routing(routing, options.patched)[0]} if routing else set()
            routed_items = [item for _, item in parse_routing(split_entry(routed_entries[name])[1], options.routed)[0]]
            branch_items = [item for item in routed_items if item_key(item) not in old_keys]
            anchor = tuple(record["nets"][name]["anchor"].rsplit("/", 1))
            old_items = [item for _, item in parse_routing(routing, options.patched)[0]] if routing else []
            branch_items = join_anchor(name, anchor, old_items, branch_items)
            texts = [item_text(item) for item in branch_items]
            if not texts:
                cannot_run(f"{options.routed} gives the tapped net {name} no new wiring")
            branch = [("      NEW " if routing or index else "      + ROUTED ") + text for index, text in enumerate(texts)]
            branch[-1] += " ;"
            if routing:
                routing = routing[:-1] + [routing[-1].rstrip().rstrip(";").rstrip()]
                body += header + routing + branch
            else:
                body += header[:-1] + [header[-1].rstrip().rstrip(";").rstrip()] + branch
            continue
        if options.shift_held and shifted is None and name not in changed_names:
            for index, line in enumerate(entry):
                match = re.match(r"(\s*(?:\+ ROUTED|NEW) \S+ \( )(\d+)( .*)", line)
                if match and "Via" not in line and "RECT" not in line:
                    entry = entry[:index] + [f"{match.group(1)}{int(match.group(2)) + 5}{match.group(3)}"] + entry[index + 1:]
                    shifted = name
                    break
        body += entry
    with open(options.final, "w") as out:
        out.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"eco_route: {len(routed_names)} routed nets spliced into {len(entries) - len(routed_names)} others")
    if shifted:
        print(f"eco_route: one wire of the held net {shifted} moved by 5 nm, as a bad input for the check")
    sys.exit(0)


# --------------------------------------------------------------------------
# Check against the base
# --------------------------------------------------------------------------
def covered(rect, others):
    """Whether the union of the other rectangles covers the rectangle."""
    parts = [other for other in others if overlap(other, rect)]
    xs = sorted({rect[0], rect[2]} | {value for other in parts for value in (other[0], other[2]) if rect[0] < value < rect[2]})
    ys = sorted({rect[1], rect[3]} | {value for other in parts for value in (other[1], other[3]) if rect[1] < value < rect[3]})
    for low_x, high_x in zip(xs, xs[1:]):
        for low_y, high_y in zip(ys, ys[1:]):
            middle = ((low_x + high_x) / 2, (low_y + high_y) / 2)
            if not any(other[0] <= middle[0] <= other[2] and other[1] <= middle[1] <= other[3] for other in parts):
                return False
    return True


def net_shapes(entry, path):
    header, routing = split_entry(entry)
    connections, properties = header_parts(header)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", properties)
    items, _ = parse_routing(routing, path)
    shapes = {}
    lengths = {}
    for _, item in items:
        for layer, box in geometry.shapes(item, rule.group(1) if rule else None):
            shapes.setdefault(layer, []).append(box)
        if item[0] == "wire":
            lengths[item[1]] = lengths.get(item[1], 0) + wire_length(item)
        elif item[0] == "via":
            lengths[item[1]] = lengths.get(item[1], 0)
    return connections, shapes, lengths, items


if not (options.final and options.drc and options.wiring and options.antennas and options.report):
    cannot_run("check needs --final, --drc, --wiring, --antennas and --report")
final_lines = read_lines(options.final)
base_start, base_end, base_entries = net_entries(base_lines, "NETS", options.base)
final_start, final_end, final_entries = net_entries(final_lines, "NETS", options.final)
faults = {}
lines = []

# Held nets, and the text around the nets
differing = sorted(name for name, entry in base_entries.items()
                   if name not in changed_names and final_entries.get(name) != entry)
outside = (base_lines[:base_start] != final_lines[:final_start]) + (base_lines[base_end:] != final_lines[final_end:])
missing_new = sorted(name for name in changed_names if name not in final_entries)
unknown = sorted(set(final_entries) - set(base_entries) - changed_names)

# Changed nets against the base
table = []
tapped_missing = {}
upper_new = {}
wrong_pins = []
rerouted = 0
for name in sorted(changed_names):
    item = record["nets"][name]
    if name not in final_entries:
        continue
    connections, shapes, lengths, items = net_shapes(final_entries[name], options.final)
    if sorted(f"{instance}/{pin}" for instance, pin in connections) != sorted(item["connections"]):
        wrong_pins.append(name)
    old_shapes, old_lengths = {}, {}
    if name in base_entries:
        _, old_shapes, old_lengths, _ = net_shapes(base_entries[name], options.base)
        if final_entries[name] != base_entries[name]:
            rerouted += 1
    else:
        rerouted += 1
    if "tapped" in item["kind"] and name not in record["trimmed"]:
        count = sum(not covered(box, shapes.get(layer, [])) for layer, boxes in old_shapes.items() for box in boxes)
        if count:
            tapped_missing[name] = count
    count = sum(not covered(box, old_shapes.get(layer, [])) for layer, boxes in shapes.items()
                if geometry.upper(layer) for box in boxes)
    if count:
        upper_new[name] = count
    added = {layer: (lengths.get(layer, 0) - old_lengths.get(layer, 0)) / 1000
             for layer in sorted(set(lengths) | set(old_lengths), key=lambda layer: (layer.startswith("Via"), layer))}
    used = sorted({layer for layer, boxes in shapes.items() for box in boxes
                   if not covered(box, old_shapes.get(layer, []))}, key=geometry.order.get)
    table.append((name, item["kind"], added, used))

trimmed_upper = sorted(name for name, item in record["trimmed"].items()
                       if any(geometry.upper(layer) for layer in item["removed"]))

# Router markers and wiring faults
try:
    drc_text = open(options.drc).read()
except OSError as error:
    cannot_run(f"{options.drc}: {error.strerror}")
markers = len(re.findall(r"^\s*violation type:", drc_text, re.M))
try:
    wiring_text = open(options.wiring).read()
except OSError as error:
    cannot_run(f"{options.wiring}: {error.strerror}")
total = re.search(r"^wiring faults: (\d+)$", wiring_text, re.M)
if total is None:
    cannot_run(f"{options.wiring}: no line 'wiring faults: N'")
wiring_faults = {}
for line in wiring_text.splitlines():
    line = line.strip()
    if not line or line.startswith("[INFO") or line == total.group(0):
        continue
    match = re.fullmatch(r"([A-Z][A-Za-z]*(?: [a-z]+)*) (\S+) (\S+) \((-?[\d.]+), (-?[\d.]+)\)", line)
    if match is None:
        cannot_run(f"{options.wiring}: unparsed line: {line}")
    wiring_faults.setdefault(match.group(2), []).append(match.group(1))
listed = sum(len(kinds) for kinds in wiring_faults.values())
if listed != int(total.group(1)):
    cannot_run(f"{options.wiring} lists {listed} faults and counts {total.group(1)}")
opens = {name: kinds.count("Open") for name, kinds in wiring_faults.items() if name in changed_names and "Open" in kinds}
others = {name: len(kinds) - kinds.count("Open") for name, kinds in wiring_faults.items()
          if name in changed_names and len(kinds) > kinds.count("Open")}
try:
    antenna_text = open(options.antennas).read()
except OSError as error:
    cannot_run(f"{options.antennas}: {error.strerror}")
antennas = {}
for line in antenna_text.splitlines():
    words = line.split()
    if len(words) != 2 or not words[1].isdigit():
        cannot_run(f"{options.antennas}: unparsed line: {line}")
    antennas[words[0]] = int(words[1])
if set(antennas) != changed_names:
    cannot_run(f"{options.antennas} does not list exactly the changed nets")

checks = [
    ("held nets differing from the base", len(differing), differing[:5]),
    ("sections outside NETS differing from the base", outside, []),
    ("nets missing or unknown in the result", len(missing_new) + len(unknown), missing_new[:5] + unknown[:5]),
    ("changed nets with other pins than the change gives", len(wrong_pins), wrong_pins),
    ("tapped nets missing old shapes", len(tapped_missing), [f"{name} ({count})" for name, count in tapped_missing.items()]),
    ("new shapes on Metal4 or above", sum(upper_new.values()), [f"{name} ({count})" for name, count in upper_new.items()]),
    ("trimmed nets losing shapes on Metal4 or above", len(trimmed_upper), trimmed_upper),
    ("router markers", markers, []),
    ("opens on changed nets", sum(opens.values()), sorted(opens)),
    ("other wiring faults on changed nets", sum(others.values()), sorted(others)),
    ("wiring faults on held nets", int(total.group(1)) - sum(opens.values()) - sum(others.values()),
     sorted(set(wiring_faults) - changed_names)[:5]),
    ("antenna violations on changed nets", sum(antennas.values()), sorted(name for name, count in antennas.items() if count)),
]

report = [f"ECO routing check of {options.final} against {options.base}", ""]
report.append("Changed nets, with wire added per layer in um (negative where a dead end was removed):")
report.append("")
report.append(f"{'net':<34} {'kind':<20} {'added per layer':<44} layers of the new wiring")
for name, kind, added, used in table:
    text = " ".join(f"{layer} {value:+.2f}" for layer, value in added.items() if not layer.startswith("Via") and value)
    report.append(f"{name:<34} {kind:<20} {text or '-':<44} {' '.join(used) or '-'}")
report.append("")
for name, item in sorted(record["trimmed"].items()):
    removed = ", ".join(f"{layer} {value:.2f} um" for layer, value in item["removed"].items() if value)
    report.append(f"Dead end of {name} to {', '.join(item['lost'])}: {item['items']} items removed, "
                  f"{item['shortened']} cut short ({removed or 'vias and patches only'}).")
for name, item in sorted(record["nets"].items()):
    if item["reason"]:
        report.append(f"{name} was routed again, because {item['reason']}.")
    if item["anchor"]:
        report.append(f"The branch of {name} starts from its pin {item['anchor']}.")
report.append("")
report.append(f"{'check':<52} {'count':>6}  result")
failed = []
for text, count, names in checks:
    result = "pass" if count == 0 else "FAIL"
    report.append(f"{text:<52} {count:>6}  {result}" + (f"  {', '.join(names)}" if names and count else ""))
    if count:
        failed.append(text)
report.append(f"{'nets rerouted (entries that differ from the base)':<52} {rerouted:>6}")
report.append("")
report.append("eco_route: FAIL: " + "; ".join(failed) if failed else "eco_route: PASS")
with open(options.report, "w") as out:
    out.write("\n".join(report) + "\n")
print("\n".join(report))
sys.exit(FAILED if failed else 0)
