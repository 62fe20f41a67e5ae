# ==========================================================================
# spare_reach.py: distance each spare cell can reach
# ==========================================================================

import argparse
import json
import math
import re
import sys

# Spare types and the pins a change may tap (None: every data input)
SPARES = [
    ("buf",   "sg13g2_buf_2",         None),
    ("nand2", "sg13g2_nand2_1",       None),
    ("dly",   "sg13g2_dlygate4sd3_1", None),
    ("flop",  "sg13g2_sdfrbp_1",      ("D",)),
]

SPARE_PINS = {kind: pins for kind, _cell, pins in SPARES}

# A logic gate's whole delay into the detour is counted. A delay cell is
# there for its delay, and a new register starts its own path, so these two
# count only what the detour adds.
DETOUR_ONLY = {"dly", "flop"}

# Grid classes by their radius against the plain grid's
CLASSES = (("dense", 0.75), ("plain", 1.0), ("coarse", 2.0))

# A change taps a register, buffer or inverter output, and the weakest of
# these drives the tapped net, which carries a load of its own.
WEAK_DRIVERS = ("sg13g2_inv_1", "sg13g2_buf_1", "sg13g2_sdfrbpq_1")
TAPPED_LOAD_PF = 0.010
DELAY_ARCS = {"combinational", "rising_edge", "falling_edge"}
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
STEP_UM = 1.0
LIMIT_UM = 20000.0

parser = argparse.ArgumentParser(description="spare cell reach within the ECO setup margin")
parser.add_argument("--lib", required=True, help="slow corner Liberty")
parser.add_argument("--rc", required=True, help="platform wire values (set_layer_rc)")
parser.add_argument("--grade", required=True, help="long-life grade values")
parser.add_argument("--sdc", default="constraints/evp_func.sdc", help="functional constraints, for the period")
parser.add_argument("--clock", default="clk_core")
parser.add_argument("--layers", nargs="+", default=["Metal2", "Metal3"])
parser.add_argument("--margin-ns", type=float, default=0.42, help="setup margin of the metal-only stage")
parser.add_argument("--hop-um", type=float, default=130.0, help="measured sg13g2_buf_2 repeater hop")
parser.add_argument("--spread-um", type=float, default=6.0, help="farthest gate from its group centre")
parser.add_argument("--legalization-um", type=float, default=5.0, help="what legalization moves a cell")
parser.add_argument("--flop-groups", type=int, nargs=2, default=(6, 8), help="plain groups per clk_core flop")
parser.add_argument("--slew-margin-pct", type=float, default=20.0)
parser.add_argument("--cap-scale", type=float, default=1.12, help="sign-off wire capacitance at the slow corner")
parser.add_argument("--res-scale", type=float, default=1.00)
parser.add_argument("--input-slew-ns", type=float, default=0.3, help="least slew at a spare input")
parser.add_argument("--detail", default="nand2", help="spare type shown step by step")
parser.add_argument("--json")
parser.add_argument("--tcl", help="classes as Tcl settings for the layout session")
options = parser.parse_args()


class BadInput(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise BadInput(f"{path}: {error.strerror}")


# --------------------------------------------------------------------------
# Liberty reader
# --------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([^\s"(){}:;,]+)|([(){}:;,]))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise BadInput(f"Liberty text not understood near '{text[position:position + 40].strip()}'")
            return
        position = match.end()
        quoted, word, mark = match.groups()
        if quoted is not None:
            yield ("word", quoted)
        elif word is not None:
            yield ("word", word)
        else:
            yield ("mark", mark)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def parse_group(stream, group):
    for kind, value in stream:
        if (kind, value) == ("mark", "}"):
            return group
        if kind != "word":
            continue
        head = value
        kind, value = next(stream, ("mark", ";"))
        if value == ":":
            words = []
            for kind, value in stream:
                if (kind, value) == ("mark", ";"):
                    break
                words.append(value)
            group.attrs[head] = " ".join(words)
        elif value == "(":
            args = []
            for kind, value in stream:
                if (kind, value) == ("mark", ")"):
                    break
                if kind == "word":
                    args.append(value)
            kind, value = next(stream, ("mark", ";"))
            if value == "{":
                group.groups.append(parse_group(stream, Group(head, args)))
            else:
                group.attrs[head] = args
    return group


def cell_text(library, cell):
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), library)
    if not match:
        raise BadInput(f"no cell {cell} in the Liberty")
    depth = 1
    position = match.end()
    while depth and position < len(library):
        character = library[position]
        depth += character == "{"
        depth -= character == "}"
        position += 1
    if depth:
        raise BadInput(f"cell {cell} is not closed in the Liberty")
    return library[match.end():position]


