#!/usr/bin/env python3
# ==========================================================================
# power_units.py: workload power by unit, register group and spare
# ==========================================================================

import argparse
import csv
import json
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

from netlist import CannotRead, Netlist, read_lef_pins, read_liberty

CLASSES = ("sequential", "clock", "combinational", "macro")
REPORT_KEYS = {"sequential": "sequential_power_mw", "clock": "clock_power_mw",
               "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
CLASS_TOLERANCE = 0.005
LEAF_FANOUT = 8
FULL_RATE = 0.99
SUPPLY_V = 1.2
UNIT_ORDER = ("u_ingest", "lanes", "u_moments", "u_divider", "u_depth", "u_correct", "u_out_fifo",
              "u_apb", "u_regs", "resets", "spares", "ports")
RESET_UNITS = ("u_core_reset", "u_link_reset", "u_apb_reset")
INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
LANE = re.compile(r"g_lane\[(\d+)\]$")


class Failed(Exception):
    pass


parser = argparse.ArgumentParser(description="power of a sign-off run by unit, register group and spare")
parser.add_argument("run", help="sign-off run folder with power/ and activity/")
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--groups", required=True, help="register groups: name, load source, name patterns")
parser.add_argument("--vcd", required=True, help="workload run on the RTL")
parser.add_argument("--vcd-scope", default="evp_tb.dut")
parser.add_argument("--instances", help="instance power table in place of the run's own")
parser.add_argument("--spef", help="parasitics of the power corner (default: the run's typical SPEF)")
parser.add_argument("--top", default="evp_top")
parser.add_argument("--core-clock", default="clk_core")
parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_link", "clk_apb"])
parser.add_argument("--out", required=True)
parser.add_argument("--spare-limits", nargs=2, type=float, metavar=("MW", "PERCENT"),
                    help="fail where the spares draw more power or take a larger share of the cell area")
args = parser.parse_args()


# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------
def unit_of(instance):
    if instance.startswith("spare_"):
        return "spares"
    if instance.startswith("port_"):
        return "ports"
    if "." not in instance:
        return None
    head = instance.split(".")[0]
    if LANE.match(head):
        return head
    if head in RESET_UNITS:
        return "resets"
    return head


def register_key(instance):
    """RTL name of a flop without its last bit index, as the simulator dumps it."""
    name = instance.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def mw(watts):
    return watts * 1e3


# --------------------------------------------------------------------------
# Inputs of the sign-off run
# --------------------------------------------------------------------------
def read_instances(path):
    try:
        rows = list(csv.reader(open(path), delimiter="\t"))
    except OSError as error:
        raise Failed(f"instance power {path}: {error.strerror}")
    if not rows or tuple(rows[0]) != INSTANCE_COLUMNS:
        raise Failed(f"instance power {path}: header is not {' '.join(INSTANCE_COLUMNS)}")
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(INSTANCE_COLUMNS):
            raise Failed(f"instance power {path}:{number}: {len(row)} columns")
        try:
            values = [float(value) for value in row[2:]]
        except ValueError:
            raise Failed(f"instance power {path}:{number}: a value is not a number")
        table[row[0]] = (row[1], values[0], values[1], values[2], values[3])
    return table


def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        lines = open(path)
    except OSError as error:
        raise Failed(f"activity {path}: {error.strerror}")
    for line in lines:
        match = entry.match(line.rstrip("\n"))
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failed(f"activity {path}: no entries")
    return activity


def read_report(path):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, KeyError, ValueError) as error:
        raise Failed(f"report {path}: {error}")
    missing = [key for key in REPORT_KEYS.values() if key not in figures]
    if missing or "power_mw" not in figures:
        raise Failed(f"report {path}: no {' '.join(missing or ['power_mw'])}")
    return figures


