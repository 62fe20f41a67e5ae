#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py: placed design against floorplan and scan targets
# ==========================================================================
import json
import os
import re
import subprocess
import sys

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
# Placed utilization over the starting one
PLACED_UTILIZATION_MARGIN = 0.08
TOLERANCE_UM = 0.01
BANK_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
FIFO_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
TOP_SIGNAL_LAYER = "Metal5"
FORBIDDEN_LAYER = "TopMetal2"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Bands, south to north
BANDS = ("lanes", "moments", "correction", "fifo")
BAND_DENSITY_MAX = 0.60
# Lanes to moments, where the flow sets no lanes_band
LOGIC_BAND_RATIO = (250, 320)


def bits(name, first, last):
    step = 1 if first <= last else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


DIGITIZER_ORDER = (bits("dig_data", 0, 95) + bits("dig_timestamp", 0, 23)
                   + ["dig_first", "dig_valid", "dig_ready"] + bits("dig_data", 96, 191))
WEST_PREFIXES = ("apb_", "clk_", "rst_", "scan_")

# Abstract settings
EDGE_LAYERS = {"south": "Metal2", "north": "Metal2", "west": "Metal3"}
CLOSED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def flow_settings(flow):
    """Block settings from config.tcl, evaluated by tclsh, and the sizes set in floorplan.tcl and outline.tcl."""
    script = f"""
        source {flow}/config.tcl
        puts [list lef $::design(lef) chains $::design(scan_chains) signal $::design(signal_layers) \\
                   top $::design(top_signal_layer) twins $::design(scan_twins)]
    """
    words = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = tcl_list(words.strip())
    settings = dict(zip(values[0::2], values[1::2]))
    settings["lef"] = tcl_list(settings["lef"])
    chains = tcl_list(settings["chains"])
    settings["chains"] = [(clock, int(count)) for clock, count in zip(chains[0::2], chains[1::2])]
    twins = tcl_list(settings["twins"])
    settings["scan_masters"] = twins[1::2]
    settings["plain_masters"] = twins[0::2]
    sizes = r"set\s+(utilization|aspect|ring_margin|halo|bank_gap|bank_channel|fifo_channel|lanes_band)\s+([0-9.]+)\s*$"
    files = [f"{flow}/floorplan.tcl"] + [path for path in [f"{flow}/outline.tcl"] if os.path.exists(path)]
    for path in files:
        with open(path) as handle:
            for line in handle:
                found = re.match(sizes, line)
                if found:
                    settings[found[1]] = float(found[2])
    missing = {"utilization", "aspect", "ring_margin", "halo", "bank_gap", "bank_channel", "fifo_channel"} - settings.keys()
    if missing:
        raise SystemExit(f"check_floorplan: none of {', '.join(files)} sets {sorted(missing)}")
    return settings


