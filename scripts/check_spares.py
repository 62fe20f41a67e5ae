#!/usr/bin/env python3
# ==========================================================================
# check_spares.py: spare cell groups of a layout against the flow
# ==========================================================================

import argparse
import json
import math
import os
import re
import subprocess
import sys

from check_floorplan import tcl_list
from layout import Def, Lef, place as placed_rect
from netlist import CannotRead

TIES = {"tielo": ("sg13g2_tielo", "L_LO"), "tiehi": ("sg13g2_tiehi", "L_HI")}
TIE_CELL = re.compile(r"sg13g2_tie")
GROUP_KINDS = ("plain", "channel", "core", "channel_core", "apb", "control")
REGIONS = (("nw", "n", "ne"), ("w", "c", "e"), ("sw", "s", "se"))
SPARE_NAME = re.compile(r"(spare_g\d{3})_(?:flop_(clk_[a-z]+)|([a-z0-9]+))_(\d+)$")
ACCEPTED_STATUS = ("PLACED", "FIRM", "FIXED")
REGISTER = re.compile(r"sg13g2_\w*df")
CLOCK_REPEATER = re.compile(r"sg13g2_(buf|inv)_")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp")
DATA_REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
MACRO = re.compile(r"RM_IHPSG13_")
ANTENNA = re.compile(r"sg13g2_antenna")
SKIPPED = re.compile(r"sg13g2_(tie|fill_)")
PHYSICAL = re.compile(r"sg13g2_(fill_|decap_)")
REGION_BUCKET_UM = 10.0
SEARCH_BUCKET_UM = 50.0
LISTED = 12
EDGE_UM = 30.0
ROUNDING_UM = 0.0005

parser = argparse.ArgumentParser(description="spare groups: contents, ties, clocks, reach and keep-outs")
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--chains", required=True, help="scan chain file of the build")
parser.add_argument("--reach", required=True, help="reach of each spare type (spare_reach.py --json)")
parser.add_argument("--flow", default="flow/evp")
parser.add_argument("--stage", choices=("placed", "final"), default="final")
parser.add_argument("--places", required=True, help="tiles, crossings and flop grid of the flow (spare_places.txt of the build)")
parser.add_argument("--edits", help="damage the layout as this file says before the checks")
parser.add_argument("--used", help="spares that a change uses, one a line: instance, then the pins it connects")
options = parser.parse_args()


# --------------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------------
SETTINGS = ("spare_margin", "spare_hop", "spare_spread", "spare_legalization", "spare_gates", "spare_flop",
            "spare_kinds", "spare_extra_delay", "spare_tie_fanout", "spare_tie_distance", "spare_crossings", "spare_flop_uw",
            "spare_power_uw", "spare_flop_groups", "scan_out_gate")


def flow_settings(flow):
    keys = " ".join(SETTINGS)
    script = (f"if {{[catch {{\n  source {flow}/config.tcl\n  set out {{}}\n"
              f"  foreach key {{{keys}}} {{ lappend out $key $::design($key) }}\n  puts $out\n}} message]}} {{\n"
              f"  puts stderr $message\n  exit 1\n}}\n")
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        raise CannotRead(f"{flow}/config.tcl: {run.stderr.strip().splitlines()[0] if run.stderr.strip() else 'tclsh failed'}")
    values = tcl_list(run.stdout.strip())
    raw = dict(zip(values[0::2], values[1::2]))
    settings = {}
    try:
        for key in ("margin", "hop", "spread", "legalization"):
            settings[key] = float(raw[f"spare_{key}"])
        settings["fanout"] = int(raw["spare_tie_fanout"])
        settings["tie_distance"] = float(raw["spare_tie_distance"])
        gates = tcl_list(raw["spare_gates"])
        settings["gates"] = [(kind, master, int(count)) for kind, master, count in zip(gates[0::3], gates[1::3], gates[2::3])]
        if not settings["gates"] or len(gates) % 3:
            raise ValueError("spare_gates")
        settings["flop"] = raw["spare_flop"]
        kinds = tcl_list(raw["spare_kinds"])
        settings["kinds"] = {kind: tcl_list(domains) for kind, domains in zip(kinds[0::2], kinds[1::2])}
        settings["extra_delay"] = tcl_list(raw["spare_extra_delay"])
        crossings = tcl_list(raw["spare_crossings"])
        settings["crossings"] = {name: tcl_list(entry)[0] for name, entry in zip(crossings[0::2], crossings[1::2])}
        flop_uw = tcl_list(raw["spare_flop_uw"])
        settings["flop_uw"] = {domain: float(value) for domain, value in zip(flop_uw[0::2], flop_uw[1::2])}
        settings["power_uw"] = float(raw["spare_power_uw"])
        settings["flop_groups"] = [int(value) for value in tcl_list(raw["spare_flop_groups"])]
        settings["scan_out_gate"] = raw["scan_out_gate"]
    except (KeyError, ValueError) as error:
        raise CannotRead(f"{flow}/config.tcl: spare setting {error} not understood")
    settings["halo"] = file_value(f"{flow}/floorplan.tcl", r"set\s+halo\s+([0-9.]+)\s*$")
    settings["pin_edge_gap"] = file_value(f"{flow}/floorplan.tcl", r"set\s+pin_edge_gap\s+([0-9.]+)\s*$")
    stages = os.path.join(os.path.dirname(os.path.normpath(flow)), "stages")
    settings["pad_sites"] = int(file_value(f"{stages}/cts.tcl", r"flow_pad_trunk_cells\s+(\d+)\s*$"))
    return settings


def file_value(path, pattern):
    try:
        with open(path) as handle:
            found = re.search(pattern, handle.read(), re.M)
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    if not found:
        raise CannotRead(f"{path}: no value for /{pattern}/")
    return float(found[1])


def tcl_match(pattern, name):
    """Tcl's string match: * and ? and [...], with backslash quoting."""
    expression, index = "", 0
    while index < len(pattern):
        char = pattern[index]
        if char == "*":
            expression += ".*"
        elif char == "?":
            expression += "."
        elif char == "\\" and index + 1 < len(pattern):
            index += 1
            expression += re.escape(pattern[index])
        elif char == "[" and "]" in pattern[index:]:
            end = pattern.index("]", index)
            expression += "[" + pattern[index + 1:end] + "]"
            index = end
        else:
            expression += re.escape(char)
        index += 1
    return re.fullmatch(expression, name, re.S) is not None