def numbers(words, where):
    try:
        return [float(value) for word in words for value in word.split(",") if value.strip()]
    except ValueError:
        raise BadInput(f"{where}: numbers not understood")


# --------------------------------------------------------------------------
# Delay tables
# --------------------------------------------------------------------------
def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.name(), {})
        variables = [template.get("variable_1"), template.get("variable_2")]
        first = numbers(group.attrs.get("index_1", template.get("index_1", [])), where)
        second = numbers(group.attrs.get("index_2", template.get("index_2", [])), where)
        rows = [numbers([row], where) for row in group.attrs.get("values", [])]
        if group.name() == "scalar":
            variables, first, second = ["input_net_transition", "total_output_net_capacitance"], [0.0], [0.0]
        if not rows or not first:
            raise BadInput(f"{where}: table without values")
        if not second:
            second, rows = [0.0], [[value] for value in rows[0]]
        if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
            raise BadInput(f"{where}: table size differs from its indices")
        self.slew_first = variables[0] != "total_output_net_capacitance"
        self.first, self.second, self.rows = first, second, rows
        self.loads = second if self.slew_first else first

    def __call__(self, slew, load):
        one, two = (slew, load) if self.slew_first else (load, slew)
        low1, high1, part1 = interpolate(self.first, one)
        low2, high2, part2 = interpolate(self.second, two)
        rows = self.rows
        near = rows[low1][low2] + part2 * (rows[low1][high2] - rows[low1][low2])
        far = rows[high1][low2] + part2 * (rows[high1][high2] - rows[high1][low2])
        return near + part1 * (far - near)


def templates_of(library):
    first_cell = re.search(r"^\s*cell\s*\(", library, re.M)
    header = library[:first_cell.start()] if first_cell else library
    root = parse_group(tokens(header + "}"), Group("library", []))
    found = {}
    for group in root.groups:
        for template in group.children("lu_table_template"):
            found[template.name()] = dict(template.attrs)
    return found


# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------
class Arc:
    def __init__(self, cell, output, group, templates):
        self.related = group.attrs.get("related_pin", "").strip()
        where = f"{cell} {output} from {self.related}"
        self.tables = {}
        for kind in TABLES:
            found = group.children(kind)
            if not found:
                raise BadInput(f"{where} has no {kind} table")
            self.tables[kind] = Table(found[0], templates, f"{where} {kind}")

    def delay(self, slew, load):
        return max(self.tables["cell_rise"](slew, load), self.tables["cell_fall"](slew, load))

    def transition(self, slew, load):
        return max(self.tables["rise_transition"](slew, load), self.tables["fall_transition"](slew, load))


