#!/usr/bin/env python3
# ==========================================================================
# eco_patch.py: netlist change of a functional ECO
# ==========================================================================
"""Finds the registers whose next state differs between two synthesized
netlists, and for each one the single library gate on nets of the routed
netlist that gives it the new next state.

    eco_patch.py --frozen-synth OLD.v --patched-synth NEW.v --layout FINAL.v
                 --lib SLOW.lib --tcl CHANGES.tcl --json CHANGES.json --report CHANGES.txt
"""

import argparse
import itertools
import json
import random
import re
import sys

MAX_SUPPORT = 24
PATTERNS = 4096

# Gates tried for a patch, smallest first
PATCH_CELLS = [
    "sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_nand2_1", "sg13g2_nor2_1",
    "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_nand2b_1", "sg13g2_nor2b_1",
    "sg13g2_a21o_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_mux2_1",
]


# --------------------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------------------
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = text.find("{", position)
            close = text.find("}", position)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        body = text[start:position]
        sequential = re.search(r'\n\s*(ff|latch|statetable|memory)\s*[\(\{]', body) is not None
        inputs = []
        outputs = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            head = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
            function = re.search(r'function\s*:\s*"([^"]*)"', head.split("\n    }")[0])
            if not direction:
                continue
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[name] = {"sequential": sequential, "inputs": inputs, "outputs": outputs}
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&|^+*()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError(f"unparsed function: {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.library = library
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        for line in re.finditer(r"\binput\s+(\[(\d+):(\d+)\]\s+)?([^;]*);", text):
            names = [name.strip() for name in line.group(4).split(",")]
            for name in names:
                if line.group(1):
                    high, low = int(line.group(2)), int(line.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.add(f"{name}[{bit}]")
                else:
                    self.inputs.add(name)
        self.assigns = {}
        for target, source in re.findall(r"\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", text):
            self.assigns[target.strip()] = source.strip()
        pattern = re.compile(r"\b(\w+)\s+(\\\S+\s|\w+)\s*\((\s*\..*?)\)\s*;", re.S)
        for master, name, pins in pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.strip()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
                net = net.strip()
                if net:
                    connections[pin] = net
            self.instances[name] = (master, connections)
            cell = library.get(master)
            for pin, net in connections.items():
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        master = self.instances[name][0]
        cell = self.library.get(master)
        return cell is not None and cell["sequential"] and "D" in cell["inputs"]

    def registers(self):
        return sorted(name for name in self.instances if self.is_register(name))

    def cut(self, net):
        """Name of the cut point that a net is, or None for logic."""
        net = self.assigns.get(net, net)
        if net in ("1'b0", "1'b1"):
            return None
        if net in self.inputs:
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        master = self.instances[name][0]
        cell = self.library.get(master)
        if cell is None or cell["sequential"] or cell["outputs"].get(pin) is None:
            return f"cell:{name}/{pin}"
        return None

    def fanin(self, net):
        net = self.assigns.get(net, net)
        name, pin = self.driver[net]
        master, connections = self.instances[name]
        cell = self.library[master]
        return master, pin, {input_pin: connections[input_pin] for input_pin in cell["inputs"]
                             if input_pin in connections}

    def cone(self, net):
        """Nets of the logic cone of a net, in an order with fanin first, and its cut points."""
        order = []
        cuts = set()
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            current = self.assigns.get(current, current)
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            if current in ("1'b0", "1'b1"):
                continue
            cut = self.cut(current)
            if cut:
                cuts.add(cut)
                continue
            stack.append((current, True))
            for source in self.fanin(current)[2].values():
                stack.append((source, False))
        return order, cuts

    def fanout(self, net):
        """Input pins on a net, antenna diodes and other cells without an output aside."""
        return sum(1 for name, _ in self.loads.get(net, [])
                   if self.library.get(self.instances[name][0], {}).get("outputs"))

    def cut_net(self, cut):
        kind, name = cut.split(":", 1)
        if kind in ("port", "undriven"):
            return name
        instance, pin = name.rsplit("/", 1)
        return self.instances[instance][1][pin]


def signature(netlist, net, memo):
    """Structural hash of a net down to its cut points."""
    order, _ = netlist.cone(net)
    for current in order:
        if current in memo:
            continue
        master, pin, inputs = netlist.fanin(current)
        parts = []
        for input_pin in sorted(inputs):
            source = netlist.assigns.get(inputs[input_pin], inputs[input_pin])
            if source in ("1'b0", "1'b1"):
                parts.append((input_pin, source))
            else:
                parts.append((input_pin, netlist.cut(source) or memo[source]))
        memo[current] = hash((master, pin, tuple(parts)))
    net = netlist.assigns.get(net, net)
    return netlist.cut(net) or memo[net]


def simulate(netlist, nets, width, values):
    """Values of nets under random values at their cut points, the same for
    every netlist, since each cut point seeds its own generator by name."""
    mask = (1 << width) - 1
    values.setdefault("1'b0", 0)
    values.setdefault("1'b1", mask)
    for net in nets:
        net = netlist.assigns.get(net, net)
        if net in values:
            continue
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            current = netlist.assigns.get(current, current)
            if current in values:
                continue
            cut = netlist.cut(current)
            if cut:
                values[current] = random.Random(cut).getrandbits(width)
                continue
            master, pin, inputs = netlist.fanin(current)
            sources = [netlist.assigns.get(source, source) for source in inputs.values()]
            if expanded or all(source in values for source in sources):
                tree = parse_function(netlist.library[master]["outputs"][pin])
                values[current] = evaluate(tree, {input_pin: values[netlist.assigns.get(source, source)]
                                                  for input_pin, source in inputs.items()}, mask)
                continue
            stack.append((current, True))
            stack.extend((source, False) for source in sources if source not in values)
    return values


def tables(netlist, nets, support):
    """Truth tables of every net in the cones of nets, over the cut points in support."""
    size = 1 << len(support)
    mask = (1 << size) - 1
    variables = {}
    for index, cut in enumerate(support):
        width = 1 << index
        pattern = ((1 << width) - 1) << width
        span = 2 * width
        while span < size:
            pattern |= pattern << span
            span *= 2
        variables[cut] = pattern & mask
    values = {"1'b0": 0, "1'b1": mask}
    for cut in support:
        values[netlist.cut_net(cut)] = variables[cut]
    for net in nets:
        order, _ = netlist.cone(net)
        for current in order:
            if current in values:
                continue
            master, pin, inputs = netlist.fanin(current)
            tree = parse_function(netlist.library[master]["outputs"][pin])
            pins = {input_pin: values[netlist.assigns.get(source, source)] for input_pin, source in inputs.items()}
            values[current] = evaluate(tree, pins, mask)
    return values, mask


# --------------------------------------------------------------------------
# Patch search
# --------------------------------------------------------------------------
def find_patch(layout, register, target, candidates, values, mask, old_net):
    """The first gate, smallest first, whose output equals the target."""
    for master in PATCH_CELLS:
        cell = layout.library[master]
        output, function = next((pin, text) for pin, text in cell["outputs"].items() if text)
        tree = parse_function(function)
        pins = cell["inputs"]
        if len(pins) == 2:
            choices = itertools.permutations(candidates, 2)
        else:
            # A three-input gate keeps the old next state on one of its pins
            choices = (order for pair in itertools.permutations(candidates, 2)
                       for slot in range(3)
                       for order in [pair[:slot] + (old_net,) + pair[slot:]] if old_net not in pair)
        for nets in choices:
            if evaluate(tree, {pin: values[net] for pin, net in zip(pins, nets)}, mask) == target:
                return master, output, dict(zip(pins, nets))
    return None


def database_name(name):
    """A Verilog name as the layout database holds it: an escaped name keeps
    its brackets, escaped, and a bus bit keeps them plain."""
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


def default_max_fanout(path):
    match = re.search(r"default_max_fanout\s*:\s*([0-9.]+)", open(path).read())
    if not match:
        sys.exit(f"eco_patch: FAIL: no default_max_fanout in {path}")
    return float(match.group(1))


def register_name(name):
    return name.split("$")[0].lstrip("\\").strip()


def instance_name(register):
    return "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", register_name(register)).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-synth", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lib", required=True, nargs="+")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = {}
    for path in arguments.lib:
        for name, cell in read_liberty(path).items():
            library.setdefault(name, cell)
    frozen = Netlist(arguments.frozen_synth, library)
    patched = Netlist(arguments.patched_synth, library)
    layout = Netlist(arguments.layout, library)
    lines = []

    # Registers of both netlists
    old_registers = frozen.registers()
    new_registers = patched.registers()
    if old_registers != new_registers:
        added = sorted(set(new_registers) - set(old_registers))
        removed = sorted(set(old_registers) - set(new_registers))
        sys.exit(f"eco_patch: FAIL: the registers differ (added {added[:5]}, removed {removed[:5]})")
    lines.append(f"registers compared: {len(old_registers)}")

    # A register whose next state differs in structure is compared by its
    # truth table where it has few inputs, and otherwise in random patterns.
    # The equivalence checks of the changed layout prove the rest.
    old_memo, new_memo = {}, {}
    old_values = simulate(frozen, [frozen.instances[name][1]["D"] for name in old_registers], PATTERNS, {})
    new_values = simulate(patched, [patched.instances[name][1]["D"] for name in new_registers], PATTERNS, {})
    changed = []
    structural = exhaustive = 0
    for register in old_registers:
        old_d = frozen.instances[register][1]["D"]
        old_d = frozen.assigns.get(old_d, old_d)
        new_d = patched.instances[register][1]["D"]
        new_d = patched.assigns.get(new_d, new_d)
        if signature(frozen, old_d, old_memo) == signature(patched, new_d, new_memo):
            continue
        structural += 1
        _, old_cuts = frozen.cone(old_d)
        _, new_cuts = patched.cone(new_d)
        support = sorted(old_cuts | new_cuts)
        if len(support) <= MAX_SUPPORT:
            exhaustive += 1
            differs = tables(frozen, [old_d], support)[0][old_d] != tables(patched, [new_d], support)[0][new_d]
        else:
            differs = old_values[old_d] != new_values[new_d]
        if differs:
            changed.append((register, support))
    lines.append(f"registers that differ in structure: {structural}; compared by truth table: {exhaustive}, "
                 f"in {PATTERNS} random patterns: {structural - exhaustive}; differ in function: {len(changed)}")
    if not changed:
        sys.exit("eco_patch: FAIL: no register differs in function")

    # A gate on nets of the routed netlist for each changed register. Its
    # inputs come from the cones of every changed register, so that a net
    # that has reached the fanout limit can be passed over for a copy.
    max_fanout = default_max_fanout(arguments.lib[0])
    added_loads = {}
    cones = {}
    for register, _ in changed:
        if register not in layout.instances:
            sys.exit(f"eco_patch: FAIL: {register_name(register)} is not in the routed netlist")
        cones[register] = layout.cone(layout.instances[register][1]["D"])
    shared = []
    for register, _ in changed:
        shared += [net for net in reversed(cones[register][0]) if net not in shared]
    changes = []
    for register, support in changed:
        old_net = layout.instances[register][1]["D"]
        order, layout_cuts = cones[register]
        cuts = sorted(set(support) | layout_cuts)
        if len(cuts) > MAX_SUPPORT:
            sys.exit(f"eco_patch: FAIL: {register_name(register)} needs {len(cuts)} inputs, too many to decide")
        new_d = patched.instances[register][1]["D"]
        target_values, mask = tables(patched, [new_d], cuts)
        target = target_values[patched.assigns.get(new_d, new_d)]
        values, mask = tables(layout, [old_net], cuts)
        candidates = [old_net] + [net for net in reversed(order) if net != old_net]
        candidates += [net for net in shared if net not in candidates and layout.cone(net)[1] <= set(cuts)]
        candidates += [layout.cut_net(cut) for cut in cuts if layout.cut_net(cut) not in candidates]
        for net in candidates:
            if net not in values:
                values[net] = tables(layout, [net], cuts)[0][net]
        candidates = [net for net in candidates
                      if net == old_net or layout.fanout(net) + added_loads.get(net, 0) < max_fanout]
        patch = find_patch(layout, register, target, candidates, values, mask, old_net)
        if patch is None:
            sys.exit(f"eco_patch: FAIL: no single gate gives the new next state of {register_name(register)}")
        master, output, pins = patch
        for net in pins.values():
            if net != old_net:
                added_loads[net] = added_loads.get(net, 0) + 1
        changes.append((register, master, output, pins, old_net))
    for register, master, output, pins, old_net in changes:
        wiring = ", ".join(f"{pin}={net}" for pin, net in pins.items())
        lines.append(f"{register_name(register)}: D from {master} {instance_name(register)} ({wiring})")
    for net in sorted(added_loads):
        lines.append(f"{net}: {layout.fanout(net)} loads, {layout.fanout(net) + added_loads[net]} after the change "
                     f"(at most {max_fanout:g})")

    # Tcl list for the layout script
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the frozen and patched netlists; not edited by hand.\n")
        out.write("# register, D pin, new cell, its master, output pin, input pins and nets\n")
        out.write("set eco_changes {\n")
        for register, master, output, pins, old_net in changes:
            wiring = " ".join(f"{pin} {{{database_name(net)}}}" for pin, net in pins.items())
            out.write(f"    {{{{{database_name(register)}}} D {instance_name(register)} {master} {output} "
                      f"{{{wiring}}}}}\n")
        out.write("}\n")
    with open(arguments.json, "w") as out:
        json.dump([{"register": database_name(register), "pin": "D", "cell": instance_name(register),
                    "master": master, "output": output, "old_net": database_name(old_net),
                    "inputs": {pin: database_name(net) for pin, net in pins.items()}}
                   for register, master, output, pins, old_net in changes], out, indent=2)
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print("eco_patch: " + line)


if __name__ == "__main__":
    main()