def read_chains(path, domains):
    chains = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRead(f"chain file {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 3 or not words[0].isdigit() or words[1] not in domains:
            raise CannotRead(f"chain file {path} line {number} is not 'chain domain registers'")
        chains.append((int(words[0]), words[1], words[2:]))
    if not chains:
        raise CannotRead(f"chain file {path} holds no chain")
    return chains


def read_reach(path, types, settings):
    """Reach of each type by grid class, the flop grid by groups a flop, and the inputs of the derivation."""
    try:
        with open(path) as handle:
            record = json.load(handle)
    except OSError as error:
        raise CannotRead(f"reach file {path}: {error.strerror}")
    except ValueError:
        raise CannotRead(f"reach file {path} is no JSON")
    classes = record.get("classes")
    if not isinstance(classes, dict) or not classes:
        raise CannotRead(f"reach file {path} has no grid classes")
    reach = {}
    for name, entry in classes.items():
        values = entry.get("reach_um", {}) if isinstance(entry, dict) else {}
        for kind in types:
            if not isinstance(values.get(kind), (int, float)) or values[kind] <= 0:
                raise CannotRead(f"reach file {path} has no reach for {kind} in class {name}")
        reach[name] = {kind: float(values[kind]) for kind in types}
    flops = record.get("flop_grid")
    if not isinstance(flops, dict) or not flops:
        raise CannotRead(f"reach file {path} has no flop grid")
    inputs = record.get("inputs", {})
    mismatched = [key for key in ("margin", "hop", "spread", "legalization")
                  if not isinstance(inputs.get(f"{key}_ns" if key == "margin" else f"{key}_um"), (int, float))
                  or abs(inputs.get(f"{key}_ns" if key == "margin" else f"{key}_um") - settings[key]) > 1e-6]
    return reach, flops, mismatched


# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
class Layout:
    def __init__(self, path, lef):
        self.lef = lef
        self.layout = Def(path, lef)
        self.components = self.layout.components
        self.nets = {name: list(net["connections"]) for name, net in self.layout.nets.items()}
        self.pins = self.layout.pins
        self.rows = self.layout.rows
        for name, (master, *_rest) in self.components.items():
            if master not in lef.macros:
                raise CannotRead(f"no LEF macro {master} for {name}")
        self.index()

    def core(self):
        return self.layout.core()

    def index(self):
        self.net_of = {}
        for name, connections in self.nets.items():
            for connection in connections:
                self.net_of[connection] = name

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        details = self.lef.macros[self.master(instance)]["pins"].get(pin)
        return details["direction"] if details else "INPUT"

    def signal_pins(self, instance, direction):
        return [pin for pin, details in self.lef.macros[self.master(instance)]["pins"].items()
                if details["use"] not in ("POWER", "GROUND") and details["direction"] == direction]

    def is_block(self, instance):
        return self.lef.macros[self.master(instance)]["class"].startswith("BLOCK")

    def placed(self, instance):
        return self.components[instance][1] is not None

    def box(self, instance):
        master, x, y, orient, _status = self.components[instance]
        width, height = self.lef.macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def centre(self, instance):
        x1, y1, x2, y2 = self.box(instance)
        return ((x1 + x2) / 2, (y1 + y2) / 2)

    def pin_side(self, instance):
        """The edge of a placed macro nearest to the centre of its signal pins."""
        master, x, y, orient, _status = self.components[instance]
        macro = self.lef.macros[master]
        centres = [placed_rect(rect, x, y, orient, macro["size"]) for pin in macro["pins"].values()
                   if pin["use"] not in ("POWER", "GROUND") for _layer, rect in pin["shapes"]]
        if not centres:
            raise CannotRead(f"{master} has no signal pin shapes")
        px = sum(rect[0] + rect[2] for rect in centres) / (2 * len(centres))
        py = sum(rect[1] + rect[3] for rect in centres) / (2 * len(centres))
        x1, y1, x2, y2 = self.box(instance)
        return min((("west", px - x1), ("east", x2 - px), ("south", py - y1), ("north", y2 - py)), key=lambda pair: pair[1])[0]

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if instance == "PIN" or self.direction(instance, pin) == "OUTPUT"]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) != "OUTPUT"]

    def ports(self, net):
        return [pin for instance, pin in self.nets.get(net, []) if instance == "PIN"]

    def outputs(self, instance):
        return [self.net_of[(instance, pin)] for pin in self.signal_pins(instance, "OUTPUT") if (instance, pin) in self.net_of]

    def remove(self, instance):
        del self.components[instance]
        for name in self.nets:
            self.nets[name] = [connection for connection in self.nets[name] if connection[0] != instance]
        self.index()


def clock_nets(layout, clocks):
    """Nets from the clock ports through buffers, inverters and clock gates' CLK."""
    found, pending = set(), [layout.pins[port]["net"] for port in clocks]
    while pending:
        net = pending.pop()
        if net is None or net in found:
            continue
        found.add(net)
        for instance, pin in layout.loads(net):
            master = layout.master(instance)
            if CLOCK_REPEATER.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                pending += layout.outputs(instance)
    return found


def is_sink(layout, instance, pin):
    return layout.is_block(instance) or (REGISTER.match(layout.master(instance)) is not None and pin == "CLK")


def trunk_nets(layout, clocks):
    """Clock nets above the leaves: those with a load that is no register clock, macro pin or antenna diode."""
    trunks, seen, pending = set(), set(), [layout.pins[port]["net"] for port in clocks]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.loads(net):
            if is_sink(layout, instance, pin) or ANTENNA.match(layout.master(instance)):
                continue
            trunks.add(net)
            pending += layout.outputs(instance)
    return trunks


def reached(layout, net):
    """Load pins that a net reaches through buffers, inverters and delay cells other than spares."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for port in layout.ports(current):
            found.append(("PIN", port))
        for instance, pin in layout.loads(current):
            if DATA_REPEATER.match(layout.master(instance)) and not instance.startswith("spare_"):
                pending += layout.outputs(instance)
            else:
                found.append((instance, pin))
    return [item for item in found if item != ("PIN", None)]


def read_places(path):
    """The flow's tiles with their grid class, its crossing points and its flop grid."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRead(f"places {path}: {error.strerror}")
    found = re.search(r"tile ([0-9.]+) um, quantile ([0-9.]+), legalization ([0-9.]+) um", lines[0] if lines else "")
    if not found:
        raise CannotRead(f"places {path}: no tile size, quantile and legalization in its first line")
    tiles, crossings, flop_groups = [], [], None
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "tile":
                tiles.append((tuple(float(word) for word in words[1:5]), words[5]))
            elif words[0] == "crossing":
                crossings.append((float(words[1]), float(words[2]), words[3], words[4]))
            elif words[0] == "flops":
                flop_groups = words[1]
            else:
                raise ValueError(line)
        except (ValueError, IndexError):
            raise CannotRead(f"places {path}: cannot read '{line}'")
    if not tiles:
        raise CannotRead(f"places {path}: no tile")
    if flop_groups is None:
        raise CannotRead(f"places {path}: no flop grid")
    size = float(found[1])
    origin = (min(box[0] for box, _name in tiles), min(box[1] for box, _name in tiles))
    index = {(int(round((box[0] - origin[0]) / size)), int(round((box[1] - origin[1]) / size))): name
             for box, name in tiles}
    return {"tile": size, "origin": origin, "index": index, "tiles": tiles, "crossings": crossings,
            "flop_groups": flop_groups}