def tcl_list(text):
    """Splits a Tcl list of plain words and braced groups."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


# --------------------------------------------------------------------------
# Inside OpenROAD's Python
# --------------------------------------------------------------------------
def run_checks(arguments):
    import odb

    settings = arguments["settings"]
    database = odb.dbDatabase.create()
    for lef in settings["lef"]:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), arguments["def"])
    block = database.getChip().getBlock()
    units = database.getTech().getDbUnitsPerMicron()
    um = lambda value: value / units
    if arguments.get("edits"):
        apply_edits(block, arguments["edits"], units)

    results = []

    def check(name, faults, figure=""):
        results.append({"check": name, "pass": not faults, "faults": faults[:12], "count": len(faults), "figure": figure})

    die, core = block.getDieArea(), block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # Outline
    faults = []
    aspect = core.dx() / core.dy()
    if abs(aspect - settings["aspect"]) > 0.02:
        faults.append(f"core aspect {aspect:.3f}, expected {settings['aspect']}")
    margins = [core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax()]
    if any(abs(um(margin) - settings["ring_margin"]) > 0.5 for margin in margins):
        faults.append(f"ring margins {[round(um(margin), 2) for margin in margins]} um, expected {settings['ring_margin']}")
    check("outline", faults, f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, aspect {aspect:.3f}")

    # Utilization
    core_area = um(core.dx()) * um(core.dy())
    used = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in insts)
    utilization = used / core_area
    ceiling = settings["utilization"] + PLACED_UTILIZATION_MARGIN
    faults = []
    if not settings["utilization"] - 0.005 <= utilization <= ceiling:
        faults.append(f"utilization {utilization:.3f} outside {settings['utilization']:.2f} .. {ceiling:.2f}")
    check("utilization", faults, f"{100 * utilization:.1f}% of {core_area:.0f} um2, at most {100 * ceiling:.0f}%")

    # Placement status
    faults = [f"{inst.getName()} is {inst.getPlacementStatus()}" for inst in cells if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED")]
    check("placed", faults, f"{len(cells)} cells")

    # Macros
    grid = database.getTech().getManufacturingGrid()
    banks, fifos, faults = {}, {}, []
    for inst in macros:
        name, master, box = inst.getName(), inst.getMaster().getName(), inst.getBBox()
        if inst.getOrient() not in ("R0", "MX"):
            faults.append(f"{name} is {inst.getOrient()}")
        if box.xMin() % grid or box.yMin() % grid:
            faults.append(f"{name} is off the manufacturing grid")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            faults.append(f"{name} lies outside the core")
        number = re.search(r"g_bank\\?\[([0-7])\\?\]", name)
        half = re.search(r"sram_(low|high)", name)
        if master == BANK_MASTER and number:
            banks[int(number[1])] = inst
        elif master == FIFO_MASTER and half:
            fifos[half[1]] = inst
        else:
            faults.append(f"{name} ({master}) is not a grid bank or FIFO half")
    for one in macros:
        for other in macros:
            a, b = one.getBBox(), other.getBBox()
            if one.getName() < other.getName() and a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                faults.append(f"{one.getName()} overlaps {other.getName()}")
    if sorted(banks) != list(range(8)) or sorted(fifos) != ["high", "low"]:
        faults.append(f"found banks {sorted(banks)} and FIFO halves {sorted(fifos)}")
    else:
        gap, channel = settings["bank_gap"], settings["bank_channel"]
        for number, inst in banks.items():
            box = inst.getBBox()
            lower = number < 4
            if inst.getOrient() != ("MX" if lower else "R0"):
                faults.append(f"bank {number} is {inst.getOrient()}, its pins must face the channel")
            if number & 1 == 0:
                right = banks[number | 1].getBBox()
                if abs(um(right.xMin() - box.xMax()) - gap) > TOLERANCE_UM or right.yMin() != box.yMin():
                    faults.append(f"banks {number} and {number | 1} are not x neighbours {gap} um apart")
            if lower:
                upper = banks[number | 4].getBBox()
                if upper.xMin() != box.xMin() or abs(um(upper.yMin() - box.yMax()) - channel) > TOLERANCE_UM:
                    faults.append(f"banks {number} and {number | 4} do not face each other across {channel} um")
            if number & 3 in (1, 2):
                right = banks[number + 1].getBBox()
                if abs(um(right.xMin() - box.xMax()) - gap) > TOLERANCE_UM:
                    faults.append(f"banks {number} and {number + 1} are not {gap} um apart")
        low, high = fifos["low"].getBBox(), fifos["high"].getBBox()
        if low.xMin() != core.xMin() or high.xMax() != core.xMax():
            faults.append("the FIFO halves are not in the north-west and north-east corners")
        if core.yMax() - low.yMax() > units or core.yMax() - high.yMax() > units:
            faults.append("the FIFO halves are not at the north edge")
        for half, inst in fifos.items():
            if inst.getOrient() != "R0":
                faults.append(f"FIFO {half} is {inst.getOrient()}, its pins must face south")
        top_bank = max(banks[number].getBBox().yMax() for number in range(4, 8))
        room = um(min(low.yMin(), high.yMin()) - top_bank)
        if room < settings["fifo_channel"] + settings["halo"] - TOLERANCE_UM:
            faults.append(f"only {room:.2f} um between the upper banks and the FIFO halves")
    check("macros", faults, f"{len(banks)} banks, {len(fifos)} FIFO halves")

    # Band densities
    faults, figure = [], "no bank rows to bound the bands"
    if sorted(banks) == list(range(8)):
        edges = [core.yMin()] + band_tops(settings, core, banks, units)
        rows_area = dict.fromkeys(BANDS, 0.0)
        cells_area = dict.fromkeys(BANDS, 0.0)
        # The rows run on under the halos at the banks' edges without pins, so
        # the placement blockages are taken off the row pieces.
        blocked = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
        for row in block.getRows():
            box = row.getBBox()
            rows_area[band_of((box.yMin() + box.yMax()) / 2, edges)] += um(free_width(box, blocked)) * um(box.dy())
        # Fill and decap cells are both CORE SPACER in the kit, and isFiller() leaves out both.
        for inst in cells:
            master = inst.getMaster()
            if master.isFiller():
                continue
            box = inst.getBBox()
            cells_area[band_of((box.yMin() + box.yMax()) / 2, edges)] += um(master.getWidth()) * um(master.getHeight())
        densities = {}
        for index, band in enumerate(BANDS):
            if rows_area[band] <= 0:
                faults.append(f"{band} band has no free rows")
                continue
            densities[band] = cells_area[band] / rows_area[band]
            if densities[band] > BAND_DENSITY_MAX:
                faults.append(f"{band} band (y {um(edges[index]):.2f} to {um(edges[index + 1]):.2f} um) at "
                              f"{100 * densities[band]:.1f}%, {cells_area[band]:.0f} um2 of cells on "
                              f"{rows_area[band]:.0f} um2 of free rows, over {100 * BAND_DENSITY_MAX:.0f}%")
        figure = ", ".join(f"{band} {100 * density:.1f}%" for band, density in densities.items()) + " of free rows"
    else:
        faults.append(figure)
    check("bands", faults, figure)

    # Keep-outs on edges without pins
    halo = round(settings["halo"] * units)
    zones = []
    for inst in macros:
        box = inst.getBBox()
        pin_edge = pin_side(inst)
        sides = {"west": (box.xMin() - halo, box.yMin(), box.xMin(), box.yMax()),
                 "east": (box.xMax(), box.yMin(), box.xMax() + halo, box.yMax()),
                 "south": (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMin()),
                 "north": (box.xMin() - halo, box.yMax(), box.xMax() + halo, box.yMax() + halo)}
        for side, zone in sides.items():
            if side != pin_edge:
                zones.append((inst.getName(), side, zone))
    faults = []
    for inst in cells:
        cell = inst.getBBox()
        for name, side, (x1, y1, x2, y2) in zones:
            if cell.xMin() < x2 and x1 < cell.xMax() and cell.yMin() < y2 and y1 < cell.yMax():
                faults.append(f"{inst.getName()} lies in the {side} halo of {name}")
    pin_faults = []
    for number, inst in banks.items():
        expected = "north" if number < 4 else "south"
        if pin_side(inst) != expected:
            pin_faults.append(f"bank {number} has its pins on the {pin_side(inst)} edge")
    for half, inst in fifos.items():
        if pin_side(inst) != "south":
            pin_faults.append(f"FIFO {half} has its pins on the {pin_side(inst)} edge")
    check("keep_outs", faults + pin_faults, f"{len(zones)} halo strips of {settings['halo']} um")

    # Spares on row sites and outside the halos
    rows = {}
    for row in block.getRows():
        rows.setdefault(row.getBBox().yMin(), []).append(row)
    spares = [inst for inst in cells if inst.getName().startswith("spare_")]
    faults = [] if spares else ["the placed design holds no spare cell"]
    for inst in spares:
        name, cell = inst.getName(), inst.getBBox()
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
            faults.append(f"{name} is {inst.getPlacementStatus()}")
            continue
        for macro, side, (x1, y1, x2, y2) in zones:
            if cell.xMin() < x2 and x1 < cell.xMax() and cell.yMin() < y2 and y1 < cell.yMax():
                faults.append(f"{name} lies in the {side} halo of {macro}")
        sites = [row for row in rows.get(cell.yMin(), [])
                 if row.getBBox().xMin() <= cell.xMin() and cell.xMax() <= row.getBBox().xMax()
                 and (cell.xMin() - row.getBBox().xMin()) % row.getSite().getWidth() == 0
                 and inst.getOrient() == row.getOrient()]
        if not sites:
            faults.append(f"{name} at ({um(cell.xMin()):.2f}, {um(cell.yMin()):.2f}) {inst.getOrient()} is on no row site")
    check("spares", faults, f"{len(spares)} spare cells on row sites, outside the halo strips")

    # Pins
    faults = []
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            faults.append(f"{bterm.getName()} has no pin shape")
            continue
        box = boxes[0]
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        edge, inside = min((("west", box.xMin() - die.xMin()), ("east", die.xMax() - box.xMax()),
                            ("south", box.yMin() - die.yMin()), ("north", die.yMax() - box.yMax())), key=lambda pair: pair[1])
        if inside > 0:
            faults.append(f"{bterm.getName()} lies {um(inside):.2f} um inside the die")
        places[bterm.getName()] = (edge, x, y, box.getTechLayer().getName())
    for name, (edge, x, y, layer) in places.items():
        wanted = "south" if name.startswith("dig_") else "north" if name.startswith("ser_") else "west" if name.startswith(WEST_PREFIXES) else None
        if edge != wanted:
            faults.append(f"{name} is on the {edge} edge, expected {wanted}")
    along = [places[name][1] for name in DIGITIZER_ORDER if name in places]
    if len(along) != len(DIGITIZER_ORDER):
        faults.append(f"{len(DIGITIZER_ORDER) - len(along)} digitizer pins are missing")
    elif any(later <= earlier for earlier, later in zip(along, along[1:])):
        wrong = [DIGITIZER_ORDER[index + 1] for index in range(len(along) - 1) if along[index + 1] <= along[index]]
        faults.append(f"digitizer pins out of order west to east at {wrong[:4]}")
    check("pins", faults, f"{len(places)} ports")

    # Layers
    faults = []
    order = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
    if settings["top"] != TOP_SIGNAL_LAYER:
        faults.append(f"the flow's top signal layer is {settings['top']}")
    low, high = settings["signal"].split("-")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        faults.append(f"the flow's signal layers {settings['signal']} leave Metal1 to Metal5")
    for name, (edge, x, y, layer) in places.items():
        if layer not in SIGNAL_LAYERS:
            faults.append(f"port {name} is on {layer}")
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                for layer in box_layers(box):
                    if layer == FORBIDDEN_LAYER or (not special and layer not in SIGNAL_LAYERS):
                        faults.append(f"{net.getName()} has a shape on {layer}")
        wire = net.getWire()
        if wire and not special:
            for layer in wire_layers(wire, order):
                if layer not in SIGNAL_LAYERS:
                    faults.append(f"{net.getName()} is routed on {layer}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == FORBIDDEN_LAYER:
                    faults.append(f"port {bterm.getName()} has a shape on {FORBIDDEN_LAYER}")
    check("layers", sorted(set(faults)), f"signals {settings['signal']}, nothing on {FORBIDDEN_LAYER}")

    # Scan chains
    check("scan", scan_faults(block, settings), scan_figure(block, settings))

    return results


def band_tops(settings, core, banks, units):
    """North edges of the four bands (DBU): the logic bands end at the halo under the lower bank row, the
    correction band at the halo over the upper row, and the FIFO band at the core's north edge."""
    halo = round(settings["halo"] * units)
    logic_top = min(banks[number].getBBox().yMin() for number in range(4)) - halo
    correction_top = max(banks[number].getBBox().yMax() for number in range(4, 8)) + halo
    if "lanes_band" in settings:
        lanes_top = core.yMin() + round(settings["lanes_band"] * units)
    else:
        lanes, moments = LOGIC_BAND_RATIO
        lanes_top = core.yMin() + round((logic_top - core.yMin()) * lanes / (lanes + moments))
    return [lanes_top, logic_top, correction_top, core.yMax()]


