#!/usr/bin/env python3
# ==========================================================================
# eco_place.py: free sites for the cells of a functional ECO
# ==========================================================================
"""Chooses a site for each new cell of an ECO in the final layout.

Fill cells are the only free sites. A new cell takes the sites of fill cells
in one row, as near as it can to the centre of the cells that it reads and
drives, where no wire or via of another net lies on Metal1 or Metal2 over
it, so that no other net has to be routed again, and outside the padding of
the cells on clock trunks. Fill cells fill the sites left over.

    eco_place.py --def FINAL.def --lef TECH.lef CELLS.lef --changes CHANGES.json
                 --fill-cells FILL... --padding SITES --trunk-rule RULE --tcl PLACES.tcl
"""

import argparse
import json
import re
import sys

SEARCH_ROWS = 40
REFILL_COST_UM = 5.0
BLOCKING_LAYERS = ("Metal1", "Metal2")
SHAPE_MARGIN_UM = 0.3

# DEF orientations as the layout database names them
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------
def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1\b", text, re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            macros[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "pins": pins,
            }
    return macros


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------
def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return text[start:end]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"\nROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text):
        rows.append({"name": match.group(1), "x": int(match.group(3)), "y": int(match.group(4)),
                     "orient": match.group(5), "count": int(match.group(6)), "step": int(match.group(7))})
    components = {}
    for match in re.finditer(r"\n\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             section(text, "COMPONENTS")):
        components[match.group(1)] = {"master": match.group(2), "x": int(match.group(4)),
                                      "y": int(match.group(5)), "orient": match.group(6)}
    nets = {}
    for block in section(text, "NETS").split("\n    - ")[1:]:
        head, _, routing = block.partition("+ ROUTED")
        name = head.split()[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
        nets[name] = {"pins": pins, "rule": rule.group(1) if rule else None, "shapes": wire_shapes(routing)}
    return units, rows, components, nets


def wire_shapes(routing):
    """Boxes of the wires, vias and patches on the blocking layers."""
    shapes = []
    for statement in re.split(r"\n\s*NEW ", routing):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT" and last is not None:
                values = [int(value) for value in tokens[index + 2:index + 6]]
                if layer in BLOCKING_LAYERS:
                    shapes.append((last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
                index += 7
            elif token == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(last)
                index = close + 1
            elif re.match(r"(?i)via[12]", token) and last is not None:
                # A via from Metal1 or Metal2 lands on Metal2
                shapes.append((last[0], last[1], last[0], last[1]))
                index += 1
            else:
                index += 1
        if layer in BLOCKING_LAYERS:
            for first, second in zip(points, points[1:]):
                shapes.append((min(first[0], second[0]), min(first[1], second[1]),
                               max(first[0], second[0]), max(first[1], second[1])))
    return shapes


# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
def fills_in(width, fill_cells, macros, site):
    """Fill cells, widest first, over a width in sites."""
    chosen = []
    for name in fill_cells:
        sites = round(macros[name]["width"] * 1000) // site
        while width >= sites:
            chosen.append((name, sites))
            width -= sites
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--fill-cells", nargs="+", required=True)
    parser.add_argument("--padding", type=int, required=True)
    parser.add_argument("--trunk-rule", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    macros = read_lef(arguments.lef)
    units, rows, components, nets = read_def(arguments.layout)
    changes = json.load(open(arguments.changes))
    fill_cells = arguments.fill_cells
    row_height = rows[1]["y"] - rows[0]["y"]
    site = rows[0]["step"]

    # Cells on trunks keep their padding
    padded = set()
    for net in nets.values():
        if net["rule"] != arguments.trunk_rule:
            continue
        for component, _ in net["pins"]:
            master = components.get(component, {}).get("master", "")
            if re.match(r"sg13g2_\w*(buf|lgcp)", master):
                padded.add(component)

    # Cells of each row, by the row's origin
    by_row = {}
    for name, component in components.items():
        by_row.setdefault(component["y"], []).append(name)

    # Wires of the nets that the change does not touch, by row
    touched = set()
    for change in changes:
        touched.update(change["inputs"].values())
        touched.add(change["old_net"])
    blocked = {}
    for name, net in nets.items():
        if name in touched:
            continue
        for box in net["shapes"]:
            low = (box[1] - rows[0]["y"]) // row_height - 1
            high = (box[3] - rows[0]["y"]) // row_height + 1
            for index in range(max(low, 0), high + 1):
                blocked.setdefault(index, []).append(box)

    margin = round(SHAPE_MARGIN_UM * units)
    places = []
    lines = []
    for change in changes:
        cell = change["cell"]
        width = round(macros[change["master"]]["width"] * units)

        # Centre of the cells that the new cell reads and drives
        neighbours = [change["register"]]
        for net_name in change["inputs"].values():
            for component, pin in nets[net_name]["pins"]:
                master = components.get(component, {}).get("master")
                if master and macros[master]["pins"].get(pin) == "OUTPUT":
                    neighbours.append(component)
        centres = []
        for name in neighbours:
            component = components[name]
            macro = macros[component["master"]]
            centres.append((component["x"] + macro["width"] * units / 2, component["y"] + macro["height"] * units / 2))
        target_x = sum(x for x, _ in centres) / len(centres)
        target_y = sum(y for _, y in centres) / len(centres)

        best = None
        for index, row in enumerate(rows):
            centre_y = row["y"] + row_height / 2
            if abs(centre_y - target_y) > SEARCH_ROWS * row_height:
                continue
            cells = sorted(by_row.get(row["y"], []), key=lambda name: components[name]["x"])
            runs = []
            current = None
            previous_padded = False
            for name in cells:
                component = components[name]
                low = component["x"]
                high = low + round(macros[component["master"]]["width"] * units)
                if component["master"] in fill_cells:
                    if current and current["high"] == low:
                        current["high"] = high
                        current["fills"].append(name)
                    else:
                        if current:
                            runs.append(current)
                        current = {"low": low, "high": high, "fills": [name], "after_padded": previous_padded,
                                   "before_padded": False}
                    continue
                if current:
                    current["before_padded"] = name in padded
                    runs.append(current)
                    current = None
                previous_padded = name in padded
            if current:
                runs.append(current)

            for run in runs:
                low = run["low"] + (arguments.padding * site if run["after_padded"] else 0)
                high = run["high"] - (arguments.padding * site if run["before_padded"] else 0)
                edges = set()
                for name in run["fills"]:
                    start = components[name]["x"]
                    end = start + round(macros[components[name]["master"]]["width"] * units)
                    edges.update((start, end - width))
                for x in sorted(edges):
                    if x < low or x + width > high:
                        continue
                    box = (x - margin, row["y"] - margin, x + width + margin, row["y"] + row_height + margin)
                    if any(shape[0] <= box[2] and shape[2] >= box[0] and shape[1] <= box[3] and shape[3] >= box[1]
                           for shape in blocked.get(index, [])):
                        continue
                    under = []
                    for name in run["fills"]:
                        start = components[name]["x"]
                        end = start + round(macros[components[name]["master"]]["width"] * units)
                        if end > x and start < x + width:
                            under.append((name, start, end))
                    span_low = min(start for _, start, _ in under)
                    span_high = max(end for _, _, end in under)
                    left = fills_in((x - span_low) // site, fill_cells, macros, site)
                    right = fills_in((span_high - x - width) // site, fill_cells, macros, site)
                    distance = (abs(x + width / 2 - target_x) + abs(centre_y - target_y)) / units
                    cost = distance + REFILL_COST_UM * (len(left) + len(right))
                    if best is None or cost < best[0]:
                        best = (cost, distance, row, x, under, span_low, left, right)
        if best is None:
            sys.exit(f"eco_place: FAIL: no free sites for {cell} within {SEARCH_ROWS} rows")

        cost, distance, row, x, under, span_low, left, right = best
        added = []
        position = span_low
        for name, sites in left:
            added.append((f"ECO_FILL_{row['name']}_{(position - row['x']) // site}", name, position))
            position += sites * site
        position = x + width
        for name, sites in right:
            added.append((f"ECO_FILL_{row['name']}_{(position - row['x']) // site}", name, position))
            position += sites * site

        # The cell and its fill cells stand in the layout for the next cell
        for name, _, _ in under:
            by_row[row["y"]].remove(name)
            del components[name]
        components[cell] = {"master": change["master"], "x": x, "y": row["y"], "orient": row["orient"]}
        by_row[row["y"]].append(cell)
        for name, master, position in added:
            components[name] = {"master": master, "x": position, "y": row["y"], "orient": row["orient"]}
            by_row[row["y"]].append(name)
        places.append((cell, x, row["y"], row["orient"], [name for name, _, _ in under], added))
        lines.append(f"{cell}: {row['name']} at x {x / units:.2f} um, {distance:.1f} um from the centre of "
                     f"{len(neighbours)} cells, {len(under)} fill cells removed, {len(added)} added")

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_place.py from the frozen layout; not edited by hand.\n")
        out.write("# cell, x, y, orientation, fill cells removed, fill cells added\n")
        out.write("set eco_places {\n")
        for cell, x, y, orient, removed, added in places:
            fills = " ".join(f"{{{name} {master} {position}}}" for name, master, position in added)
            out.write(f"    {{{cell} {x} {y} {ORIENTATIONS[orient]} {{{' '.join(removed)}}} {{{fills}}}}}\n")
        out.write("}\n")
    for line in lines:
        print("eco_place: " + line)


if __name__ == "__main__":
    main()