def class_at(places, x, y):
    """Grid class of the tile that holds a point; a point on the core's far edges belongs to the last tile."""
    size, (x0, y0), index = places["tile"], places["origin"], places["index"]
    column = min(int((x - x0) // size), max(key[0] for key in index))
    row = min(int((y - y0) // size), max(key[1] for key in index))
    return index.get((column, row))


def family(master):
    """A cell without its drive strength, since repair may resize it."""
    return re.sub(r"_\d+$", "", master)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def overlap(first, second):
    """Rectangles that share area; abutting edges do not count, within a rounding of the DEF's units."""
    return (first[0] < second[2] - ROUNDING_UM and second[0] < first[2] - ROUNDING_UM
            and first[1] < second[3] - ROUNDING_UM and second[1] < first[3] - ROUNDING_UM)


# --------------------------------------------------------------------------
# Damage for the self-test
# --------------------------------------------------------------------------
def apply_edits(layout, path, groups, places, flop_master):
    """Edits, one a line: remove class CLASS (every group whose centre lies in a tile of the class),
    untie INSTANCE PIN, connect INSTANCE PIN NET (a net or a port's net), add-flops GROUP DOMAIN COUNT,
    move INSTANCE DX DY (um)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRead(f"edits {path}: {error.strerror}")
    classes = {name for _box, name in places["tiles"]}
    done = []
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[:2] == ["remove", "class"] and len(words) == 3 and words[2] in classes:
            removed = 0
            for group, members in groups.items():
                placed = [member for member in members if layout.placed(member)]
                if not placed:
                    continue
                x = sum(layout.centre(member)[0] for member in placed) / len(placed)
                y = sum(layout.centre(member)[1] for member in placed) / len(placed)
                if class_at(places, x, y) == words[2]:
                    for member in members:
                        layout.remove(member)
                    removed += 1
            done.append(f"removed the {removed} groups in tiles of class {words[2]}")
        elif words[0] == "add-flops" and len(words) == 4 and words[1] in groups and words[3].isdigit():
            anchor = next(member for member in groups[words[1]] if layout.placed(member))
            _master, x, y, orient, status = layout.components[anchor]
            for index in range(int(words[3])):
                name = f"{words[1]}_flop_{words[2]}_{100 + index}"
                layout.components[name] = (flop_master, x, y, orient, status)
                groups[words[1]].append(name)
            done.append(f"added {words[3]} {words[2]} flops to {words[1]}")
        elif words[0] == "move" and len(words) == 4 and words[1] in layout.components and layout.placed(words[1]):
            master, x, y, orient, status = layout.components[words[1]]
            try:
                layout.components[words[1]] = (master, x + float(words[2]), y + float(words[3]), orient, status)
            except ValueError:
                raise CannotRead(f"edits {path}: '{line.strip()}' has no distance in um")
            done.append(f"moved {words[1]} by {words[2]}, {words[3]} um")
        elif words[0] == "untie" and len(words) == 3 and (words[1], words[2]) in layout.net_of:
            net = layout.net_of[(words[1], words[2])]
            layout.nets[net].remove((words[1], words[2]))
            layout.index()
            done.append(f"untied {words[1]}/{words[2]} from {net}")
        elif (words[0] == "connect" and len(words) == 4 and words[1] in layout.components
              and words[2] in layout.lef.macros[layout.master(words[1])]["pins"]
              and (words[3] in layout.nets or words[3] in layout.pins)):
            net = layout.pins[words[3]]["net"] if words[3] in layout.pins else words[3]
            old = layout.net_of.get((words[1], words[2]))
            if old is not None:
                layout.nets[old].remove((words[1], words[2]))
            layout.nets[net].append((words[1], words[2]))
            layout.index()
            done.append(f"connected {words[1]}/{words[2]} to {net}, off {old}")
        else:
            raise CannotRead(f"edits {path}: '{line.strip()}' is no edit of this layout")
    if not done:
        raise CannotRead(f"edits {path} holds no edit")
    return done



# --------------------------------------------------------------------------
# Spares that a change uses
# --------------------------------------------------------------------------
def read_used(path, layout, spares, type_of):
    """Listed spares and the pins to check; with no pin named, every input and the output."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRead(f"used spares {path}: {error.strerror}")
    known, used = set(spares), {}
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        name, pins = words[0], words[1:]
        kind = type_of(name)[0] if name in known else None
        if kind is None or kind in TIES:
            raise CannotRead(f"used spares {path} line {number}: {name} is no spare gate or flop of the layout")
        if name in used:
            raise CannotRead(f"used spares {path} line {number}: {name} is listed twice")
        inputs = layout.signal_pins(name, "INPUT")
        outputs = layout.signal_pins(name, "OUTPUT")
        unknown = [pin for pin in pins if pin not in inputs + outputs]
        if unknown:
            raise CannotRead(f"used spares {path} line {number}: {name} ({layout.master(name)}) has no pin "
                             f"{', '.join(unknown)}")
        if not pins:
            pins = inputs + (["Q"] if kind == "flop" else outputs)
        used[name] = set(pins)
    return used


# --------------------------------------------------------------------------
# Nearest spare of a type
# --------------------------------------------------------------------------
class Grid:
    def __init__(self, points):
        self.buckets = {}
        for point in points:
            self.buckets.setdefault(self.key(*point), []).append(point)
        keys = list(self.buckets) or [(0, 0)]
        self.low = (min(key[0] for key in keys), min(key[1] for key in keys))
        self.high = (max(key[0] for key in keys), max(key[1] for key in keys))

    @staticmethod
    def key(x, y):
        return (int(math.floor(x / SEARCH_BUCKET_UM)), int(math.floor(y / SEARCH_BUCKET_UM)))

    def nearest(self, x, y):
        if not self.buckets:
            return math.inf
        home = self.key(x, y)
        best = math.inf
        ring = 0
        limit = max(abs(home[0] - self.low[0]), abs(home[0] - self.high[0]), abs(home[1] - self.low[1]), abs(home[1] - self.high[1]))
        while ring <= limit:
            for dx in range(-ring, ring + 1):
                for dy in ([-ring, ring] if abs(dx) != ring else range(-ring, ring + 1)):
                    for px, py in self.buckets.get((home[0] + dx, home[1] + dy), ()):
                        distance = abs(px - x) + abs(py - y)
                        if distance < best:
                            best = distance
            if best <= ring * SEARCH_BUCKET_UM:
                break
            ring += 1
        return best


def regions(points):
    """Out-of-reach cells joined into boxes where they lie within two buckets of each other."""
    buckets = {}
    for x, y in points:
        buckets.setdefault((int(x // REGION_BUCKET_UM), int(y // REGION_BUCKET_UM)), []).append((x, y))
    seen, boxes = set(), []
    for start in buckets:
        if start in seen:
            continue
        seen.add(start)
        pending, members = [start], []
        while pending:
            key = pending.pop()
            members += buckets[key]
            for dx in range(-2, 3):
                for dy in range(-2, 3):
                    neighbour = (key[0] + dx, key[1] + dy)
                    if neighbour in buckets and neighbour not in seen:
                        seen.add(neighbour)
                        pending.append(neighbour)
        xs, ys = [x for x, _ in members], [y for _, y in members]
        boxes.append((len(members), min(xs), min(ys), max(xs), max(ys)))
    return sorted(boxes, reverse=True)


# --------------------------------------------------------------------------
# Items
# --------------------------------------------------------------------------
results = []


def item(number, name, faults, figure, details=(), not_run=False):
    results.append({"number": number, "name": name, "faults": faults, "figure": figure, "details": list(details),
                    "not_run": not_run})


def run():
    lef = Lef(options.lef)
    settings = flow_settings(options.flow)
    domains = sorted({domain for flops in settings["kinds"].values() for domain in flops} | set(settings["flop_uw"]))
    gate_types = {kind: master for kind, master, _count in settings["gates"]}
    gate_counts = {kind: count for kind, _master, count in settings["gates"]}
    types = [kind for kind in gate_types if gate_counts[kind]]
    chains = read_chains(options.chains, domains)
    reach, flop_grid, mismatched = read_reach(options.reach, types, settings)
    layout = Layout(options.def_file, lef)
    for port in domains + ["scan_en"]:
        if port not in layout.pins or layout.pins[port]["net"] not in layout.nets:
            raise CannotRead(f"{options.def_file}: no net on port {port}")
    places = read_places(options.places)
    for _box, name in places["tiles"]:
        if name not in reach:
            raise CannotRead(f"places {options.places}: class {name} has no reach")
    if places["flop_groups"] not in flop_grid:
        raise CannotRead(f"places {options.places}: no flop grid of {places['flop_groups']} groups in the reach file")

    # Spares by group
    groups, faults = {}, []
    for name in layout.components:
        if name.startswith("spare_"):
            found = SPARE_NAME.match(name)
            groups.setdefault(found[1] if found else "unnamed", []).append(name)
    edits = apply_edits(layout, options.edits, groups, places, settings["flop"]) if options.edits else []
    groups = {group: [member for member in members if member in layout.components] for group, members in groups.items()}
    groups = {group: members for group, members in groups.items() if members}
    spares = sorted(member for members in groups.values() for member in members)
    if not spares:
        raise CannotRead(f"{options.def_file} holds no spare_* instance")

    def type_of(name):
        found = SPARE_NAME.match(name)
        if not found:
            return None, None
        return ("flop", found[2]) if found[2] else (found[3], None)

    def expected_master(kind):
        if kind == "flop":
            return settings["flop"]
        if kind in TIES:
            return TIES[kind][0]
        return gate_types.get(kind)

    used = read_used(options.used, layout, spares, type_of) if options.used else {}

    # 1 Placed and named
    group_kind = {}
    kinds_found, area, cells, flops_by_domain = {}, 0.0, 0, {domain: 0 for domain in domains}
    for name in spares:
        kind, domain = type_of(name)
        master, *_rest, status = layout.components[name]
        if kind is None:
            faults.append(f"{name}: the name is no spare_gNNN_<type>_<k>")
            continue
        if expected_master(kind) is None or (kind == "flop" and domain not in domains):
            faults.append(f"{name}: no spare type {kind}{' of ' + domain if domain else ''}")
        elif master != expected_master(kind):
            faults.append(f"{name} is {master}, its type {kind} is {expected_master(kind)}")
        if status not in ACCEPTED_STATUS:
            faults.append(f"{name} is {status}")
        width, height = lef.macros[master]["size"]
        area += width * height
        cells += 1
        if kind == "flop" and domain in flops_by_domain:
            flops_by_domain[domain] += 1
    input_count = {kind: len([pin for pin in lef.macros[master]["pins"].values()
                              if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")])
                   for kind, master in gate_types.items() if master in lef.macros}
    for group, members in sorted(groups.items()):
        if group == "unnamed":
            continue
        counts, flops = {}, []
        for member in members:
            kind, domain = type_of(member)
            counts[kind] = counts.get(kind, 0) + 1
            if kind == "flop":
                flops.append(domain)
        extra = counts.get("dly", 0) - gate_counts.get("dly", 0)
        matching = [kind for kind, wanted in settings["kinds"].items()
                    if sorted(wanted) == sorted(flops) and extra == (1 if kind in settings["extra_delay"] else 0)]
        if len(matching) != 1:
            faults.append(f"{group}: flops {sorted(flops)} and {counts.get('dly', 0)} delay cells match no kind of place")
            continue
        kind = matching[0]
        group_kind[group] = kind
        kinds_found[kind] = kinds_found.get(kind, 0) + 1
        wanted = dict(gate_counts)
        if kind in settings["extra_delay"]:
            wanted["dly"] += 1
        # The gates share the fewest tielo cells, and each flop has a tielo and a tiehi of its own
        lows = sum(wanted[gate] * input_count.get(gate, 0) for gate in wanted)
        wanted["tielo"] = math.ceil(lows / settings["fanout"]) + len(flops)
        wanted["tiehi"] = len(flops)
        wanted["flop"] = len(settings["kinds"][kind])
        for gate in sorted(set(wanted) | set(counts)):
            if counts.get(gate, 0) != wanted.get(gate, 0):
                faults.append(f"{group} ({kind}) holds {counts.get(gate, 0)} {gate}, expected {wanted.get(gate, 0)}")
    standard = sum(lef.macros[master]["size"][0] * lef.macros[master]["size"][1]
                   for master, x, *_rest in layout.components.values()
                   if x is not None and lef.macros[master]["class"] == "CORE" and not PHYSICAL.match(master))
    buffers = sum(1 for members in groups.values() for member in members if type_of(member)[0] == "buf")
    figure = (f"{len(groups)} groups ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds_found.items()))}), "
              f"{cells} cells, {area:.0f} um2 ({100 * area / standard:.2f}% of {standard:.0f} um2 of standard cells), "
              f"{buffers} buf_2, flops {', '.join(f'{count} {domain}' for domain, count in flops_by_domain.items())}")
    item(1, "placed_named", faults, figure)

    # 2 Inputs tied
    faults, tie_nets, checked = [], {}, 0
    for name in spares:
        kind, _domain = type_of(name)
        group = SPARE_NAME.match(name)[1] if kind else None
        if kind in TIES:
            net = layout.net_of.get((name, TIES[kind][1]))
            if net:
                tie_nets[net] = (name, group)
            continue
        if kind == "flop":
            pins = [("D", "tielo"), ("RESET_B", "tiehi")]
        elif kind in gate_types:
            pins = [(pin, "tielo") for pin in layout.signal_pins(name, "INPUT")]
        else:
            continue
        for pin, tie in pins:
            if pin in used.get(name, ()):
                continue
            checked += 1
            net = layout.net_of.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} is on no net")
                continue

            # A used spare may tie a pin that the change leaves to either level of its group
            levels = list(TIES) if name in used else [tie]
            drivers = layout.drivers(net)
            good = [(instance, port) for instance, port in drivers for level in levels
                    if re.fullmatch(rf"{group}_{level}_\d+", instance) and port == TIES[level][1]
                    and layout.master(instance) == TIES[level][0]]
            if len(drivers) != 1 or len(good) != 1:
                shown = ", ".join(f"{instance}/{port}" for instance, port in drivers) or "nothing"
                faults.append(f"{name}/{pin} on {net} is driven by {shown}, expected a {' or '.join(levels)} of {group}")
    largest = 0
    for net, (tie, group) in sorted(tie_nets.items()):
        loads = layout.loads(net)
        largest = max(largest, len(loads))
        if len(loads) > settings["fanout"]:
            faults.append(f"{net} of {tie} has {len(loads)} loads, over {settings['fanout']}")
        foreign = [f"{instance}/{pin}" for instance, pin in loads if not instance.startswith(group + "_")]
        if foreign or layout.ports(net):
            faults.append(f"{net} of {tie} reaches {', '.join(foreign + ['port ' + port for port in layout.ports(net)])}")

    # Each input on a stub of its own: a gate's tie stands in the next row
    # and a flop's in its own row, near the pin that it ties, and on a
    # routed layout the tie net stays near that pin
    def pin_centre(instance, pin):
        rects = [rect for _layer, rect in layout.layout.instance_shapes(instance, pin)]
        if not rects:
            raise CannotRead(f"{layout.master(instance)} pin {pin} has no shape")
        return (sum(rect[0] + rect[2] for rect in rects) / (2 * len(rects)),
                sum(rect[1] + rect[3] for rect in rects) / (2 * len(rects)))

    limit = settings["tie_distance"]
    stubs, farthest, routed, strays = 0, 0.0, 0, 0
    for net, (tie, group) in sorted(tie_nets.items()):
        if not layout.placed(tie):
            continue
        tie_row = layout.box(tie)[1]
        height = layout.box(tie)[3] - tie_row
        source = pin_centre(tie, TIES[type_of(tie)[0]][1])
        for instance, pin in layout.loads(net):
            if not instance.startswith(group + "_") or not layout.placed(instance):
                continue
            rows_apart = round(abs(layout.box(instance)[1] - tie_row) / height)
            wanted_apart = 0 if type_of(instance)[0] == "flop" else 1
            if rows_apart != wanted_apart:
                faults.append(f"{instance}/{pin} stands {rows_apart} rows from its tie {tie}, expected {wanted_apart}")
            target = pin_centre(instance, pin)
            distance = abs(target[0] - source[0]) + abs(target[1] - source[1])
            farthest = max(farthest, distance)
            if distance > limit:
                faults.append(f"{instance}/{pin} lies {distance:.1f} um from its tie {tie}, over {limit:g} um")
            stubs += 1
            if options.stage != "final":
                continue
            points = [point for wire in layout.layout.nets.get(net, {}).get("wires", []) if wire[0] == "wire"
                      for point in (wire[3], wire[4])]
            if not points:
                faults.append(f"{net} of {tie} has no routed wire")
                continue
            routed += 1
            away = max(min(abs(point[0] - end[0]) + abs(point[1] - end[1]) for end in (source, target))
                       for point in points)
            if away > limit:
                faults.append(f"{net} of {tie} runs {away:.1f} um from its tie and its pin, over {limit:g} um")
                strays += 1
    figure = (f"{checked} inputs on {len(tie_nets)} tie nets, at most {largest} loads a tie (limit {settings['fanout']}), "
              f"{stubs} stubs from the next row or the flop's own, at most {farthest:.1f} um from tie to pin "
              f"(limit {limit:g} um)")
    if options.stage == "final":
        figure += f", {routed - strays} of {routed} routed tie nets within {limit:g} um of their ends"
    item(2, "inputs_tied", faults, figure)

    # 3 Outputs open, flop Q to the next scan element
    faults = []
    position = {}
    for index, domain, registers in chains:
        for place, register in enumerate(registers):
            position.setdefault(register, []).append((index, domain, place, registers))
    open_pins = 0
    scan_pins = 0
    beyond = {}
    for name in spares:
        kind, _domain = type_of(name)
        if kind in gate_types:
            pins = layout.signal_pins(name, "OUTPUT")
        elif kind == "flop":
            pins = ["Q_N"]
        else:
            continue
        for pin in pins:
            if pin in used.get(name, ()):
                continue
            open_pins += 1
            net = layout.net_of.get((name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                others = [f"{instance}/{port}" for instance, port in layout.nets[net] if (instance, port) != (name, pin)]
                faults.append(f"{name}/{pin} shares {net} with {', '.join(others[:3])}")
        if kind != "flop" or len(position.get(name, [])) != 1:
            continue
        scan_pins += 1
        index, _domain, place, registers = position[name][0]
        net = layout.net_of.get((name, "Q"))
        loads = reached(layout, net) if net else []
        if place + 1 < len(registers):
            wanted = f"{registers[place + 1]}/SCD"
            chained = [load for load in loads if load == (registers[place + 1], "SCD")]
        else:
            wanted = f"the {family(settings['scan_out_gate'])} gate before scan_out[{index}]"
            chained = [load for load in loads if load[0] != "PIN"
                       and family(layout.master(load[0])) == family(settings["scan_out_gate"])
                       and f"scan_out[{index}]" in [port for instance, port in
                                                    sum((reached(layout, output) for output in layout.outputs(load[0])), [])
                                                    if instance == "PIN"]]
        beyond[name] = [load for load in loads if load not in chained]
        good = len(chained) == 1 and ("Q" in used.get(name, ()) or not beyond[name])
        if not good:
            shown = ", ".join(f"{instance}/{pin}" for instance, pin in loads) or "nothing"
            faults.append(f"{name}/Q reaches {shown}, the chain file gives {wanted}")
    item(3, "outputs_open", faults, f"{open_pins} outputs open, {scan_pins} flop outputs to their next scan element")

    # 4 Clock leaf or root, and chain
    flops = [name for name in spares if type_of(name)[0] == "flop"]
    faults = []
    if options.stage == "placed":
        for name in flops:
            domain = type_of(name)[1]
            net = layout.net_of.get((name, "CLK"))
            if net is None or domain not in layout.ports(net):
                faults.append(f"{name}/CLK is on {net}, not on the root net of {domain}")
        item("4a", "clock_leaf", [], "not run at placement: the tree is not built yet", not_run=True)
        item("4a", "clock_root", faults, f"{len(flops) - len(faults)} of {len(flops)} flops on the ungated root net of their domain")
    else:
        trunks = trunk_nets(layout, domains)
        depths = []
        for name in flops:
            domain = type_of(name)[1]
            net = layout.net_of.get((name, "CLK"))
            if net is None:
                faults.append(f"{name}/CLK is on no net")
                continue
            if layout.ports(net):
                faults.append(f"{name}/CLK is on the port net {net}")
                continue
            drivers = layout.drivers(net)
            if len(drivers) != 1 or not layout.master(drivers[0][0]).startswith("sg13g2_buf_"):
                shown = ", ".join(f"{instance}/{pin}" for instance, pin in drivers) or "nothing"
                faults.append(f"{name}/CLK net {net} is driven by {shown}, not by one clock buffer")
                continue
            problem = "the net drives more of the tree and is no leaf" if net in trunks else None
            source, depth, inversions = drivers[0][0], 0, 0
            while problem is None:
                upper = layout.net_of.get((source, "A"))
                depth += 1
                if upper is None or depth > 64:
                    problem = f"the tree breaks at {source}"
                elif layout.ports(upper):
                    if domain not in layout.ports(upper):
                        problem = f"the tree reaches port {layout.ports(upper)[0]}"
                    elif inversions % 2:
                        problem = "the tree inverts the clock"
                    break
                else:
                    above = layout.drivers(upper)
                    master = layout.master(above[0][0]) if len(above) == 1 and above[0][0] != "PIN" else ""
                    if CLOCK_GATE.match(master):
                        problem = f"the tree passes the clock gate {above[0][0]}"
                    elif not CLOCK_REPEATER.match(master):
                        problem = f"the tree reaches {', '.join(f'{instance}/{pin}' for instance, pin in above) or 'no driver'} on {upper}"
                    else:
                        inversions += 1 if INVERTER.match(master) else 0
                        source = above[0][0]
            if problem:
                faults.append(f"{name}/CLK on {net}: {problem}, not the ungated {domain}")
            else:
                depths.append(depth)
        figure = f"{len(depths)} of {len(flops)} flops on ungated leaves of their domain"
        if depths:
            figure += f", {min(depths)} to {max(depths)} buffers from the port"
        item("4a", "clock_leaf", faults, figure)
    faults = []
    for name in flops:
        domain = type_of(name)[1]
        in_chains = position.get(name, [])
        if len(in_chains) != 1:
            faults.append(f"{name} is in {len(in_chains)} chains of the chain file")
        elif in_chains[0][1] != domain:
            faults.append(f"{name} is in chain {in_chains[0][0]} of {in_chains[0][1]}")
        net = layout.net_of.get((name, "SCE"))
        enable, inversions = net, 0
        for _ in range(64):
            if enable is None or layout.ports(enable):
                break
            above = layout.drivers(enable)
            if len(above) != 1 or above[0][0] == "PIN" or not DATA_REPEATER.match(layout.master(above[0][0])):
                enable = None
                break
            inversions += 1 if INVERTER.match(layout.master(above[0][0])) else 0
            enable = layout.net_of.get((above[0][0], "A"))
        if enable is None or "scan_en" not in layout.ports(enable) or inversions % 2:
            faults.append(f"{name}/SCE on {net} is not scan_en")

        # Scan input of a used flop from its chain
        if name in used and len(in_chains) == 1:
            index, _domain, place, registers = in_chains[0]
            if place:
                origin = f"{registers[place - 1]}/Q"
                source = layout.net_of.get((registers[place - 1], "Q"))
            else:
                origin = f"scan_in[{index}]"
                source = layout.pins.get(origin, {}).get("net")
            if source is None or (name, "SCD") not in reached(layout, source):
                faults.append(f"{name}/SCD on {layout.net_of.get((name, 'SCD'))} is not reached from {origin}")
    listed = sorted({register for _index, _domain, registers in chains for register in registers
                     if register.startswith("spare_")} - set(flops))
    if listed:
        faults.append(f"the chain file lists {len(listed)} spare flops that the layout lacks, such as {listed[:3]}")
    item("4b", "scan_chain", faults, f"{len(flops)} flops in a chain of their domain, SCE on scan_en")

    # 5 Off the clock nets
    clocks = clock_nets(layout, domains)
    faults = []
    for name in spares:
        for pin in layout.signal_pins(name, "INPUT") + layout.signal_pins(name, "OUTPUT"):
            net = layout.net_of.get((name, pin))
            if net in clocks and not (type_of(name)[0] == "flop" and pin == "CLK"):
                faults.append(f"{name}/{pin} is on the clock net {net}")
    item(5, "off_clocks", faults, f"{len(clocks)} clock nets, no spare pin on them but the flops' CLK")

    # 6 Reach
    faults, details = [], []
    if mismatched:
        faults.append(f"the reach file was derived with another {', '.join(mismatched)} than the flow's settings")
    flop_entry = flop_grid[places["flop_groups"]]
    flop_reach = float(flop_entry["reach_um"])
    held = types + ["flop"]
    positions = {kind: [] for kind in held}
    for name in spares:
        kind, domain = type_of(name)
        if kind == "flop" and domain != "clk_core":
            continue
        if kind in positions and layout.placed(name):
            positions[kind].append(layout.centre(name))
    grids = {kind: Grid(points) for kind, points in positions.items()}
    targets, skipped, by_class = [], 0, {}
    for name, (master, x, *_rest) in layout.components.items():
        if name.startswith("spare_") or x is None or layout.is_block(name):
            continue
        if SKIPPED.match(master) or lef.macros[master]["class"] != "CORE":
            skipped += 1
            continue
        centre = layout.centre(name)
        grid_class = class_at(places, *centre)
        if grid_class is None:
            faults.append(f"{name} at ({centre[0]:.1f}, {centre[1]:.1f}) lies in no tile of the flow")
            continue
        by_class[grid_class] = by_class.get(grid_class, 0) + 1
        targets.append((name, centre, grid_class))
    tile_counts = {}
    for _box, name in places["tiles"]:
        tile_counts[name] = tile_counts.get(name, 0) + 1
    details.append("class    tiles   cells  " + " ".join(f"{kind:>6}" for kind in held))
    for name in sorted(tile_counts, key=lambda name: reach[name][types[0]]):
        details.append(f"{name:<7} {tile_counts[name]:6d} {by_class.get(name, 0):7d}  "
                       + " ".join(f"{reach[name][kind]:6.0f}" for kind in types) + f" {flop_reach:6.0f}")

    # Each type within its class's reach of every cell
    details.append(f"{'type':<6} {'worst':>7} {'of':>6}  {'out':>6}  worst cell")
    details.append(f"{'':<6} {'um':>7} {'um':>6}  {'cells':>6}")
    out_of_reach = {}
    for kind in held:
        worst, points = (-math.inf, None, 0.0), []
        for name, (x, y), grid_class in targets:
            limit = flop_reach if kind == "flop" else reach[grid_class][kind]
            distance = grids[kind].nearest(x, y)
            worst = max(worst, (distance - limit, name, limit))
            if distance > limit + ROUNDING_UM:
                points.append((x, y))
        out_of_reach[kind] = points
        where = f"{worst[1]} at ({layout.centre(worst[1])[0]:.1f}, {layout.centre(worst[1])[1]:.1f})" if worst[1] else "-"
        details.append(f"{kind:<6} {worst[0] + worst[2]:7.1f} {worst[2]:6.0f}  {len(points):6d}  {where}")
        if points:
            faults.append(f"{kind}: {len(points)} cells beyond its reach")

    core = layout.core()
    for kind, points in out_of_reach.items():
        if not points:
            continue
        boxes = regions(points)
        at_edge = sum(1 for x, y in points if min(x - core[0], y - core[1], core[2] - x, core[3] - y) < EDGE_UM)
        details.append(f"out of reach ({kind}): {len(points)} cells in {len(boxes)} regions, "
                       f"{at_edge} of them within {EDGE_UM:g} um of the core edge")
        for count, x1, y1, x2, y2 in boxes[:LISTED]:
            labels = [f"{class_at(places, (x1 + x2) / 2, (y1 + y2) / 2)} tile"]
            labels += [f"{edge} core edge" for edge, distance in (("west", x1 - core[0]), ("south", y1 - core[1]),
                                                                  ("east", core[2] - x2), ("north", core[3] - y2))
                       if distance < EDGE_UM]
            details.append(f"  {count:6d} cells in ({x1:7.1f} {y1:7.1f}) .. ({x2:7.1f} {y2:7.1f}) um, {', '.join(labels)}")
        if len(boxes) > LISTED:
            details.append(f"  {sum(box[0] for box in boxes[LISTED:]):6d} cells in {len(boxes) - LISTED} smaller regions")
    item(6, "reach", faults, f"{len(targets)} cells against {len(held)} spare types in {len(tile_counts)} grid classes, "
                             f"clk_core flops within {flop_reach:g} um ({skipped} tie, fill and physical cells left out)",
         details)

    # 6b Flops within the power budget, one receiving pair per crossing tile
    faults = []
    power = sum(count * settings["flop_uw"].get(domain, math.inf) for domain, count in flops_by_domain.items())
    if power > settings["power_uw"]:
        faults.append(f"the spare flops cost {power:.0f} uW at the workload, over the budget of {settings['power_uw']:g} uW")
    pairs = {}
    for group, kind in group_kind.items():
        if kind in settings["crossings"].values():
            pairs[kind] = pairs.get(kind, 0) + 1
    for place, kind in settings["crossings"].items():
        tiles = sum(1 for point in places["crossings"] if point[2] == place)
        if tiles < 1:
            faults.append(f"crossing {place} has no tile in the places file")
        if pairs.get(kind, 0) != tiles:
            faults.append(f"{pairs.get(kind, 0)} {kind} groups for the {tiles} tiles of crossing {place}")
    plain_flops = kinds_found.get("core", 0) + kinds_found.get("channel_core", 0)
    details = [f"{count} {domain} at {settings['flop_uw'].get(domain, 0):g} uW" for domain, count in flops_by_domain.items()]
    item("6b", "flop_budget", faults, f"{sum(flops_by_domain.values())} flops, {power:.0f} of {settings['power_uw']:g} uW, "
                                      f"{plain_flops} plain clk_core flops on a grid of one per {places['flop_groups']} "
                                      f"plain groups, {sum(pairs.values())} receiving pairs", details)

    # 7 Keep-outs
    faults, halo, gap = [], settings["halo"], settings["pin_edge_gap"]
    zones, near_pins = [], {}
    macros = [name for name in layout.components if MACRO.match(layout.master(name)) and layout.placed(name)]
    for macro in macros:
        x1, y1, x2, y2 = layout.box(macro)
        edge = layout.pin_side(macro)
        sides = {"west": (x1 - halo, y1, x1, y2), "east": (x2, y1, x2 + halo, y2),
                 "south": (x1 - halo, y1 - halo, x2 + halo, y1), "north": (x1 - halo, y2, x2 + halo, y2 + halo)}
        pin_strips = {"west": (x1 - gap, y1, x1, y2), "east": (x2, y1, x2 + gap, y2),
                      "south": (x1, y1 - gap, x2, y1), "north": (x1, y2, x2, y2 + gap)}
        zones += [(macro, f"{side} halo", zone) for side, zone in sides.items() if side != edge]
        zones.append((macro, f"{edge} pin edge gap", pin_strips[edge]))
        near_pins[macro] = sides[edge]
    ringed = set()
    for name in spares:
        if not layout.placed(name):
            continue
        box = layout.box(name)
        for macro, side, zone in zones:
            if overlap(box, zone):
                faults.append(f"{name} lies in the {side} of {macro}")
        for macro, zone in near_pins.items():
            if overlap(box, zone):
                ringed.add(SPARE_NAME.match(name)[1] if SPARE_NAME.match(name) else name)
    item("7a", "sram_halo", faults, f"{len(macros)} SRAMs, halo {halo:g} um on the edges without pins, "
                                    f"{gap:g} um at the pin edge",
         [f"{len(ringed)} groups lie within {halo:g} um of an SRAM pin edge, where the floorplan places cells"])
    if options.stage == "placed":
        item("7b", "trunk_padding", [], "not run at placement: the tree is not built yet", not_run=True)
    else:
        sites = {layout.lef.sites.get(row[0], (None,))[0] for row in layout.rows}
        if None in sites or len(sites) != 1:
            raise CannotRead("the rows' site width is not one LEF site")
        pad = settings["pad_sites"] * sites.pop()
        trunks = trunk_nets(layout, domains)
        padded = sorted({instance for net in trunks for instance, _pin in layout.nets[net]
                         if instance != "PIN" and not layout.is_block(instance)
                         and ("buf" in layout.master(instance) or "lgcp" in layout.master(instance))})
        faults = []
        spare_boxes = [(name, layout.box(name)) for name in spares if layout.placed(name)]
        rows = {}
        for name, box in spare_boxes:
            rows.setdefault(round(box[1], 3), []).append((name, box))
        for cell in padded:
            box = layout.box(cell)
            zone = (box[0] - pad, box[1], box[2] + pad, box[3])
            for name, spare_box in rows.get(round(box[1], 3), []):
                if name != cell and overlap(spare_box, zone):
                    faults.append(f"{name} lies within {pad:.2f} um of the trunk cell {cell}")
        item("7b", "trunk_padding", faults, f"{len(padded)} clock cells on {len(trunks)} trunk nets, "
                                            f"padding {settings['pad_sites']} sites ({pad:.2f} um) each side")

    # 8 Spares in use
    if options.used:
        used_item(layout, settings, groups, group_kind, spares, used, beyond, type_of)
    return edits


def used_item(layout, settings, groups, group_kind, spares, used, beyond, type_of):
    """Listed spares connected, every other gate and flop free, and what is left."""
    group_of = {member: group for group, members in groups.items() for member in members}

    def tie_net(net):
        drivers = layout.drivers(net)
        return any(instance != "PIN" and TIE_CELL.match(layout.master(instance)) for instance, _pin in drivers)

    def functional_inputs(name):
        if type_of(name)[0] == "flop":
            return ["D", "RESET_B"]
        return layout.signal_pins(name, "INPUT")

    def outputs(name):
        return ["Q", "Q_N"] if type_of(name)[0] == "flop" else layout.signal_pins(name, "OUTPUT")

    def loaded(name, pin):
        if type_of(name)[0] == "flop" and pin == "Q":
            return bool(beyond.get(name))
        net = layout.net_of.get((name, pin))
        return net is not None and any(connection != (name, pin) for connection in layout.nets[net])

    def connections(name):
        """Pins of a spare that leave its ties or drive a load."""
        found = []
        for pin in functional_inputs(name):
            net = layout.net_of.get((name, pin))
            if net is not None and not tie_net(net):
                found.append(f"{pin} on {net}")
        for pin in outputs(name):
            if loaded(name, pin):
                found.append(f"{pin} loaded")
        return found

    # Listed spares
    faults = []
    for name in sorted(used):
        inputs = layout.signal_pins(name, "INPUT")
        for pin in sorted(used[name]):
            net = layout.net_of.get((name, pin))
            if pin in inputs:
                if net is None:
                    faults.append(f"{name}/{pin} is listed but on no net")
                elif not layout.drivers(net):
                    faults.append(f"{name}/{pin} is listed but {net} has no driver")
                elif tie_net(net):
                    faults.append(f"{name}/{pin} is listed but still on the tie net {net}")
            elif not loaded(name, pin):
                faults.append(f"{name}/{pin} is listed but drives nothing{' beyond its chain' if pin == 'Q' else ''}")
        if not connections(name):
            faults.append(f"{name} is listed but still fully tied")

    # Spares in use but not listed
    gates_and_flops = [name for name in spares if type_of(name)[0] not in TIES and type_of(name)[0] is not None]
    taken = set(used)
    for name in gates_and_flops:
        if name in used:
            continue
        found = connections(name)
        if found:
            taken.add(name)
            faults.append(f"{name} is connected ({', '.join(found)}) but not in the used list")

    # Free spares by type, kind of group and place in the core
    details = []
    core = layout.core()
    kinds = [kind for kind in GROUP_KINDS if kind in settings["kinds"]] + sorted(set(settings["kinds"]) - set(GROUP_KINDS))
    types = [kind for kind, _master, _count in settings["gates"]] + ["flop"]
    free = {kind: {} for kind in types}
    totals = {kind: [0, 0] for kind in types}
    for name in gates_and_flops:
        kind = type_of(name)[0]
        totals[kind][0] += 1
        if name in taken:
            totals[kind][1] += 1
            continue
        x, y = layout.centre(name)
        column = min(2, max(0, int(3 * (x - core[0]) / (core[2] - core[0]))))
        row = min(2, max(0, int(3 * (core[3] - y) / (core[3] - core[1]))))
        for key in (group_kind.get(group_of[name], "other"), REGIONS[row][column]):
            free[kind][key] = free[kind].get(key, 0) + 1
    places = [region for line in REGIONS for region in line]
    details.append("free spares by kind of group and by ninth of the core")
    details.append(f"{'type':<6} {'total':>5} {'used':>5} {'free':>5} " + " ".join(f"{kind:>7}" for kind in kinds)
                   + "  " + " ".join(f"{place:>4}" for place in places))
    for kind in types:
        total, taken_count = totals[kind]
        details.append(f"{kind:<6} {total:5d} {taken_count:5d} {total - taken_count:5d} "
                       + " ".join(f"{free[kind].get(group, 0):7d}" for group in kinds)
                       + "  " + " ".join(f"{free[kind].get(place, 0):4d}" for place in places))

    # Used spares and their nets
    if used:
        details.append("used spares")
        details.append(f"{'spare':<32} {'group':<6} {'kind':<8} {'x um':>8} {'y um':>8}  pins")
    for name in sorted(used):
        x, y = layout.centre(name)
        pins = " ".join(f"{pin}={layout.net_of.get((name, pin))}" for pin in sorted(used[name]))
        details.append(f"{name:<32} {group_of[name][6:]:<6} {group_kind.get(group_of[name], '-'):<8} {x:8.1f} {y:8.1f}  {pins}")

    kinds_used = {}
    for name in used:
        kinds_used[type_of(name)[0]] = kinds_used.get(type_of(name)[0], 0) + 1
    shown = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds_used.items())) or "none"
    left = sum(total - taken_count for total, taken_count in totals.values())
    item(8, "used_spares", faults, f"{len(used)} spares listed as used ({shown}), {left} of "
                                   f"{len(gates_and_flops)} gates and flops free", details)


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def show(result):
    verdict = "NOT RUN" if result["not_run"] else "FAIL" if result["faults"] else "PASS"
    print(f"{result['number']!s:<3} {verdict:<7} {result['name']:<14} {result['figure']}")
    for fault in result["faults"][:12]:
        print(f"      {fault}")
    if len(result["faults"]) > 12:
        print(f"      and {len(result['faults']) - 12} more")
    for line in result["details"]:
        print(f"      {line}")


print(f"check_spares: {options.def_file}, stage {options.stage}, flow {options.flow}")
try:
    for line in run():
        print(f"  edit: {line}")
except (CannotRead, KeyError, ValueError, IndexError) as error:
    for result in results:
        show(result)
    print(f"check_spares: FAIL: cannot check: {type(error).__name__ if not isinstance(error, CannotRead) else ''}"
          f"{' ' if not isinstance(error, CannotRead) else ''}{error}")
    sys.exit(1)

for result in results:
    show(result)
failed = [result["name"] for result in results if result["faults"]]
not_run = [result["name"] for result in results if result["not_run"]]
passed = len(results) - len(failed) - len(not_run)
tail = f", {len(not_run)} not run at placement ({', '.join(not_run)})" if not_run else ""
if failed:
    print(f"check_spares: FAIL: {', '.join(failed)}; {passed} items passed{tail}")
    sys.exit(1)
print(f"check_spares: PASS: {passed} items passed{tail}")