def band_of(y, edges):
    for band, top in zip(BANDS, edges[1:]):
        if y < top:
            return band
    return BANDS[-1]


def free_width(row, blocked):
    """Width of a row piece that no placement blockage covers."""
    spans = sorted((max(box.xMin(), row.xMin()), min(box.xMax(), row.xMax())) for box in blocked
                   if box.yMin() < row.yMax() and row.yMin() < box.yMax() and box.xMin() < row.xMax() and row.xMin() < box.xMax())
    covered, reach = 0, row.xMin()
    for start, end in spans:
        start = max(start, reach)
        if end > start:
            covered += end - start
            reach = end
    return row.dx() - covered


def edge_of(name):
    if name.startswith("dig_"):
        return "south"
    if name.startswith("ser_"):
        return "north"
    return "west" if name.startswith(WEST_PREFIXES) else None


def run_abstract_checks(arguments):
    """The abstract LEF against the port table, the pin plan and the die of the final DEF."""
    import odb

    settings = arguments["settings"]
    database = odb.dbDatabase.create()
    odb.read_lef(database, settings["lef"][0])
    library = odb.read_lef(database, arguments["lef"])
    masters = list(library.getMasters())
    units = database.getTech().getDbUnitsPerMicron()
    um = lambda value: value / units
    results = []

    def check(name, faults, figure=""):
        results.append({"check": name, "pass": not faults, "faults": faults[:12], "count": len(faults), "figure": figure})

    # Outline
    faults = []
    die = read_die(arguments["def"])
    if len(masters) != 1 or masters[0].getName() != arguments["top"]:
        faults.append(f"macros {[master.getName() for master in masters]}, expected {arguments['top']}")
        check("abstract_outline", faults)
        return results
    master = masters[0]
    width, height = master.getWidth(), master.getHeight()
    origin = master.getOrigin()
    if master.getType() != "BLOCK":
        faults.append(f"class {master.getType()}, expected BLOCK")
    if tuple(origin) != (0, 0):
        faults.append(f"origin {tuple(origin)}, expected the die corner at 0 0")
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"size {um(width)} x {um(height)} um, die {um(die[2] - die[0])} x {um(die[3] - die[1])} um")
    check("abstract_outline", faults, f"{um(width):.2f} x {um(height):.2f} um")

    # Pins against the port table
    faults, places = [], {}
    wanted = {}
    for name, direction, width_bits in arguments["ports"]:
        for bit in ([name] if width_bits == 1 else bits(name, 0, width_bits - 1)):
            wanted[bit] = "INPUT" if direction == "in" else "OUTPUT"
    found = {mterm.getName(): mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")}
    for name in sorted(set(wanted) - set(found)):
        faults.append(f"{name} is in the port table but has no pin")
    for name in sorted(set(found) - set(wanted)):
        faults.append(f"{name} has a pin but is not in the port table")
    for name, mterm in sorted(found.items()):
        if name not in wanted:
            continue
        if mterm.getIoType() != wanted[name]:
            faults.append(f"{name} is {mterm.getIoType()}, expected {wanted[name]}")
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        if len(boxes) != 1:
            faults.append(f"{name} has {len(boxes)} shapes")
            if not boxes:
                continue
        box = boxes[0]
        edge, inside = min((("west", box.xMin()), ("east", width - box.xMax()), ("south", box.yMin()),
                            ("north", height - box.yMax())), key=lambda pair: pair[1])
        layer = box.getTechLayer().getName()
        places[name] = (edge, (box.xMin() + box.xMax()) // 2)
        if inside != 0:
            faults.append(f"{name} lies {um(inside):.3f} um inside the {edge} edge")
        if edge != edge_of(name):
            faults.append(f"{name} is on the {edge} edge, expected {edge_of(name)}")
        elif layer != EDGE_LAYERS[edge]:
            faults.append(f"{name} is on {layer}, expected {EDGE_LAYERS[edge]} on the {edge} edge")
    along = [places[name][1] for name in DIGITIZER_ORDER if name in places]
    if len(along) == len(DIGITIZER_ORDER) and any(later <= earlier for earlier, later in zip(along, along[1:])):
        wrong = [DIGITIZER_ORDER[index + 1] for index in range(len(along) - 1) if along[index + 1] <= along[index]]
        faults.append(f"digitizer pins out of order west to east at {wrong[:4]}")
    check("abstract_pins", faults, f"{len(found)} signal pins, {len(wanted)} port bits in the table")

    # Obstructions
    faults, closed = [], set()
    for box in master.getObstructions():
        layer = box.getTechLayer().getName()
        if layer == FORBIDDEN_LAYER:
            faults.append(f"obstruction on {FORBIDDEN_LAYER}")
        if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) == (0, 0, width, height):
            closed.add(layer)
    for layer in CLOSED_LAYERS:
        if layer not in closed:
            faults.append(f"{layer} is not closed over the whole outline")
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() and box.getTechLayer().getName() == FORBIDDEN_LAYER:
                    faults.append(f"pin {mterm.getName()} has a shape on {FORBIDDEN_LAYER}")
    check("abstract_obstructions", faults, f"closed: {', '.join(layer for layer in CLOSED_LAYERS if layer in closed)}")

    # Supply pins
    faults, straps = [], 0
    for name, kind in SUPPLIES.items():
        mterm = master.findMTerm(name)
        if mterm is None:
            faults.append(f"no supply pin {name}")
            continue
        if mterm.getSigType() != kind:
            faults.append(f"{name} is {mterm.getSigType()}, expected {kind}")
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        if not boxes:
            faults.append(f"{name} has no shape")
        layers = sorted({box.getTechLayer().getName() for box in boxes} - {SUPPLY_LAYER})
        if layers:
            faults.append(f"{name} has shapes on {', '.join(layers)}")
        straps += len(boxes)
    extra = [mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() in ("POWER", "GROUND") and mterm.getName() not in SUPPLIES]
    if extra:
        faults.append(f"other supply pins {extra}")
    check("abstract_supplies", faults, f"{straps} {SUPPLY_LAYER} shapes on {', '.join(SUPPLIES)}")
    return results


def read_die(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                return [int(value) for value in found.groups()]
    raise SystemExit(f"check_floorplan: no die area in {path}")


def port_table(path):
    """Port names, directions and widths from the ports table of the interface specification."""
    with open(path) as handle:
        text = handle.read()
    start = text.find(".. table:: Ports")
    if start < 0:
        raise SystemExit(f"check_floorplan: no ports table in {path}")
    end = text.find(".. table::", start + 1)
    rows = re.findall(r"^\s+``(\w+)``\s+(in|out)\s+(\d+)\s", text[start:end if end > 0 else None], re.M)
    if not rows:
        raise SystemExit(f"check_floorplan: the ports table of {path} has no rows")
    return [(name, direction, int(width)) for name, direction, width in rows]


def damage_abstract(path, edits, out):
    """LEF edits, one a line: move_pin PORT DX DY (um), pin_layer PORT LAYER, drop_pin PORT,
    drop_obstruction LAYER, add_obstruction LAYER X1 Y1 X2 Y2, supply_layer PIN LAYER."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    for words in edits:
        kind = words[0]
        if kind in ("move_pin", "pin_layer", "drop_pin", "supply_layer"):
            start = lines.index(f"  PIN {words[1]}")
            end = lines.index(f"  END {words[1]}", start)
            if kind == "drop_pin":
                del lines[start:end + 1]
                continue
            for index in range(start, end):
                if kind == "move_pin" and lines[index].strip().startswith("RECT"):
                    numbers = [float(value) for value in lines[index].split()[1:5]]
                    dx, dy = float(words[2]), float(words[3])
                    numbers = [numbers[0] + dx, numbers[1] + dy, numbers[2] + dx, numbers[3] + dy]
                    lines[index] = "        RECT  " + " ".join(f"{value:.3f}" for value in numbers) + " ;"
                elif kind in ("pin_layer", "supply_layer") and lines[index].strip().startswith("LAYER"):
                    lines[index] = f"      LAYER {words[2]} ;"
        elif kind == "drop_obstruction":
            index = lines.index(f"    LAYER {words[1]} ;")
            del lines[index:index + 2]
        elif kind == "add_obstruction":
            index = lines.index("  OBS")
            lines[index + 1:index + 1] = [f"    LAYER {words[1]} ;", f"     RECT  {' '.join(words[2:6])} ;"]
        else:
            raise SystemExit(f"check_floorplan: unknown abstract edit {kind}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def box_layers(box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        return [layer.getName() for layer in (via.getTopLayer(), via.getBottomLayer())] if via else []
    return [box.getTechLayer().getName()]


def wire_layers(wire, order):
    import odb
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            return layers
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif kind == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.update((via.getTopLayer().getName(), via.getBottomLayer().getName()))


def pin_side(inst):
    """The edge of a placed macro nearest to its signal pins."""
    box, orient = inst.getBBox(), inst.getOrient()
    xs, ys = [], []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                x, y = (geometry.xMin() + geometry.xMax()) / 2, (geometry.yMin() + geometry.yMax()) / 2
                xs.append(box.xMax() - x if orient in ("MY", "R180") else box.xMin() + x)
                ys.append(box.yMax() - y if orient in ("MX", "R180") else box.yMin() + y)
    if not xs:
        return None
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    return min((("west", x - box.xMin()), ("east", box.xMax() - x), ("south", y - box.yMin()), ("north", box.yMax() - y)), key=lambda pair: pair[1])[0]


def domain_of(inst):
    """The clock port behind a register, through clock gates, buffers and inverters."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        source = drivers[0].getInst()
        inputs = [iterm for iterm in source.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        net = inputs[0].getNet() if inputs else None
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


REPEATERS = re.compile(r"sg13g2_(buf|inv|dlygate)")


def reached(net):
    """The input pins that a net reaches through buffers, inverters and delay cells."""
    found, waiting, seen = [], [net], set()
    while waiting:
        current = waiting.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in loads(current):
            inst = iterm.getInst()
            if REPEATERS.match(inst.getMaster().getName()):
                waiting += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
            else:
                found.append(iterm)
    return found


def scan_chains(block, settings):
    """Each chain from its scan_in port through SCD and Q to the gate before scan_out."""
    chains = []
    for index in range(sum(count for _, count in settings["chains"])):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net, chain, seen = (bterm.getNet() if bterm else None), [], set()
        while net is not None:
            following = [iterm for iterm in reached(net) if iterm.getMTerm().getName() == "SCD"]
            if len(following) != 1:
                break
            inst = following[0].getInst()
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
        ending = [iterm.getInst() for iterm in reached(net)] if net else []
        chains.append((chain, ending))
    return chains


def scan_faults(block, settings):
    faults = []
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in settings["plain_masters"]]
    if plain:
        faults.append(f"{len(plain)} flops have no scan twin, such as {plain[:3]}")
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() in settings["scan_masters"]}
    domains = {name: domain_of(inst) for name, inst in flops.items()}
    expected = [clock for clock, count in settings["chains"] for _ in range(count)]
    stitched = {}
    mode = block.findBTerm("scan_mode").getNet()
    for index, (chain, ending) in enumerate(scan_chains(block, settings)):
        if not chain:
            faults.append(f"chain {index} is empty or broken at scan_in[{index}]")
            continue
        for inst in chain:
            if inst.getName() in stitched:
                faults.append(f"{inst.getName()} is in chains {stitched[inst.getName()]} and {index}")
            stitched[inst.getName()] = index
        clocks = {domains.get(inst.getName()) for inst in chain}
        if clocks != {expected[index]}:
            faults.append(f"chain {index} holds registers of {sorted(str(clock) for clock in clocks)}, expected {expected[index]}")
        mode_nets = {mode.getName()} | {iterm.getNet().getName() for iterm in reached(mode) if iterm.getNet()}
        gated = False
        for gate in ending:
            if gate.findITerm("X") is None:
                continue
            outputs, waiting = set(), [gate.findITerm("X").getNet()]
            while waiting:
                net = waiting.pop()
                if net is None:
                    continue
                outputs |= {bterm.getName() for bterm in net.getBTerms()}
                for iterm in loads(net):
                    if REPEATERS.match(iterm.getInst().getMaster().getName()):
                        waiting += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal()]
            inputs = {iterm.getNet().getName() for iterm in gate.getITerms() if iterm.isInputSignal() and iterm.getNet()}
            gated |= f"scan_out[{index}]" in outputs and bool(inputs & mode_nets)
        if not gated:
            faults.append(f"chain {index} does not reach scan_out[{index}] through a gate with scan_mode")
        # A first synchronizer stage takes its data straight from another domain
        last = chain[-1]
        source = [iterm.getInst() for iterm in last.findITerm("D").getNet().getITerms() if iterm.isOutputSignal()] if last.findITerm("D").getNet() else []
        if source and source[0].getName() in domains and domains[source[0].getName()] != domains[last.getName()]:
            faults.append(f"chain {index} ends on {last.getName()}, the first stage of a synchronizer")
    missing = sorted(set(flops) - set(stitched))
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {missing[:3]}")
    return faults


