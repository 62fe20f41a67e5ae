#!/usr/bin/env python3
# ==========================================================================
# eco_spare.py: netlist change of a metal-only ECO on spare cells
# ==========================================================================

import argparse
import heapq
import itertools
import json
import math
import re
import shutil
import sys

import eco_patch
import layout as layout_module

SPARE_TYPES = {
    "inv": "sg13g2_inv_2", "buf": "sg13g2_buf_2", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1",
    "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1", "xor2": "sg13g2_xor2_1", "mux2": "sg13g2_mux2_1",
    "dly": "sg13g2_dlygate4sd3_1", "flop": "sg13g2_sdfrbp_1",
}
SPARE_OUTPUT = {"sg13g2_mux2_1": "X", "sg13g2_buf_2": "X", "sg13g2_dlygate4sd3_1": "X"}
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
REPEATERS = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTERS = re.compile(r"sg13g2_inv_\d+")
MAX_LOADS = 8
COVER_LAYERS = ("Metal1", "Metal2")
BUCKET = 10.0
MAX_CHAIN = 12

# Slack that a tapped copy must have before the change: the routed ECO's
# margins and 0.05 ns for the load and wire that the tap adds
SETUP_FLOOR = 0.42 + 0.05
HOLD_FLOOR = 0.10


def fail(message):
    sys.exit(f"eco_spare: FAIL: {message}")


# --------------------------------------------------------------------------
# Change file
# --------------------------------------------------------------------------
class Change:
    def __init__(self, path):
        self.registers = {}
        self.gates = []
        self.next_state = {}
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "register" and len(words) >= 3:
                options = dict(word.split("=", 1) for word in words[3:])
                if words[2] not in ("spare", "frozen"):
                    fail(f"{where}: a register is spare or frozen, not {words[2]}")
                if words[2] == "spare" and "reset_as" not in options:
                    fail(f"{where}: a spare register needs reset_as=REGISTER")
                self.registers[words[1]] = {"kind": words[2], **options}
            elif words[0] == "gate" and len(words) >= 4:
                kind = words[2]
                if kind not in SPARE_TYPES or kind == "flop":
                    fail(f"{where}: {kind} is not a spare gate type")
                pins = {}
                near = None
                for word in words[3:]:
                    pin, _, source = word.partition("=")
                    if pin == "near":
                        near = source
                        continue
                    if not re.fullmatch(r"(net|q|d|gate):\S+", source):
                        fail(f"{where}: source {source} is not net:, q:, d: or gate:")
                    pins[pin] = source
                self.gates.append({"name": words[1], "kind": kind, "pins": pins, "near": near, "line": where})
            elif words[0] == "next" and len(words) == 3:
                self.next_state[words[1]] = words[2]
            else:
                fail(f"{where}: cannot read '{line.strip()}'")
        names = [gate["name"] for gate in self.gates]
        if len(set(names)) != len(names):
            fail("a gate name is used twice")
        for register in self.registers:
            if register not in self.next_state:
                fail(f"register {register} has no next state")
        for register, source in self.next_state.items():
            if register not in self.registers:
                fail(f"next state of {register}, which is not a register of the change")
        self.empty = not (self.registers or self.gates)
        if not self.empty and not any(entry["kind"] == "spare" for entry in self.registers.values()):
            fail(f"{path} has no spare register, from which the mapping starts")


# --------------------------------------------------------------------------
# Frozen netlist
# --------------------------------------------------------------------------
def verilog_name(name):
    if name.startswith("\\"):
        return name.strip() + " "
    return name if re.fullmatch(r"[A-Za-z_][\w]*", name) else "\\" + name + " "


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name


class Design:
    def __init__(self, netlist_path, library):
        self.library = library
        self.netlist = eco_patch.Netlist(netlist_path, library)
        self.register_of = {}
        for name in self.netlist.instances:
            self.register_of.setdefault(eco_patch.register_name(name), name)

    def instance(self, register):
        name = self.register_of.get(register)
        if name is None:
            fail(f"no register {register} in the frozen netlist")
        return name

    def pin_net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def loads(self, net):
        return [(name, pin) for name, pin in self.netlist.loads.get(net, [])
                if self.library.get(self.netlist.instances[name][0], {}).get("outputs")]

    def copies(self, net):
        """The net and the nets that carry its value through buffers and inverter pairs."""
        found = {net}
        pending = [(net, 0)]
        polarity = {net: 0}
        while pending:
            current, inverted = pending.pop()
            neighbours = []
            driver = self.netlist.driver.get(current)
            if driver:
                master, connections = self.netlist.instances[driver[0]]
                if REPEATERS.fullmatch(master) and not driver[0].startswith("spare_"):
                    neighbours.append((connections.get("A"), inverted))
                elif INVERTERS.fullmatch(master) and not driver[0].startswith("spare_"):
                    neighbours.append((connections.get("A"), inverted ^ 1))
            for name, pin in self.netlist.loads.get(current, []):
                master, connections = self.netlist.instances[name]
                output = "X" if REPEATERS.fullmatch(master) else "Y" if INVERTERS.fullmatch(master) else None
                if output and not name.startswith("spare_") and connections.get(output):
                    neighbours.append((connections[output], inverted ^ (output == "Y")))
            for neighbour, flip in neighbours:
                if neighbour and neighbour not in polarity:
                    polarity[neighbour] = flip
                    pending.append((neighbour, flip))
        return sorted(name for name, flip in polarity.items() if flip == 0)