class Cell:
    def __init__(self, library, name, templates):
        self.name = name
        root = parse_group(tokens(cell_text(library, name)), Group("cell", [name]))
        self.inputs = {}
        self.clocks = set()
        self.arcs = []
        self.max_load = math.inf
        for pin in root.children("pin"):
            direction = pin.attrs.get("direction", "").strip()
            if direction == "input":
                values = [pin.attrs[key] for key in ("capacitance", "rise_capacitance", "fall_capacitance") if key in pin.attrs]
                if not values:
                    raise BadInput(f"{name} pin {pin.name()} has no capacitance")
                self.inputs[pin.name()] = max(numbers(values, f"{name} pin {pin.name()}"))
                if pin.attrs.get("clock", "").strip() == "true":
                    self.clocks.add(pin.name())
            elif direction == "output":
                for timing in pin.children("timing"):
                    if timing.attrs.get("timing_type", "combinational").strip() in DELAY_ARCS:
                        self.arcs.append(Arc(name, pin.name(), timing, templates))
                if "max_capacitance" in pin.attrs:
                    self.max_load = min(self.max_load, numbers([pin.attrs["max_capacitance"]], name)[0])
        if not self.arcs:
            raise BadInput(f"{name} has no delay arc")
        for arc in self.arcs:
            if arc.related not in self.inputs:
                raise BadInput(f"{name} arc from unknown pin {arc.related}")

    def data_inputs(self):
        return {pin: cap for pin, cap in self.inputs.items() if pin not in self.clocks}


# --------------------------------------------------------------------------
# Grade, period and wire values
# --------------------------------------------------------------------------
def grade_value(text, name, path):
    match = re.search(r"^\s*variable\s+%s\s+([0-9.eE+-]+)\s*$" % name, text, re.M)
    try:
        return float(match.group(1))
    except (AttributeError, ValueError):
        raise BadInput(f"{path}: no value for {name}")


def clock_period(path, clock):
    match = re.search(r"create_clock\s+-name\s+%s\s+-period\s+([0-9.]+)" % re.escape(clock), read(path))
    if not match:
        raise BadInput(f"{path}: no period for {clock}")
    return float(match.group(1))


def wire_values(path, layers):
    text = read(path)
    values = {}
    for layer in layers:
        match = re.search(r"set_layer_rc\s+-layer\s+%s\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)" % re.escape(layer), text)
        if not match:
            raise BadInput(f"{path}: no resistance and capacitance for {layer}")
        values[layer] = (float(match.group(1)), float(match.group(2)))
    # Worst resistance and worst capacitance of the layers, each on its own
    resistance = max(values[layer][0] for layer in layers)
    capacitance = max(values[layer][1] for layer in layers)
    return values, resistance, capacitance