def scan_figure(block, settings):
    lengths = [len(chain) for chain, _ in scan_chains(block, settings)]
    return f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} registers" if lengths else "no chains"


# --------------------------------------------------------------------------
# Damage for the self-test
# --------------------------------------------------------------------------
def apply_edits(block, edits, units):
    """Edits, one a line: orient INSTANCE ORIENT, swap_pins PORT PORT, move_pin PORT DX DY (um), swap_scan PORT PORT (the first flops of two chains),
    place_cell INSTANCE X Y (um, lower left corner), move_cells X1 Y1 X2 Y2 DX DY (um, every standard cell whose centre lies in the box)."""
    for words in edits:
        kind = words[0]
        if kind == "orient":
            inst = block.findInst(words[1])
            box, status = inst.getBBox(), inst.getPlacementStatus()
            inst.setPlacementStatus("PLACED")
            inst.setOrient(words[2])
            inst.setLocation(box.xMin(), box.yMin())
            inst.setPlacementStatus(status)
        elif kind in ("swap_pins", "move_pin"):
            first = block.findBTerm(words[1])
            here = pin_box(first)
            if kind == "swap_pins":
                second = block.findBTerm(words[2])
                there = pin_box(second)
                place_pin(second, here[0], here[1:])
                place_pin(first, there[0], there[1:])
            else:
                dx, dy = round(float(words[2]) * units), round(float(words[3]) * units)
                place_pin(first, here[0], (here[1] + dx, here[2] + dy, here[3] + dx, here[4] + dy))
        elif kind == "place_cell":
            inst = block.findInst(words[1])
            if inst is None:
                raise SystemExit(f"check_floorplan: edit names no instance {words[1]}")
            status = inst.getPlacementStatus()
            inst.setPlacementStatus("PLACED")
            inst.setLocation(round(float(words[2]) * units), round(float(words[3]) * units))
            inst.setPlacementStatus(status)
        elif kind == "move_cells":
            x1, y1, x2, y2, dx, dy = [round(float(word) * units) for word in words[1:7]]
            moved = 0
            for inst in block.getInsts():
                box = inst.getBBox()
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                if inst.getMaster().isBlock() or not (x1 <= x < x2 and y1 <= y < y2):
                    continue
                status = inst.getPlacementStatus()
                inst.setPlacementStatus("PLACED")
                inst.setLocation(box.xMin() + dx, box.yMin() + dy)
                inst.setPlacementStatus(status)
                moved += 1
            if not moved:
                raise SystemExit(f"check_floorplan: edit moves no cell: {' '.join(words)}")
        elif kind == "swap_scan":
            heads = []
            for port in words[1:3]:
                net = block.findBTerm(port).getNet()
                heads.append([iterm for iterm in reached(net) if iterm.getMTerm().getName() == "SCD"][0])
            nets = [iterm.getNet() for iterm in heads]
            for iterm, net in zip(heads, reversed(nets)):
                iterm.disconnect()
                iterm.connect(net)
        else:
            raise SystemExit(f"check_floorplan: unknown edit {kind}")