def read_lef_cells(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["CLASS"] and words[1].rstrip(";") == "BLOCK":
                blocks.add(macro)
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, blocks


def read_components(path):
    components = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return components
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            components[words[1].replace("\\", "")] = words[2]
    raise Failed(f"DEF {path}: no COMPONENTS section")


def read_spef_caps(path, nets):
    names, caps = {}, {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in nets:
                    caps[name] = float(words[2]) * 1e-12
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    return caps


def pin_capacitance(paths, cell, pin):
    for path in paths:
        text = open(path).read()
        start = text.find(f"cell (\"{cell}\")")
        if start < 0:
            start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        found = re.search(r"pin\s*\(\"?" + pin + r"\"?\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.eE+-]+)", text[start:])
        if found:
            return float(found.group(1)) * 1e-12
    raise Failed(f"Liberty: no capacitance of {cell}/{pin}")


# --------------------------------------------------------------------------
# Register groups
# --------------------------------------------------------------------------
def read_groups(path, lanes):
    groups = []
    for number, line in enumerate(open(path), start=1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 3 or words[1] not in ("rtl", "none"):
            raise Failed(f"groups {path}:{number}: expected a name, 'rtl' or 'none', and patterns")
        name, source, patterns = words[0], words[1], words[2:]
        span = re.search(r"\{(\d+)-(\d+|lanes)\}", name)
        if span:
            last = lanes - 1 if span.group(2) == "lanes" else int(span.group(2))
            for index in range(int(span.group(1)), last + 1):
                expand = lambda text: re.sub(r"\{\d+-(\d+|lanes)\}|\{n\}", str(index), text)
                groups.append((expand(name), source, [pattern(expand(text)) for text in patterns]))
        else:
            groups.append((name, source, [pattern(text) for text in patterns]))
    names = [group[0] for group in groups]
    repeated = sorted(name for name, count in Counter(names).items() if count > 1)
    if repeated:
        raise Failed(f"groups {path}: repeated {' '.join(repeated)}")
    return groups


def group_flops(groups, flops):
    members = defaultdict(list)
    unplaced, doubled = [], []
    for flop in flops:
        key = register_key(flop)
        found = [name for name, _, patterns in groups if any(p.match(key) for p in patterns)]
        if not found:
            unplaced.append(flop)
        elif len(found) > 1:
            doubled.append(f"{flop} ({' '.join(found)})")
        else:
            members[found[0]].append(flop)
    if unplaced or doubled:
        lines = [f"{len(unplaced)} flops in no group, {len(doubled)} in more than one"]
        lines += [f"  no group: {flop}" for flop in unplaced[:20]]
        lines += [f"  several: {flop}" for flop in doubled[:20]]
        raise Failed("\n".join(lines))
    empty = [name for name, _, _ in groups if name not in members]
    if empty:
        raise Failed(f"groups that take no flop: {' '.join(empty)}")
    return members


# --------------------------------------------------------------------------
# Loads from the RTL workload run
# --------------------------------------------------------------------------
def read_loads(path, scope, clock, keys):
    """Core cycles in which each register of keys takes a new value."""
    stack, codes = [], defaultdict(list)
    clock_code = None
    cycles = defaultdict(set)
    values = {}
    with open(path) as vcd:
        for line in vcd:
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                words = line.split()
                path_name = ".".join(stack)
                if path_name == scope and words[4] == clock:
                    clock_code = words[3]
                if not path_name.startswith(scope + "."):
                    continue
                # An element of an array of single bits is named like a bit of a vector in the netlist
                name = path_name[len(scope) + 1:] + "." + words[4]
                names = {name, re.sub(r"\[\d+\]$", "", name)} if words[2] == "1" else {name}
                found = [key for key in names if key in keys]
                if found:
                    codes[words[3]].extend(found)
            elif line.startswith("$enddefinitions"):
                break
        if clock_code is None:
            raise Failed(f"VCD {path}: no {scope}.{clock}")
        edges = 0
        pending = []
        clock_value = "x"
        dumping = False
        for line in vcd:
            head = line[0]
            if head == "#":
                edges = settle(pending, edges, cycles, clock_code, clock_value, values, codes)
                clock_value = values.get(clock_code, clock_value)
                pending = []
            elif head == "$":
                dumping = line.startswith("$dumpvars") or (dumping and not line.startswith("$end"))
            elif head in "01xz":
                code = line[1:].strip()
                if code == clock_code or code in codes:
                    pending.append((code, head, dumping))
            elif head == "b":
                value, code = line[1:].split()
                if code in codes:
                    pending.append((code, value, dumping))
        edges = settle(pending, edges, cycles, clock_code, clock_value, values, codes)
    seen = {key for names in codes.values() for key in names}
    return cycles, edges, seen


def settle(pending, edges, cycles, clock_code, clock_value, values, codes):
    for code, value, _ in pending:
        if code == clock_code and value == "1" and clock_value == "0":
            edges += 1
    for code, value, dumping in pending:
        if code == clock_code:
            values[code] = value
            continue
        if not dumping and values.get(code) not in (None, value):
            for key in codes[code]:
                cycles[key].add(edges)
        values[code] = value
    return edges


# --------------------------------------------------------------------------
# Netlist structure
# --------------------------------------------------------------------------
def classify(netlist, liberty, blocks, clocks, outputs):
    """Class of every instance, as the power report groups them."""
    kinds = {}
    for name, (cell, _) in netlist.instances.items():
        library = liberty.get(cell)
        if cell in blocks:
            kinds[name] = "macro"
        elif library and (library.flop or library.latch) and not library.clock_gate:
            kinds[name] = "sequential"
        else:
            kinds[name] = "combinational"
    clock_nets = set()
    frontier = []
    for clock in clocks:
        if clock not in netlist.ports:
            raise Failed(f"netlist: no clock port {clock}")
        frontier.append(netlist.net(clock))
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for load in netlist.loads.get(net, []):
            if load[0] != "pin":
                continue
            _, name, pin = load
            cell = netlist.instances[name][0]
            library = liberty.get(cell)
            if kinds[name] in ("sequential", "macro"):
                continue
            if library and library.clock_gate and pin != library.gate_clock_pin:
                continue
            if outputs[name]:
                kinds[name] = "clock"
                frontier.extend(outputs[name])
    return kinds


def pins_by_instance(netlist):
    outputs, inputs = defaultdict(list), defaultdict(list)
    for (name, pin), net in netlist.pin_net.items():
        if netlist.driver.get(net) == ("pin", name, pin):
            outputs[name].append(net)
        else:
            inputs[name].append((pin, net))
    return outputs, inputs


def clock_sinks(netlist, kinds, clock_pins, outputs, sink_of):
    """Register and macro clock pins below every clock cell, by sink name."""
    memo = {}

    def below(net):
        if net in memo:
            return memo[net]
        memo[net] = Counter()
        found = Counter()
        for load in netlist.loads.get(net, []):
            if load[0] != "pin":
                continue
            _, name, pin = load
            if kinds[name] in ("sequential", "macro"):
                if pin in clock_pins.get(netlist.instances[name][0], ()):
                    found[sink_of(name)] += 1
            elif kinds[name] == "clock":
                for out in outputs[name]:
                    found.update(below(out))
        memo[net] = found
        return found

    sys.setrecursionlimit(100000)
    return {name: sum((below(net) for net in outputs[name]), Counter())
            for name, kind in kinds.items() if kind == "clock"}


def attribute_flat(netlist, kinds, outputs):
    """Share of units in each cell without hierarchy, by the first cells with one that its output reaches."""
    memo = {}

    def reach(name):
        if name in memo:
            return memo[name]
        memo[name] = Counter()
        shares = Counter()
        loads = [load for net in outputs[name] for load in netlist.loads.get(net, [])]
        for load in loads:
            if load[0] == "port":
                shares["ports"] += 1.0 / len(loads)
                continue
            unit = unit_of(load[1])
            if unit:
                shares[unit] += 1.0 / len(loads)
            else:
                for key, value in reach(load[1]).items():
                    shares[key] += value / len(loads)
        if not loads:
            shares["ports"] = 1.0
        memo[name] = shares
        return shares

    return {name: reach(name) for name in netlist.instances
            if unit_of(name) is None and kinds[name] == "combinational"}


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------
def write_table(path, header, rows, formats):
    text = [header] + [[fmt.format(value) if isinstance(value, float) else str(value)
                        for fmt, value in zip(formats, row)] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    with open(path, "w") as out:
        for row in text:
            out.write("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                                for column, (cell, width) in enumerate(zip(row, widths))).rstrip() + "\n")


def main():
    os.makedirs(args.out, exist_ok=True)
    report = read_report(os.path.join(args.run, "report.json"))
    power = read_instances(args.instances or os.path.join(args.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))

    # Netlist and libraries
    liberty = {}
    for path in args.liberty:
        liberty.update(read_liberty(path))
    sizes, blocks = read_lef_cells(args.lef)
    lef_pins = read_lef_pins(args.lef)
    netlist = Netlist(args.netlist, args.top, lef_pins)

    # Filler cells have no pins, so the netlist leaves them out
    for name in [name for name in power if name not in netlist.instances]:
        if not lef_pins.get(power[name][0]) and power[name][4] == 0:
            del power[name]
    missing = sorted(set(power) ^ set(netlist.instances))
    if missing:
        raise Failed(f"{len(missing)} instances differ between the power table and the netlist, "
                     f"such as {' '.join(missing[:5])}")
    for name, (cell, *_) in power.items():
        if cell != netlist.instances[name][0]:
            raise Failed(f"{name}: {cell} in the power table, {netlist.instances[name][0]} in the netlist")

    # Classes against the report
    outputs, inputs = pins_by_instance(netlist)
    kinds = classify(netlist, liberty, blocks, args.clocks, outputs)
    totals = Counter()
    for name, kind in kinds.items():
        totals[kind] += power[name][4]
    checks = []
    for kind in CLASSES:
        reported = report[REPORT_KEYS[kind]]
        error = abs(mw(totals[kind]) - reported) / reported
        checks.append((kind, mw(totals[kind]), reported, error))
        if error > CLASS_TOLERANCE:
            raise Failed(f"{kind} cells sum to {mw(totals[kind]):.3f} mW, the report gives {reported:.3f} mW")

    # Clock rates
    core_rate = activity.get(args.core_clock, (0, 0))[0] / 2
    if core_rate <= 0:
        raise Failed(f"activity: no rate of {args.core_clock}")

    def rising(name, pin="CLK"):
        entry = activity.get(f"{name}.{pin}")
        if entry is None:
            raise Failed(f"activity: no entry for {name}.{pin}")
        return entry[0] / 2 / core_rate

    # Groups
    flops = sorted(name for name, kind in kinds.items() if kind == "sequential")
    lanes = sum(1 for name in {unit_of(flop) for flop in flops} if name and LANE.match(name))
    groups = read_groups(args.groups, lanes)
    members = group_flops(groups, flops)
    group_of = {flop: name for name, flops_in in members.items() for flop in flops_in}
    source = {name: kind for name, kind, _ in groups}

    # Clock network shares
    clock_pins = {cell: library.clock_pins for cell, library in liberty.items()}
    sink_of = lambda name: group_of.get(name, "macro:" + (unit_of(name) or "ports"))
    sinks = clock_sinks(netlist, kinds, clock_pins, outputs, sink_of)
    clock_share = Counter()
    leaf_share = Counter()
    unit_clock = Counter()
    spare_only_clock = []
    for name, below in sinks.items():
        count = sum(below.values())
        if not count:
            unit_clock["ports"] += power[name][4]
            continue
        leaf = all(load[0] == "pin" and kinds[load[1]] in ("sequential", "macro")
                   for net in outputs[name] for load in netlist.loads.get(net, []))
        for sink, number in below.items():
            share = power[name][4] * number / count
            clock_share[sink] += share
            leaf_share[sink] += share if leaf else 0.0
            unit_clock[unit_of(sink.split(":")[-1]) or "ports"] += share
        if all(sink.startswith("spares.") for sink in below):
            spare_only_clock.append(name)

    # Units
    table = defaultdict(Counter)
    flat = attribute_flat(netlist, kinds, outputs)
    for name, kind in kinds.items():
        total = power[name][4]
        if kind == "clock":
            continue
        unit = unit_of(name)
        if unit:
            table[unit]["combinational" if kind == "combinational" else kind] += total
        else:
            shares = flat[name] if kind == "combinational" else {"ports": 1.0}
            weight = sum(shares.values())
            for target, share in shares.items():
                table[target]["attributed"] += total * share / weight
    for unit, value in unit_clock.items():
        table[unit]["clock"] += value

    unit_rows = []
    lane_units = sorted((unit for unit in table if LANE.match(unit)), key=lambda u: int(LANE.match(u).group(1)))
    lanes_sum = Counter()
    for unit in lane_units:
        lanes_sum.update(table[unit])
    order = [unit for unit in UNIT_ORDER if unit != "lanes"]
    unknown = sorted(set(table) - set(order) - set(lane_units))
    if unknown:
        raise Failed(f"instances in no unit of the table: {' '.join(unknown)}")
    for unit in ["u_ingest", "lanes"] + lane_units + order[1:]:
        values = lanes_sum if unit == "lanes" else table[unit]
        row = [mw(values[key]) for key in ("sequential", "clock", "combinational", "attributed", "macro")]
        unit_rows.append([unit if unit == "lanes" or not LANE.match(unit) else "  " + unit] + row + [sum(row)])
    grand = [sum(row[column] for row in unit_rows if row[0] != "lanes") for column in range(1, 7)]
    unit_rows.append(["total"] + grand)
    write_table(os.path.join(args.out, "units.txt"),
                ["unit", "sequential", "clock", "combinational", "attributed", "macro", "total"],
                unit_rows, ["{}"] + ["{:.3f}"] * 6)
    if abs(grand[5] - report["power_mw"]) / report["power_mw"] > CLASS_TOLERANCE:
        raise Failed(f"units sum to {grand[5]:.3f} mW, the report gives {report['power_mw']:.3f} mW")

    # Costs of a new gate, measured on this layout
    gate_cells = [name for name, kind in kinds.items() if kind == "clock"
                  and liberty.get(netlist.instances[name][0]) and liberty[netlist.instances[name][0]].clock_gate]
    full_gates = [name for name in gate_cells
                  if rising(name, liberty[netlist.instances[name][0]].gate_clock_pin) >= FULL_RATE]
    if not full_gates:
        raise Failed("no clock gate on a full-rate clock to measure a gate's cost on")
    gate_power = statistics.median(power[name][4] for name in full_gates)
    leaves = [name for name in sinks if name not in gate_cells and sinks[name]
              and all(not key.startswith("macro:") for key in sinks[name])
              and all(load[0] == "pin" and kinds[load[1]] == "sequential"
                      for net in outputs[name] for load in netlist.loads.get(net, []))]
    full_leaves = [name for name in leaves
                   if rising(name, next(pin for pin, _ in inputs[name])) >= FULL_RATE]
    if not full_leaves:
        raise Failed("no leaf clock buffer on a full-rate clock")
    leaf_power = statistics.median(power[name][4] for name in full_leaves)
    gate_cell = netlist.instances[full_gates[0]][0]
    gate_pin = liberty[gate_cell].gate_clock_pin
    trunk_nets = {netlist.pin_net[(name, gate_pin)] for name in full_gates}
    spef = args.spef or os.path.join(args.run, "parasitics", "typ_1p20V_25C.spef")
    if not os.path.exists(spef):
        raise Failed(f"no SPEF {spef}")
    caps = read_spef_caps(spef, trunk_nets)
    if not caps:
        raise Failed("SPEF: no capacitance of the nets at the clock gates")
    trunk_cap = statistics.median(caps.values()) + pin_capacitance(args.liberty, gate_cell, gate_pin)
    trunk_power = trunk_cap * SUPPLY_V ** 2 * core_rate

    # Clock part of a flop, from flops at the full rate whose data never moves
    quiet = defaultdict(list)
    for flop in flops:
        cell = netlist.instances[flop][0]
        data = [activity.get(f"{flop}.{pin}", (None,))[0] for pin in ("D", "Q")]
        if None not in data and max(data) == 0 and rising(flop) >= FULL_RATE:
            quiet[cell].append(power[flop][4])
    flop_clock = {cell: statistics.median(values) for cell, values in quiet.items() if values}
    fallback = statistics.median(value for values in quiet.values() for value in values) if quiet else None
    if fallback is None:
        raise Failed("no flop at the full rate with quiet data to measure a flop's clock power on")

    # Loads from the RTL run
    keys = {register_key(flop) for name, flops_in in members.items() if source[name] == "rtl" for flop in flops_in}
    cycles, edges, seen = read_loads(args.vcd, args.vcd_scope, args.core_clock, keys)
    unseen = sorted(keys - seen)
    if unseen:
        raise Failed(f"{len(unseen)} registers not in the RTL run, such as {' '.join(unseen[:8])}")
    if edges == 0:
        raise Failed(f"VCD: no rising edge of {args.core_clock}")

    group_rows = []
    for name, _, _ in groups:
        flops_in = members[name]
        bits = len(flops_in)
        enabled = sum(rising(flop) for flop in flops_in) / bits
        if source[name] == "rtl":
            loaded = set()
            for key in {register_key(flop) for flop in flops_in}:
                loaded |= cycles[key]
            load = len(loaded) / edges
        else:
            load = 0.0
        own = sum(power[flop][4] for flop in flops_in)
        share = clock_share[name]
        # A flop holding a one draws less at its clock pin than a quiet one holding a zero, so the
        # clock part of a flop is capped at its own power.
        clock_part = sum(min(flop_clock.get(netlist.instances[flop][0], fallback) * rising(flop), power[flop][4])
                         for flop in flops_in) / max(enabled, 1e-9)

        # The new gate takes the group's leaves, which then run at the load rate. Its trunk and
        # every clock cell above the leaves stay, so only the leaf share is saved.
        gated_load = min(load, enabled)
        saving = (clock_part * (enabled - gated_load) + leaf_share[name]
                  - gate_power - math.ceil(bits / LEAF_FANOUT) * leaf_power * gated_load - trunk_power)
        group_rows.append([name, bits, enabled, load, mw(own), mw(share), mw(own + share),
                           mw(saving) if source[name] == "rtl" else "-"])
    group_rows.sort(key=lambda row: -row[6])
    write_table(os.path.join(args.out, "groups.txt"),
                ["group", "bits", "clocked", "loaded", "flops_mw", "clock_mw", "total_mw", "saving_mw"],
                group_rows, ["{}", "{}", "{:.3f}", "{:.3f}", "{:.4f}", "{:.4f}", "{:.4f}", "{:.4f}"])

    # Spares
    components = read_components(args.def_file)
    spare_rows = []
    spare_cells = [name for name in netlist.instances if name.startswith("spare_")]
    loaded_by_spares = [name for name, shares in flat.items() if set(shares) == {"spares"}]
    for name in sorted(spare_cells) + sorted(spare_only_clock) + sorted(loaded_by_spares):
        cell = netlist.instances[name][0]
        if components.get(name) != cell:
            raise Failed(f"DEF: {name} is {components.get(name, 'missing')}, the netlist has {cell}")
        if cell not in sizes:
            raise Failed(f"LEF: no size of {cell}")
        role = "spare" if name in spare_cells else "clock" if name in spare_only_clock else "logic"
        spare_rows.append([name, cell, role, sizes[cell], power[name][4] * 1e6])
    write_table(os.path.join(args.out, "spares.txt"), ["instance", "cell", "role", "area_um2", "power_uw"],
                spare_rows, ["{}", "{}", "{}", "{:.2f}", "{:.3f}"])
    by_role = defaultdict(lambda: [0, 0.0, 0.0])
    for _, cell, role, area, microwatts in spare_rows:
        by_role[role][0] += 1
        by_role[role][1] += area
        by_role[role][2] += microwatts
    spare_summary = []
    for role in ("spare", "clock", "logic"):
        count, area, microwatts = by_role[role]
        spare_summary.append([role, count, area, microwatts / 1e3])
    spare_summary.append(["total"] + [sum(row[column] for row in spare_summary) for column in (1, 2, 3)])
    write_table(os.path.join(args.out, "spares_summary.txt"), ["role", "cells", "area_um2", "power_mw"],
                spare_summary, ["{}", "{}", "{:.1f}", "{:.3f}"])

    # Cell area without fill and macros
    cell_area = 0.0
    for name, cell in components.items():
        if cell.startswith("sg13g2_fill_") or cell.startswith("RM_IHPSG13_"):
            continue
        if cell not in sizes:
            raise Failed(f"LEF: no size of {cell}")
        cell_area += sizes[cell]
    spare_share = 100.0 * spare_summary[-1][2] / cell_area

    # Summary
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        for kind, ours, reported, error in checks:
            out.write(f"class {kind:<14} {ours:9.3f} mW  report {reported:9.3f} mW  {error * 100:.3f}%\n")
        out.write(f"total {grand[5]:.3f} mW  report {report['power_mw']:.3f} mW\n")
        out.write(f"core rate {core_rate / 1e6:.3f} MHz, {edges} core cycles in the RTL run\n")
        out.write(f"gate {gate_power * 1e6:.3f} uW ({len(full_gates)} full-rate gates), "
                  f"leaf buffer {leaf_power * 1e6:.3f} uW ({len(full_leaves)}), "
                  f"trunk {trunk_cap * 1e15:.1f} fF, {trunk_power * 1e6:.3f} uW ({len(caps)} nets)\n")
        for cell, values in sorted(quiet.items()):
            out.write(f"flop clock part {cell} {flop_clock[cell] * 1e6:.3f} uW ({len(values)} quiet flops)\n")
        out.write(f"groups {len(groups)}, flops {len(flops)}\n")
        out.write(f"spare cells {by_role['spare'][0]} {by_role['spare'][1]:.1f} um2, "
                  f"with the cells that only spares load {spare_summary[-1][1]} cells {spare_summary[-1][2]:.1f} um2 "
                  f"{spare_summary[-1][3]:.3f} mW, {spare_share:.2f}% of {cell_area:.1f} um2 of cells in the DEF\n")
    print(open(os.path.join(args.out, "summary.txt")).read(), end="")
    if args.spare_limits:
        limit_mw, limit_percent = args.spare_limits
        over = []
        if spare_summary[-1][3] > limit_mw:
            over.append(f"spare power {spare_summary[-1][3]:.3f} mW over {limit_mw:.3f} mW")
        if spare_share > limit_percent:
            over.append(f"spare area {spare_share:.2f}% over {limit_percent:.2f}% of the cell area")
        if over:
            raise Failed("; ".join(over))
        print(f"power_units: spares {spare_summary[-1][3]:.3f} mW within {limit_mw:.3f} mW, "
              f"{spare_share:.2f}% within {limit_percent:.2f}% of the cell area")
    print(f"power_units: PASS, tables in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (Failed, CannotRead) as error:
        print(f"power_units: FAIL: {error}")
        sys.exit(1)