# --------------------------------------------------------------------------
# Delay of one change through a spare
# --------------------------------------------------------------------------
class Model:
    def __init__(self, drivers, wire_res, wire_cap, cell_derate, net_derate, load_cap, clock_slew):
        self.drivers = drivers
        self.wire_res = wire_res
        self.wire_cap = wire_cap
        self.cell_derate = cell_derate
        self.net_derate = net_derate
        self.load_cap = load_cap
        self.clock_slew = clock_slew

    def arc_slew(self, cell, arc, slew):
        return self.clock_slew if arc.related in cell.clocks else slew

    # Largest rise or fall increase of any arc from one load to another
    def increment(self, cell, slew, low, high):
        return max(arc.tables[kind](self.arc_slew(cell, arc, slew), high)
                   - arc.tables[kind](self.arc_slew(cell, arc, slew), low)
                   for arc in cell.arcs for kind in ("cell_rise", "cell_fall"))

    def driver_increment(self, added):
        return max(self.increment(driver, options.input_slew_ns, TAPPED_LOAD_PF, TAPPED_LOAD_PF + added)
                   for driver in self.drivers)

    def elmore(self, distance, pin_cap):
        return self.wire_res * distance * (self.wire_cap * distance / 2 + pin_cap)

    # The tapped net keeps one load pin of its own. Its slew at the spare
    # input adds the wire's 20-80% step response (ln 4 times the Elmore delay)
    # and is never taken below the stated input slew.
    def input_slew(self, distance, tap_cap):
        wire = self.wire_cap * distance
        driver_slew = max(arc.transition(self.arc_slew(driver, arc, options.input_slew_ns),
                                         TAPPED_LOAD_PF + wire + tap_cap)
                          for driver in self.drivers for arc in driver.arcs)
        return max(options.input_slew_ns, math.hypot(driver_slew, math.log(4) * self.elmore(distance, tap_cap)))

    def cell_delay(self, cell, slew_in, load):
        slews = [self.clock_slew if arc.related in cell.clocks else slew_in for arc in cell.arcs]
        delay = max(arc.delay(slew, load) for arc, slew in zip(cell.arcs, slews))
        transition = max(arc.transition(slew, load) for arc, slew in zip(cell.arcs, slews))
        return delay, transition

    def parts(self, kind, cell, distance):
        tap_pins = SPARE_PINS[kind] or list(cell.data_inputs())
        tap_cap = max(cell.inputs[pin] for pin in tap_pins)
        wire = self.wire_cap * distance

        # Tapped net
        driver = self.cell_derate * self.driver_increment(wire + tap_cap)
        input_elmore = self.elmore(distance, tap_cap)
        tapped = driver + self.net_derate * input_elmore
        slew_in = self.input_slew(distance, tap_cap)

        # Spare cell
        own, slew_out = self.cell_delay(cell, slew_in, wire + self.load_cap)
        if kind in DETOUR_ONLY:
            own = self.increment(cell, slew_in, self.load_cap, wire + self.load_cap)
        spare = self.cell_derate * own

        # Output wire
        output = self.net_derate * self.elmore(distance, self.load_cap)
        return {
            "distance_um": distance, "tapped_ns": tapped, "spare_ns": spare, "output_ns": output,
            "total_ns": tapped + spare + output, "slew_in_ns": slew_in, "slew_out_ns": slew_out,
            "output_load_pf": wire + self.load_cap, "tap_pin_pf": tap_cap, "driver_ns": driver,
            "input_elmore_ns": input_elmore, "raw_cell_ns": own,
        }


def reach(model, kind, cell, budget, slew_limit):
    best = None
    distance = STEP_UM
    while distance <= LIMIT_UM:
        parts = model.parts(kind, cell, distance)
        if parts["total_ns"] > budget or parts["slew_out_ns"] > slew_limit:
            break
        best = parts
        distance += STEP_UM
    return best, model.parts(kind, cell, distance)



# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
try:
    # The grade's late cell derate already holds both the 5% variation and
    # the 6% aging, so it is applied once and not stacked with another.
    grade_text = read(options.grade)
    late_cell = grade_value(grade_text, "late_cell", options.grade)
    late_net = grade_value(grade_text, "late_net", options.grade)
    data_transition = grade_value(grade_text, "data_transition", options.grade)
    clock_transition = grade_value(grade_text, "clock_transition", options.grade)
    if not (1.0 <= late_cell < 2.0 and 1.0 <= late_net < 2.0):
        raise BadInput(f"{options.grade}: late derates {late_cell} and {late_net} are out of range")
    period = clock_period(options.sdc, options.clock)
    layer_values, layer_res, layer_cap = wire_values(options.rc, options.layers)

    library = read(options.lib)
    templates = templates_of(library)
    drivers = [Cell(library, name, templates) for name in WEAK_DRIVERS]
    cells = {kind: Cell(library, name, templates) for kind, name, _pins in SPARES}
    for kind, name, pins in SPARES:
        for pin in pins or []:
            if pin not in cells[kind].inputs:
                raise BadInput(f"{name} has no pin {pin}")

    wire_res = layer_res * options.res_scale
    wire_cap = layer_cap * options.cap_scale
    load_cap, load_name = max((cap, f"{cells[kind].name} {pin}")
                              for kind, cell in cells.items() for pin, cap in cell.data_inputs().items())
    model = Model(drivers, wire_res, wire_cap, late_cell, late_net, load_cap, clock_transition)