def pin_box(bterm):
    box = [box for pin in bterm.getBPins() for box in pin.getBoxes()][0]
    return box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()


def place_pin(bterm, layer, corners):
    import odb
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *corners)
    pin.setPlacementStatus("PLACED")


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------
USAGE = """usage: check_floorplan.py --def PLACED.def [--flow flow/evp] [--report FILE] [--edits FILE]
       check_floorplan.py --lef ABSTRACT.lef --def FINAL.def [--ports doc/interface.rst] [--top evp_top] ...
With --edits the placed design, or the abstract, is first damaged as FILE
says, and the run passes only if every check that FILE expects to fail does
fail. An expectation CHECK:WORD also needs a fault of CHECK that begins with
WORD. With --lef only the abstract is checked, against the port table and
the die of the final DEF."""


def main():
    if "CHECK_FLOORPLAN_ARGS" in os.environ:
        arguments = json.loads(os.environ["CHECK_FLOORPLAN_ARGS"])
        results = run_abstract_checks(arguments) if arguments.get("lef") else run_checks(arguments)
        with open(arguments["out"], "w") as handle:
            json.dump(results, handle)
        return

    options = {"--flow": "flow/evp", "--def": None, "--report": None, "--edits": None, "--lef": None,
               "--ports": "doc/interface.rst", "--top": "evp_top"}
    words = sys.argv[1:]
    while words:
        key = words.pop(0)
        if key not in options or not words:
            raise SystemExit(USAGE)
        options[key] = words.pop(0)
    if not options["--def"] or not os.path.exists(options["--def"]):
        raise SystemExit(f"check_floorplan: no placed design at {options['--def']}")

    expected, edits = set(), []
    if options["--edits"]:
        with open(options["--edits"]) as handle:
            for line in handle:
                line = line.split("#", 1)[0].split()
                if not line:
                    continue
                if line[0] == "expect":
                    expected.update(line[1:])
                else:
                    edits.append(line)
        if not expected or not edits:
            raise SystemExit(f"check_floorplan: {options['--edits']} needs edits and expect lines")

    # Work files go beside the report, because the abstract's folder is the
    # hand-off.
    checked = (options["--report"] or options["--lef"]) if options["--lef"] else options["--def"]
    out = os.path.abspath(checked) + ".check.json"
    if os.path.exists(out):
        os.remove(out)
    arguments = {"def": os.path.abspath(options["--def"]), "settings": flow_settings(options["--flow"]),
                 "edits": edits, "out": out}
    if options["--lef"]:
        if not os.path.exists(options["--lef"]):
            raise SystemExit(f"check_floorplan: no abstract at {options['--lef']}")
        lef = os.path.abspath(options["--lef"])
        if edits:
            lef = os.path.abspath(checked) + ".damaged.lef"
            damage_abstract(options["--lef"], edits, lef)
        arguments.update(lef=lef, edits=[], ports=port_table(options["--ports"]), top=options["--top"])
    environment = dict(os.environ, CHECK_FLOORPLAN_ARGS=json.dumps(arguments))
    run = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)],
                         env=environment, capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(out):
        sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
        raise SystemExit("check_floorplan: the checks did not run to the end")
    with open(out) as handle:
        results = json.load(handle)

    lines = []
    for result in results:
        verdict = "PASS" if result["pass"] else "FAIL"
        lines.append(f"{verdict:5} {result['check']:12} {result['figure']}")
        for fault in result["faults"]:
            lines.append(f"      {fault}")
        if result["count"] > len(result["faults"]):
            lines.append(f"      and {result['count'] - len(result['faults'])} more")
    failed = {result["check"] for result in results if not result["pass"]}
    if expected:
        detailed = failed | {f"{result['check']}:{fault.split()[0]}" for result in results for fault in result["faults"]
                             if not result["pass"] and fault.split()}
        caught = expected <= detailed
        lines.append(f"bad input {options['--edits']}: expected to fail {sorted(expected)}, "
                     f"failed {sorted(failed | (expected & detailed))}: "
                     + ("REJECTED as it must be" if caught else "NOT REJECTED"))
    else:
        lines.append(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    text = "\n".join(lines)
    print(text)
    if options["--report"]:
        os.makedirs(os.path.dirname(os.path.abspath(options["--report"])), exist_ok=True)
        with open(options["--report"], "w") as handle:
            handle.write(text + "\n")
    sys.exit(0 if (caught if expected else not failed) else 1)


if __name__ == "__main__":
    main()