# --------------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------------
def spare_pins(library, master):
    cell = library[master]
    inputs = [pin for pin in cell["inputs"] if pin not in ("CLK", "SCD", "SCE", "RESET_B")]
    outputs = list(cell["outputs"])
    return inputs, outputs


def is_tie_net(design, net):
    driver = design.netlist.driver.get(net)
    return driver is not None and design.netlist.instances[driver[0]][0] in TIE_CELLS


def free_spares(design):
    spares = {}
    for name, (master, connections) in design.netlist.instances.items():
        if not name.startswith("spare_") or master in TIE_CELLS:
            continue
        kind = next((kind for kind, cell in SPARE_TYPES.items() if cell == master), None)
        if kind is None:
            continue
        inputs, outputs = spare_pins(design.library, master)
        tied = all(is_tie_net(design, connections.get(pin)) for pin in inputs)
        open_outputs = all(not design.loads(connections.get(pin)) for pin in outputs if pin != "Q"
                           if connections.get(pin))
        reset_tied = kind != "flop" or is_tie_net(design, connections.get("RESET_B"))
        if tied and open_outputs and reset_tied:
            group = re.match(r"spare_g(\d+)_", name)
            spares[name] = {"kind": kind, "master": master, "group": int(group.group(1)) if group else -1}
    return spares


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------
def db_name(name):
    return eco_patch.database_name(verilog_name(name) if not name.startswith("\\") else name)