except BadInput as error:
    print(f"spare_reach: FAIL: {error}")
    sys.exit(1)

slew_limit = data_transition * (1 - options.slew_margin_pct / 100)

print("Inputs")
print(f"  margin            {options.margin_ns:.3f} ns setup margin of the metal-only stage")
print(f"  repeater hop      {options.hop_um:.1f} um of sg13g2_buf_2, the plain grid's pitch")
print(f"  group spread      {options.spread_um:.1f} um, legalization {options.legalization_um:.1f} um")
print(f"  slew target       {slew_limit:.3f} ns ({data_transition} ns data limit less {options.slew_margin_pct:g}%)")
print(f"  cell derate       {late_cell:.3f} (grade late_cell)")
print(f"  wire derate       {late_net:.3f} (grade late_net)")
for layer, (resistance, capacitance) in layer_values.items():
    print(f"  {layer:<17} {resistance * 1000:.3f} ohm/um {capacitance * 1000:.4f} fF/um")
print(f"  wire              {wire_res * 1000:.3f} ohm/um {wire_cap * 1000:.4f} fF/um "
      f"(worst layer values, R x {options.res_scale:.2f}, C x {options.cap_scale:.2f})")
print(f"  tapped net        driven by the worst of {', '.join(WEAK_DRIVERS)}, from {TAPPED_LOAD_PF * 1000:.0f} fF of its own")
print(f"  load pin          {load_cap * 1000:.2f} fF ({load_name})")
print(f"  clock slew        {clock_transition:.3f} ns at the flop clock pin")
print(f"  period            {period:.3f} ns ({options.clock})")
print()

# --------------------------------------------------------------------------
# Delay at a distance
# --------------------------------------------------------------------------
def at(kind, distance):
    return model.parts(kind, cells[kind], distance)


problems = []
gates = [kind for kind, _name, _pins in SPARES if kind != "flop"]

# --------------------------------------------------------------------------
# Grid classes
# --------------------------------------------------------------------------
# A class of radius R serves every cell within R of a group point, and the
# group's gates stand up to the spread away after legalization. Its floor is
# the slack that a path near the group needs to take the slowest type at
# that distance and keep the margin. A repeater chain spans the pitch (2R),
# so buf_2 is counted at the pitch as well.
plain_radius = options.hop_um / 2.0
classes = {}
for name, factor in CLASSES:
    radius = factor * plain_radius
    distance = radius + options.spread_um + options.legalization_um
    delays = {kind: at(kind, distance) for kind in gates}
    hop = at("buf", 2.0 * radius)
    slowest = max(delays, key=lambda kind: delays[kind]["total_ns"])
    need = max(delays[slowest]["total_ns"], hop["total_ns"])
    setter = slowest if delays[slowest]["total_ns"] >= hop["total_ns"] else "buf hop"
    floor = options.margin_ns + need
    for kind, parts in list(delays.items()) + [("buf hop", hop)]:
        if parts["slew_out_ns"] > slew_limit:
            problems.append(f"{name} class: {kind} has {parts['slew_out_ns']:.3f} ns of output slew at "
                            f"{parts['distance_um']:.0f} um, over {slew_limit:.3f} ns")
    reaches = {}
    for kind in gates:
        best, _beyond = reach(model, kind, cells[kind], need, slew_limit)
        reaches[kind] = best["distance_um"] if best else 0.0
    classes[name] = {"radius_um": radius, "distance_um": distance, "floor_ns": round(floor, 4), "set_by": setter,
                     "delays": delays, "hop": hop, "reach_um": reaches}

print("Grid classes: radius R, distance from a cell to its group's gates, floor of the paths near a group")
print(f"  {'class':<7} {'R':>6} {'pitch':>6} {'cells':>6} {'floor':>7}  {'set by':<8} "
      + " ".join(f"{kind:>6}" for kind in gates) + f" {'hop':>6}")
print(f"  {'':<7} {'um':>6} {'um':>6} {'um':>6} {'ns':>7}  {'':<8} "
      + " ".join(f"{'ns':>6}" for kind in gates) + f" {'ns':>6}")
for name, entry in classes.items():
    print(f"  {name:<7} {entry['radius_um']:6.1f} {2 * entry['radius_um']:6.1f} {entry['distance_um']:6.1f} "
          f"{entry['floor_ns']:7.3f}  {entry['set_by']:<8} "
          + " ".join(f"{entry['delays'][kind]['total_ns']:6.3f}" for kind in gates) + f" {entry['hop']['total_ns']:6.3f}")
print()
print("Reach of each type within its class's floor less the margin (um)")
print(f"  {'class':<7} " + " ".join(f"{kind:>6}" for kind in gates))
for name, entry in classes.items():
    print(f"  {name:<7} " + " ".join(f"{entry['reach_um'][kind]:6.0f}" for kind in gates))
    # Reach is found in whole steps, so it may fall short of the distance by less than one
    short = [kind for kind in gates if entry["reach_um"][kind] + STEP_UM <= entry["distance_um"]]
    if short:
        problems.append(f"{name} class: {', '.join(short)} reach less than {entry['distance_um']:.0f} um")
    if entry["reach_um"]["buf"] + STEP_UM <= 2 * entry["radius_um"]:
        problems.append(f"{name} class: buf_2 reaches {entry['reach_um']['buf']:.0f} um, less than the pitch")

# --------------------------------------------------------------------------
# Spare flops
# --------------------------------------------------------------------------
# One clk_core flop stands for k plain groups, on a grid of radius R x sqrt(k).
# A cell lies within that radius of a flop point, and the flop's group,
# the nearest grid point of any class, within the coarse radius, the spread
# and legalization of the point. The layout
# session takes k from the power budget, so every k of the range is given.
plain = classes["plain"]
low, high = options.flop_groups
flop_grid = {}
print()
print("Spare flops: one clk_core flop per k plain groups")
print(f"  {'k':>3} {'radius':>7} {'reach':>7} {'detour':>7} {'floor':>7} {'slew':>6}")
print(f"  {'':>3} {'um':>7} {'um':>7} {'ns':>7} {'ns':>7} {'ns':>6}")
for groups in range(low, high + 1):
    radius = plain_radius * math.sqrt(groups)
    distance = radius + classes["coarse"]["distance_um"]
    parts = at("flop", distance)
    flop_grid[str(groups)] = {"radius_um": round(radius, 2), "reach_um": round(distance, 2),
                              "detour_ns": round(parts["total_ns"], 4),
                              "floor_ns": round(parts["total_ns"] + options.margin_ns, 4),
                              "slew_ns": round(parts["slew_out_ns"], 4)}
    entry = flop_grid[str(groups)]
    print(f"  {groups:3d} {radius:7.1f} {distance:7.1f} {entry['detour_ns']:7.3f} {entry['floor_ns']:7.3f} "
          f"{entry['slew_ns']:6.3f}")
    if parts["slew_out_ns"] > slew_limit:
        problems.append(f"flop at {distance:.0f} um has {parts['slew_out_ns']:.3f} ns of output slew")