class Places:
    def __init__(self, def_path, lef_paths):
        self.lef = layout_module.Lef(lef_paths)
        self.layout = layout_module.Def(def_path, self.lef)
        self.cover = None
        self.points = {}

    def pin_point(self, instance, pin):
        key = (instance, pin)
        if key not in self.points:
            self.points[key] = self.find_pin_point(instance, pin)
        return self.points[key]

    def find_pin_point(self, instance, pin):
        name = db_name(instance)
        if name not in self.layout.components:
            fail(f"instance {name} is not in the layout")
        shapes = [rect for layer, rect in self.layout.instance_shapes(name, pin) if layer == "Metal1"]
        if not shapes:
            fail(f"{name}/{pin} has no Metal1 pin shape")
        rect = max(shapes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
        return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)

    def pin_shapes(self, instance, pin):
        return [rect for layer, rect in self.layout.instance_shapes(db_name(instance), pin) if layer == "Metal1"]

    def build_cover(self):
        """Metal1 and Metal2 shapes of every net, in buckets."""
        self.cover = {}
        widths = {name: self.lef.layers[name]["width"] for name in COVER_LAYERS}
        for net, entry in self.layout.nets.items():
            for number, wire in enumerate(entry["wires"]):
                shapes = []
                if wire[0] == "wire" and wire[1] in COVER_LAYERS:
                    (x1, y1, e1), (x2, y2, e2) = wire[3], wire[4]
                    half = widths[wire[1]] / 2
                    shapes.append((wire[1], (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
                elif wire[0] == "rect" and wire[1] in COVER_LAYERS:
                    shapes.append((wire[1], wire[3]))
                elif wire[0] == "via":
                    x, y = wire[2]
                    for layer, rect in self.layout.via_shapes(wire[1]):
                        if layer in COVER_LAYERS:
                            shapes.append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
                for layer, rect in shapes:
                    for bx in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
                        for by in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                            self.cover.setdefault((bx, by), []).append((net, layer, rect, number))

    def cell_box(self, instance):
        master, x, y, orient, _ = self.layout.components[db_name(instance)]
        width, height = self.lef.macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def wire_shapes(self, item):
        if item[0] == "wire":
            (x1, y1, _), (x2, y2, _) = item[3], item[4]
            half = self.lef.layers[item[1]]["width"] / 2
            return [(item[1], (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]
        if item[0] == "rect":
            return [(item[1], item[3])]
        x, y = item[2]
        return [(layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])) for layer, rect in self.layout.via_shapes(item[1])]

    def kept_after(self, net, lost):
        """Indices of a net's wiring items that stay once the lost pins are cut
        off: dead ends back to the nearest branch or remaining pin go."""
        entry = self.layout.nets.get(net)
        if entry is None:
            return set()
        items = entry["wires"]
        key = lambda x, y: (round(x * 1000), round(y * 1000))
        points = {}
        for item in items:
            if item[0] == "wire":
                for x, y, _ in item[3:5]:
                    points.setdefault(item[1], set()).add(key(x, y))
            elif item[0] == "via":
                for layer, _ in self.layout.via_shapes(item[1]):
                    if layer in self.lef.layers and self.lef.layers[layer]["type"] == "ROUTING":
                        points.setdefault(layer, set()).add(key(*item[2]))
        edges = []
        for number, item in enumerate(items):
            if item[0] == "wire":
                (x1, y1), (x2, y2) = key(*item[3][:2]), key(*item[4][:2])
                stops = sorted({point for point in points[item[1]]
                                if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)
                                and (point[0] == x1 == x2 or point[1] == y1 == y2)})
                for first, second in zip(stops, stops[1:] or stops):
                    edges.append((number, (item[1], *first), (item[1], *second)))
            elif item[0] == "via":
                layers = [layer for layer, _ in self.layout.via_shapes(item[1])
                          if layer in self.lef.layers and self.lef.layers[layer]["type"] == "ROUTING"]
                if len(layers) == 2:
                    edges.append((number, (layers[0], *key(*item[2])), (layers[1], *key(*item[2]))))
        adjacent = {}
        for index, (_, first, second) in enumerate(edges):
            adjacent.setdefault(first, []).append((index, second))
            adjacent.setdefault(second, []).append((index, first))
        anchored = set()
        for instance, pin in entry["connections"]:
            if (instance, pin) in lost or instance == "PIN":
                continue
            for layer, rect in self.layout.instance_shapes(instance, pin):
                box = tuple(round(value * 1000) for value in rect)
                anchored |= {node for node in adjacent if node[0] == layer and
                             box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]}
        removed = set()
        queue = [node for node in adjacent if node not in anchored]
        while queue:
            node = queue.pop()
            links = [(index, other) for index, other in adjacent[node] if index not in removed]
            if node in anchored or len(links) > 1:
                continue
            for index, other in links:
                removed.add(index)
                queue.append(other)
        gone = {edges[index][0] for index in removed} - {edges[index][0] for index in range(len(edges)) if index not in removed}
        return set(range(len(items))) - gone

    def covering(self, rect, allowed, trimmed=None):
        """Nets other than allowed whose Metal1 or Metal2 shapes overlap rect.
        For the nets in trimmed only the shapes that stay count."""
        trimmed = trimmed or {}
        found = set()
        for bx in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for by in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                for net, layer, shape, number in self.cover.get((bx, by), []):
                    if net in allowed:
                        continue
                    if net in trimmed and number not in trimmed[net]:
                        continue
                    if shape[0] < rect[2] and shape[2] > rect[0] and shape[1] < rect[3] and shape[3] > rect[1]:
                        found.add((net, layer))
        return found


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# --------------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------------
def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


class Mapping:
    """Spares for the change's gates and flop, placed at the median of what
    they connect, with buf_2 repeaters on connections beyond reach."""

    def __init__(self, change, design, places, reach, slacks=None):
        self.slacks = slacks
        self.change = change
        self.design = design
        self.places = places
        self.reach = reach
        self.spares = free_spares(design)
        self.free = len(self.spares)
        self.used = {}
        self.added_loads = {}
        self.connections = []
        self.rows = []
        self.repeaters = []
        self.repeated = {}
        self.eco_points = {}
        self.clear_buffers = {}
        self.spare_register = next(name for name, entry in change.registers.items() if entry["kind"] == "spare")
        self.nodes = {gate["name"]: gate for gate in change.gates}
        self.nodes[self.spare_register] = {"name": self.spare_register, "kind": "flop", "pins": {},
                                           "near": change.registers[self.spare_register].get("near"),
                                           "line": "register"}

    # sources and loads
    def existing(self, source):
        """Candidate nets of a net:, q: or d: source of the frozen netlist."""
        kind, name = source.split(":", 1)
        if kind == "net":
            for net in (name, "\\" + name + " "):
                if net in self.design.netlist.driver:
                    return self.design.copies(net)
            fail(f"no net {name} in the frozen netlist")
        if kind == "q":
            return self.design.copies(self.design.pin_net(self.design.instance(name), "Q"))
        return [self.design.pin_net(self.design.instance(name), "D")]

    def driver_node(self, source):
        kind, name = source.split(":", 1)
        if kind == "gate":
            return name
        if kind == "q" and name == self.spare_register:
            return name
        return None

    def output_pin(self, node):
        kind = self.nodes[node]["kind"]
        return "Q" if kind == "flop" else SPARE_OUTPUT.get(SPARE_TYPES[kind], "Y")

    def loads_of(self, node):
        loads = []
        for other in self.change.gates:
            for pin, source in other["pins"].items():
                if self.driver_node(source) == node:
                    loads.append((other["name"], pin))
        for register, source in self.change.next_state.items():
            if self.driver_node(source) == node:
                loads.append((register, "D"))
        return loads

    def net_points(self, net):
        if net.startswith("eco_"):
            return self.eco_points[net]
        points = []
        driver = self.design.netlist.driver.get(net)
        pins = ([driver] if driver else []) + self.design.netlist.loads.get(net, [])
        for instance, pin in pins:
            if db_name(instance) in self.places.layout.components:
                points.append(self.places.pin_point(instance, pin))
        if not points:
            fail(f"net {plain(net)} has no placed pin")
        return points

    def has_slack(self, net):
        """A copy whose paths keep the margins plus what a load costs."""
        if self.slacks is None:
            return True
        name = db_name(plain(net))
        if name not in self.slacks:
            fail(f"no slack for the candidate net {plain(net)}")
        setup, hold = self.slacks[name]
        return (setup is None or setup >= SETUP_FLOOR) and (hold is None or hold >= HOLD_FLOOR)

    def room(self, net, extra=1):
        return len(self.design.loads(net)) + self.added_loads.get(net, 0) + extra <= MAX_LOADS

    def nearest_net(self, source, point):
        """The copy of an existing source nearest a point, with room for a load,
        repeater outputs of earlier taps included."""
        options = []
        for net in self.existing(source):
            if not self.room(net) or not self.has_slack(net):
                continue
            options.append((min(distance(point, other) for other in self.net_points(net)), net))
        for net, points in self.repeated.get(source, []):
            if self.added_loads.get(net, 0) < MAX_LOADS:
                options.append((min(distance(point, other) for other in points), net))
        if not options:
            fail(f"every copy of {source} already drives {MAX_LOADS} loads")
        return min(options)

    # placement
    def fixed_point(self, register):
        return self.places.pin_point(self.design.instance(register), "D")

    def estimate(self):
        """Median places of the nodes, from what they connect."""
        fixed = []
        for gate in self.change.gates:
            for source in gate["pins"].values():
                if not source.startswith("gate:") and self.driver_node(source) is None:
                    fixed.append(self.net_points(self.existing(source)[0])[0])
        for register, entry in self.change.registers.items():
            if entry["kind"] == "frozen":
                fixed.append(self.fixed_point(register))
        start = (median([point[0] for point in fixed]), median([point[1] for point in fixed]))
        place = {node: start for node in self.nodes}
        for _ in range(30):
            for node, entry in self.nodes.items():
                points = []
                for source in entry["pins"].values():
                    driver = self.driver_node(source)
                    if driver:
                        points.append(place[driver])
                        continue
                    net = self.nearest_net(source, place[node])[1]
                    points.append(min(self.net_points(net), key=lambda other: distance(other, place[node])))
                for load, pin in self.loads_of(node):
                    if load in self.nodes:
                        points.append(place[load])
                    else:
                        points.append(self.fixed_point(load))
                if node == self.spare_register:
                    points += [place[driver] for driver in [self.driver_node(self.change.next_state[node])]]
                place[node] = (median([point[0] for point in points]), median([point[1] for point in points]))
            # A node named beside a net or another node stands there
            for node, entry in self.nodes.items():
                near = entry.get("near")
                if not near:
                    continue
                driver = self.driver_node(near)
                if near.startswith("gate:") or driver:
                    place[node] = place[driver or near.split(":", 1)[1]]
                else:
                    net = self.existing(near)[0]
                    driver_pin = self.design.netlist.driver.get(net)
                    place[node] = self.places.pin_point(*driver_pin) if driver_pin and near[0] != "d" else \
                        self.net_points(net)[0]
        return place

    def covered(self, spare, pins, nets):
        """Other nets' Metal1 and Metal2 shapes on the pins that the change uses.
        The group's own ties do not count: a tie line runs over the pins of the
        group, and the routing stage routes one again within the group where it
        still covers an input that it lost (tie_covers lists them)."""
        found = set()
        group = re.match(r"(spare_g\d+_)", spare).group(1)
        for pin in pins:
            allowed = set(db_name(plain(net)) for net in nets if net)
            net = self.design.pin_net(spare, pin)
            if net and not is_tie_net(self.design, net):
                allowed.add(db_name(plain(net)))
            for rect in self.places.pin_shapes(spare, pin):
                found |= {(net, layer) for net, layer in self.places.covering(rect, allowed)
                          if not re.match(group + r"(low|high)_\d+$", net)}
        return found

    def tie_covers(self, spare, pins):
        """Ties of the group that still lie over a used pin once the pieces to
        the used inputs are cut off."""
        lost = {}
        for pin in pins:
            net = self.design.pin_net(spare, pin)
            if net and is_tie_net(self.design, net):
                lost.setdefault(db_name(plain(net)), set()).add((db_name(spare), pin))
        group = re.match(r"(spare_g\d+_)", spare).group(1)
        covering = set()
        for pin in pins:
            for rect in self.places.pin_shapes(spare, pin):
                for net, layer in self.places.covering(rect, set()):
                    if re.match(group + r"(low|high)_\d+$", net):
                        kept = self.places.kept_after(net, lost.get(net, set()))
                        if self.places.covering(rect, set(), {net: kept}) & {(net, layer)}:
                            covering.add(net)
        return covering

    def ranked(self, kind, point, pin, test=None, count=None):
        """Free spares of a type by distance from a point, clear of covered pins."""
        ranked = sorted((distance(point, self.places.pin_point(name, pin)), name)
                        for name, spare in self.spares.items() if spare["kind"] == kind and name not in self.used)
        found = []
        for _, name in ranked:
            if test is not None and not test(name):
                continue
            found.append(name)
            if count and len(found) == count:
                break
        return found

    def place_nodes(self):
        self.place = self.estimate()
        self.spare_of = {}
        self.cover_rejects = {}
        reset_register = self.change.registers[self.spare_register]["reset_as"]
        reset_net = self.design.pin_net(self.design.instance(reset_register), "RESET_B")
        leaves = [net for net in self.design.copies(reset_net)
                  if any(pin == "RESET_B" for _, pin in self.design.netlist.loads.get(net, []))]

        def reset_leaf(name):
            point = self.places.pin_point(name, "RESET_B")
            options = sorted((min(distance(point, other) for other in self.net_points(net)), net)
                             for net in leaves if self.room(net))
            return options[0] if options and options[0][0] <= self.reach["flop"] else None

        rejected = [0]

        def usable_flop(name):
            if "clk_core" not in (self.design.pin_net(name, "CLK") or "") or reset_leaf(name) is None:
                return False
            if self.covered(name, ["D", "RESET_B"], []):
                rejected[0] += 1
                return False
            return True

        flops = self.ranked("flop", self.place[self.spare_register], "D", usable_flop, 1)
        if not flops:
            fail("no free clk_core spare flop with a reset leaf in reach and clear pins")
        flop = flops[0]
        self.spare_of[self.spare_register] = flop
        self.cover_rejects[self.spare_register] = rejected[0]
        self.used[flop] = {"role": self.spare_register, "kind": "flop", "pins": ["D", "Q", "RESET_B"]}
        span, leaf = reset_leaf(flop)
        self.connect(flop, "RESET_B", leaf)
        self.reset_row = {"spare": flop, "net": plain(leaf), "distance": round(span, 1)}

    # wiring
    def connect(self, instance, pin, net):
        self.connections.append((instance, pin, net))
        if pin not in ("X", "Y", "Q", "Q_N"):
            self.added_loads[net] = self.added_loads.get(net, 0) + 1

    def buffer_clear(self, name):
        if name not in self.clear_buffers:
            self.clear_buffers[name] = not self.covered(name, ["A", "X"], [])
        return self.clear_buffers[name]

    def repeat(self, tap_points, tap_reach, target, target_reach, label, first_net, commit=True, taken=None):
        """The fewest buf_2 repeaters, then the shortest, from a net whose pins
        are tap_points to a pin at target. Returns the net that reaches the
        target and the chain; without commit only the chain that it would take."""
        taken = set() if taken is None else taken
        if min(distance(target, point) for point in tap_points) <= target_reach:
            return first_net, []
        buffer_reach = self.reach["buf"]
        finishing = min(target_reach, buffer_reach)
        buffers = [name for name, spare in self.spares.items()
                   if spare["kind"] == "buf" and name not in self.used and name not in taken and self.buffer_clear(name)]
        inputs = {name: self.places.pin_point(name, "A") for name in buffers}
        outputs = {name: self.places.pin_point(name, "X") for name in buffers}
        best = {}
        queue = []
        for name in buffers:
            span = min(distance(inputs[name], point) for point in tap_points)
            if span <= min(tap_reach, buffer_reach):
                best[name] = (1, span, None)
                heapq.heappush(queue, (1, span, name))
        end = None
        while queue:
            count, length, name = heapq.heappop(queue)
            if best[name][:2] != (count, length):
                continue
            if distance(outputs[name], target) <= finishing:
                end = name
                break
            if count >= MAX_CHAIN:
                continue
            for other in buffers:
                if other in best and best[other][0] <= count + 1:
                    continue
                span = distance(outputs[name], inputs[other])
                if span > buffer_reach:
                    continue
                entry = (count + 1, length + span, name)
                if other not in best or entry[:2] < best[other][:2]:
                    best[other] = entry
                    heapq.heappush(queue, (count + 1, length + span, other))
        if end is None:
            if not commit:
                return None, None
            fail(f"{label}: no chain of buf_2 spares reaches {target[0]:.1f}, {target[1]:.1f} from "
                 f"{min(distance(target, point) for point in tap_points):.1f} um")
        names = []
        while end is not None:
            names.append(end)
            end = best[end][2]
        names.reverse()
        chain = []
        net = first_net
        points = tap_points
        for name in names:
            span = min(distance(inputs[name], point) for point in points)
            taken.add(name)
            output_net = f"eco_{label}_r{len(chain) + 1}"
            chain.append({"spare": name, "tap": plain(net), "distance": round(span, 1)})
            if commit:
                self.used[name] = {"role": f"{label} repeater {len(chain)}", "kind": "buf", "pins": ["A", "X"]}
                self.connect(name, "A", net)
                self.connect(name, "X", output_net)
                self.eco_points.setdefault(net, []).append(inputs[name])
                self.eco_points[output_net] = [outputs[name]]
            net = output_net
            points = [outputs[name]]
        return net, chain

    def input_taps(self, node, spare, commit):
        """Taps of a spare's inputs on existing nets; the cost counts repeaters first."""
        entry = self.nodes[node]
        cost = 0.0
        taken = set()
        for pin, source in entry["pins"].items():
            target = self.places.pin_point(spare, pin)
            driver = self.driver_node(source)
            if driver is not None:
                if driver not in self.spare_of:
                    continue
                # From a spare chosen before
                driver_spare = self.spare_of[driver]
                output_point = self.places.pin_point(driver_spare, self.output_pin(driver))
                net = self.design.pin_net(driver_spare, "Q") if driver == self.spare_register else f"eco_{driver}"
                label = f"{driver}_to_{node}".replace(".", "_").replace("[", "_").replace("]", "")
                reached, chain = self.repeat([output_point], self.reach[self.nodes[driver]["kind"]], target,
                                             self.reach[entry["kind"]], label, net, commit, taken)
                if chain is None:
                    self.why = f"{pin} from {driver} at {distance(output_point, target):.1f} um"
                    return None
                cost += 1000.0 * len(chain) + distance(output_point, target)
                if commit:
                    self.connect(spare, pin, reached)
                    self.linked.add((driver, node, pin))
                    self.taps.append({"node": node, "spare": spare, "pin": pin, "net": plain(net),
                                      "distance": round(distance(output_point, target), 1), "repeaters": chain})
                continue
            span, net = self.nearest_net(source, target)
            label = f"{node}_{pin.lower()}"
            reached, chain = self.repeat(self.net_points(net), self.reach["buf"], target, self.reach[entry["kind"]],
                                         label, net, commit, taken)
            if chain is None:
                self.why = f"{pin} from {plain(net)} at {span:.1f} um"
                return None
            cost += 1000.0 * len(chain) + span
            if commit:
                self.repeated.setdefault(source, []).extend(
                    (f"eco_{label}_r{index + 1}", self.eco_points[f"eco_{label}_r{index + 1}"])
                    for index in range(len(chain)))
                self.connect(spare, pin, reached)
                self.taps.append({"node": node, "spare": spare, "pin": pin, "net": plain(net),
                                  "distance": round(span, 1), "repeaters": chain})
        # Output toward its loads: a far one needs a free repeater within reach
        output_point = self.places.pin_point(spare, self.output_pin(node))
        for load, pin in self.loads_of(node):
            point = self.fixed_point(load) if load not in self.nodes else self.place[load]
            span = distance(output_point, point)
            cost += span
            if span > self.reach[entry["kind"]] and not any(
                    distance(output_point, self.places.pin_point(name, "A")) <= self.reach[entry["kind"]]
                    for name, other in self.spares.items()
                    if other["kind"] == "buf" and name not in self.used and name not in taken
                    and self.buffer_clear(name)):
                self.why = f"output toward {load} at {span:.1f} um has no free repeater in reach"
                return None
        return cost

    def wire(self):
        self.taps = []
        self.linked = set()
        candidates = 12
        for gate in self.change.gates:
            node = gate["name"]
            master = SPARE_TYPES[gate["kind"]]
            pins = list(gate["pins"]) + [SPARE_OUTPUT.get(master, "Y")]
            rejected = [0]

            def clear(name):
                if self.covered(name, pins, []):
                    rejected[0] += 1
                    return False
                return True

            best = None
            for spare in self.ranked(gate["kind"], self.place[node], pins[-1], clear, candidates):
                cost = self.input_taps(node, spare, commit=False)
                if cost is not None and (best is None or cost < best[0]):
                    best = (cost, spare)
            if best is None:
                fail(f"gate {node}: none of the {candidates} nearest free {gate['kind']} spares near "
                     f"(chosen so far: {', '.join(f'{key} {value}' for key, value in self.spare_of.items())}) "
                     f"{self.place[node][0]:.1f}, {self.place[node][1]:.1f} can reach its nets (last: {self.why})")
            spare = best[1]
            self.spare_of[node] = spare
            self.cover_rejects[node] = rejected[0]
            self.used[spare] = {"role": node, "kind": gate["kind"], "pins": pins}
            self.input_taps(node, spare, commit=True)
        self.spare_of[self.spare_register] = self.spare_of.pop(self.spare_register)
        for node in self.nodes:
            spare = self.spare_of[node]
            output = self.output_pin(node)
            output_point = self.places.pin_point(spare, output)
            net = self.design.pin_net(spare, "Q") if node == self.spare_register else f"eco_{node}"
            if node != self.spare_register:
                self.connect(spare, output, net)
            for load, pin in self.loads_of(node):
                if (node, load, pin) in self.linked:
                    continue
                if load in self.nodes:
                    load_spare = self.spare_of[load]
                    target = self.places.pin_point(load_spare, pin)
                    load_reach = self.reach[self.nodes[load]["kind"]]
                else:
                    load_spare = self.design.instance(load)
                    target = self.fixed_point(load)
                    load_reach = self.reach["flop"]
                span = distance(output_point, target)
                label = f"{node}_to_{load.split('.')[-1]}".replace("[", "_").replace("]", "")
                reached, chain = self.repeat([output_point], self.reach[self.nodes[node]["kind"]], target,
                                             load_reach, label, net)
                self.connect(load_spare, pin, reached)
                self.taps.append({"node": load, "spare": load_spare, "pin": pin, "net": plain(net),
                                  "distance": round(span, 1), "repeaters": chain})


# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------
def edit_netlist(path, out_path, connections):
    text = open(path).read()
    new_nets = sorted({net for _, _, net in connections if net.startswith("eco_")})
    for instance, pin, net in connections:
        head = re.escape(verilog_name(instance).rstrip()) + (r"\s" if instance.startswith("\\") else r"\s*")
        match = re.search(r"\n\s*\w+\s+" + head + r"\s*\((.*?)\);", text, re.S)
        if not match:
            fail(f"instance {instance} is not in {path}")
        body = match.group(1)
        target = verilog_name(net)
        pattern = r"\." + pin + r"\((\\\S+\s|[^()\s]*)\s*\)"
        if re.search(pattern, body):
            body = re.sub(pattern, lambda _: f".{pin}({target})", body, count=1)
        else:
            body = body.rstrip() + f",\n    .{pin}({target})"
        text = text[:match.start(1)] + body + text[match.end(1):]
    declarations = "".join(f" wire {net};\n" for net in new_nets)
    position = text.index(";", text.index("module")) + 1
    text = text[:position] + "\n" + declarations + text[position:]
    open(out_path, "w").write(text)


def tcl_list(item):
    return "{" + " ".join("{" + db_name(plain(word)) + "}" if not word.startswith("eco_") else word
                          for word in item) + "}"


def write_candidates(change, design, path):
    mapping = Mapping.__new__(Mapping)
    mapping.change, mapping.design = change, design
    mapping.spare_register = next(name for name, entry in change.registers.items() if entry["kind"] == "spare")
    nets = set()
    for gate in change.gates:
        for source in gate["pins"].values():
            kind, name = source.split(":", 1)
            if kind == "gate" or (kind == "q" and name == mapping.spare_register):
                continue
            nets.update(mapping.existing(source))
    with open(path, "w") as out:
        for net in sorted(nets):
            out.write(db_name(plain(net)) + "\n")
    print(f"eco_spare: {len(nets)} candidate nets in {path}")


def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            fail(f"{path}: cannot read '{line.strip()}'")
        slacks[words[0]] = tuple(None if word == "-" else float(word) for word in words[1:])
    return slacks


def keep_frozen(args):
    """Outputs of a change that connects nothing: no candidate net, no
    connection, and the frozen netlist as the changed one."""
    if args.candidates:
        open(args.candidates, "w").close()
        print(f"eco_spare: the change connects nothing, 0 candidate nets in {args.candidates}")
        return
    if not (args.out_netlist and args.out_connections and args.out_used and args.out_json):
        fail("a mapping needs the four outputs")
    shutil.copyfile(args.netlist, args.out_netlist)
    with open(args.out_connections, "w") as out:
        out.write("# Generated by scripts/eco_spare.py from " + args.change + "\n")
        out.write("set eco_connections {\n}\n")
    with open(args.out_used, "w") as out:
        out.write("# Spares that the change uses, generated by scripts/eco_spare.py from " + args.change + "\n")
    json.dump({"spares": {}, "reset": None, "taps": [], "place": {}, "used": {}, "connections": [], "tapped": [],
               "losing": [], "new_nets": [], "ties_over_used_pins": [], "rerouted": 0, "loads": {}},
              open(args.out_json, "w"), indent=1)
    print("eco_spare: nets to route: 0 (0 new, 0 tapped, 0 losing a pin)")
    print(f"eco_spare: PASS: 0 connections, {args.out_netlist} is the frozen netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--netlist", required=True, help="the frozen final netlist")
    parser.add_argument("--def", dest="def_file", help="the frozen final DEF")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--reach")
    parser.add_argument("--candidates", help="write the nets that the change may tap, and stop")
    parser.add_argument("--slacks", help="setup and hold slack through each candidate net")
    parser.add_argument("--out-netlist")
    parser.add_argument("--out-connections")
    parser.add_argument("--out-used")
    parser.add_argument("--out-json")
    args = parser.parse_args()

    change = Change(args.change)
    if change.empty:
        keep_frozen(args)
        return
    library = eco_patch.read_liberty(args.lib)
    design = Design(args.netlist, library)
    if args.candidates:
        write_candidates(change, design, args.candidates)
        return
    if not (args.def_file and args.lef and args.reach and args.slacks and args.out_netlist and args.out_connections
            and args.out_used and args.out_json):
        fail("a mapping needs --def, --lef, --reach, --slacks and the four outputs")
    slacks = read_slacks(args.slacks)
    places = Places(args.def_file, args.lef)
    places.build_cover()
    reach = json.load(open(args.reach))

    # Groups hold only the types of their release, so a change in others stops here
    held = sorted(kind for kind, value in reach.items() if isinstance(value, (int, float)))
    missing = sorted({gate["kind"] for gate in change.gates} - set(held))
    if missing:
        fail(f"{args.reach} has no reach for {', '.join(missing)}; the spare groups hold {', '.join(held)}")

    mapping = Mapping(change, design, places, reach, slacks)
    mapping.place_nodes()
    mapping.wire()

    for net, added in mapping.added_loads.items():
        total = len(design.loads(net)) + added
        if total > MAX_LOADS:
            fail(f"{plain(net)} would drive {total} loads")

    edit_netlist(args.netlist, args.out_netlist, mapping.connections)
    with open(args.out_connections, "w") as out:
        out.write("# Generated by scripts/eco_spare.py from " + args.change + "\n")
        out.write("set eco_connections {\n")
        for item in mapping.connections:
            out.write("    " + tcl_list(item) + "\n")
        out.write("}\n")
    with open(args.out_used, "w") as out:
        out.write("# Spares that the change uses, generated by scripts/eco_spare.py from " + args.change + "\n")
        for name, entry in sorted(mapping.used.items()):
            out.write(f"{name} {' '.join(entry['pins'])}\n")
    tapped = sorted({plain(net) for _, _, net in mapping.connections if not net.startswith("eco_")})
    ties = sorted({net for spare, entry in mapping.used.items() for net in mapping.tie_covers(spare, entry["pins"])})
    losing = sorted({plain(design.pin_net(instance, pin)) for instance, pin, _ in mapping.connections
                     if design.pin_net(instance, pin)} - set(tapped))
    new_nets = sorted({net for _, _, net in mapping.connections if net.startswith("eco_")})
    json.dump({"spares": mapping.spare_of, "reset": mapping.reset_row, "taps": mapping.taps,
               "place": {node: [round(value, 1) for value in point] for node, point in mapping.place.items()},
               "used": mapping.used, "connections": [[plain(word) for word in item] for item in mapping.connections],
               "tapped": tapped, "losing": losing, "new_nets": new_nets, "ties_over_used_pins": ties,
               "rerouted": len(new_nets) + len(tapped) + len(losing),
               "loads": {plain(net): len(design.loads(net)) + added for net, added in mapping.added_loads.items()}},
              open(args.out_json, "w"), indent=1)

    repeaters = sum(len(tap["repeaters"]) for tap in mapping.taps)
    print(f"eco_spare: {len(mapping.used)} spares of {mapping.free} free: 1 flop, {len(change.gates)} gates "
          f"and {repeaters} repeaters")
    for node, spare in mapping.spare_of.items():
        point = mapping.place[node]
        print(f"  {node:<26} {spare:<28} median place {point[0]:7.1f} {point[1]:7.1f}  "
              f"rejected for covered pins {mapping.cover_rejects[node]}")
    print(f"  reset {mapping.reset_row['spare']}/RESET_B on {mapping.reset_row['net']} at {mapping.reset_row['distance']} um")
    for tap in mapping.taps:
        chain = " ".join(f"{item['spare']}@{item['distance']}" for item in tap["repeaters"])
        print(f"  {tap['node']:<26} {tap['pin']:<7} from {tap['net']:<32} {tap['distance']:7.1f} um  {chain}")
    print(f"eco_spare: nets to route: {len(new_nets) + len(tapped) + len(losing)} ({len(new_nets)} new, "
          f"{len(tapped)} tapped, {len(losing)} losing a pin)")
    print(f"eco_spare: {len(ties)} group ties still lie over a used pin once cut, and the routing stage routes "
          f"again those over a freed input: {' '.join(ties)}")
    print(f"eco_spare: PASS: {len(mapping.connections)} connections")


if __name__ == "__main__":
    main()