# --------------------------------------------------------------------------
# Worked example
# --------------------------------------------------------------------------
if options.detail in gates:
    parts = plain["delays"][options.detail]
    distance = parts["distance_um"]
    wire = wire_cap * distance
    print()
    print(f"Worked example: {options.detail} ({cells[options.detail].name}) at {distance:.0f} um, plain class")
    print(f"  wire                 {wire * 1000:7.2f} fF  {wire_res * distance * 1000:7.1f} ohm")
    print(f"  tapped net           {late_cell:.2f} x increase from {TAPPED_LOAD_PF * 1000:.0f} fF by ({wire * 1000:.2f} + "
          f"{parts['tap_pin_pf'] * 1000:.2f}) fF = {parts['driver_ns']:.4f} ns")
    print(f"  input wire           {late_net:.2f} x {parts['input_elmore_ns']:.4f} ns Elmore")
    print(f"  (a) tapped           {parts['tapped_ns']:.4f} ns, slew at spare input {parts['slew_in_ns']:.3f} ns")
    print(f"  (b) spare            {late_cell:.2f} x {parts['raw_cell_ns']:.4f} ns at "
          f"{parts['output_load_pf'] * 1000:.2f} fF = {parts['spare_ns']:.4f} ns")
    print(f"  (c) output wire      {parts['output_ns']:.4f} ns")
    print(f"  total                {parts['total_ns']:.4f} ns, with the margin {parts['total_ns'] + options.margin_ns:.4f} ns "
          f"against the floor of {plain['floor_ns']:.3f} ns")
    print(f"  output slew          {parts['slew_out_ns']:.3f} ns of {slew_limit:.3f} ns")

# --------------------------------------------------------------------------
# Record and verdict
# --------------------------------------------------------------------------
def rounded(parts):
    return {key: round(value, 4) for key, value in parts.items()}


if options.json:
    record = {kind: plain["reach_um"][kind] for kind in gates}
    record["flop"] = flop_grid[str(low)]["reach_um"]
    record["classes"] = {name: {"radius_um": entry["radius_um"], "distance_um": entry["distance_um"],
                                "floor_ns": entry["floor_ns"], "set_by": entry["set_by"],
                                "reach_um": entry["reach_um"], "hop": rounded(entry["hop"]),
                                "delays": {kind: rounded(parts) for kind, parts in entry["delays"].items()}}
                         for name, entry in classes.items()}
    record["flop_grid"] = flop_grid
    record["inputs"] = {
        "liberty": options.lib, "wire_values": options.rc, "grade": options.grade, "sdc": options.sdc,
        "margin_ns": options.margin_ns, "hop_um": options.hop_um, "spread_um": options.spread_um,
        "legalization_um": options.legalization_um, "slew_target_ns": round(slew_limit, 4), "cell_derate": late_cell,
        "wire_derate": late_net, "layers": options.layers, "wire_ohm_per_um": round(wire_res * 1000, 4),
        "wire_ff_per_um": round(wire_cap * 1000, 4), "cap_scale": options.cap_scale, "res_scale": options.res_scale,
        "weak_drivers": list(WEAK_DRIVERS), "tapped_load_pf": TAPPED_LOAD_PF, "load_pin": load_name,
        "load_pin_ff": round(load_cap * 1000, 4), "input_slew_ns": options.input_slew_ns,
        "clock_slew_ns": clock_transition, "period_ns": period, "step_um": STEP_UM,
    }
    with open(options.json, "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")

if options.tcl:
    with open(options.tcl, "w") as handle:
        handle.write("# Written by scripts/spare_reach.py from the slow Liberty and the grade\n")
        for name, entry in classes.items():
            handle.write(f"set ::spare_class({name},radius) {entry['radius_um']:.2f}\n")
            handle.write(f"set ::spare_class({name},floor)  {entry['floor_ns']:.4f}\n")
        for groups, entry in flop_grid.items():
            handle.write(f"set ::spare_flop_grid({groups},radius) {entry['radius_um']:.2f}\n")
            handle.write(f"set ::spare_flop_grid({groups},reach)  {entry['reach_um']:.2f}\n")

print()
if problems:
    for problem in problems:
        print(f"  {problem}")
    print(f"spare_reach: FAIL: {len(problems)} problems")
    sys.exit(1)
floors = ", ".join(f"{name} {entry['floor_ns']:.3f} ns" for name, entry in classes.items())
print(f"spare_reach: PASS: floors {floors}, flop reach {flop_grid[str(low)]['reach_um']:.0f} to "
      f"{flop_grid[str(high)]['reach_um']:.0f} um")
