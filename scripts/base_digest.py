#!/usr/bin/env python3
# ==========================================================================
# base_digest.py: digest of a layout's die, rows and placement
# ==========================================================================

import argparse
import hashlib
import re
import sys

LISTED = 20

parser = argparse.ArgumentParser(description="die, rows and placed instances of a DEF, by row")
modes = parser.add_subparsers(dest="mode", required=True)
write_mode = modes.add_parser("write", help="write the digest of a DEF")
write_mode.add_argument("def_file")
write_mode.add_argument("digest")
write_mode.add_argument("--source", required=True, help="the layout, as the header names it")
write_mode.add_argument("--command", required=True, help="the command that writes the digest, for its header")
compare_mode = modes.add_parser("compare", help="compare a DEF with a digest")
compare_mode.add_argument("def_file")
compare_mode.add_argument("digest")
compare_mode.add_argument("--reference", help="DEF of the digest's layout, to name the instances that differ")
compare_mode.add_argument("--edits", help="damage the DEF as this file says before the compare")
options = parser.parse_args()


class CannotRead(Exception):
    pass


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path):
    """Die, rows and components, in database units as written."""
    design = {"design": None, "units": None, "die": None, "rows": [], "components": {}}
    statement, in_components = "", False
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if in_components:
                if stripped.startswith("END COMPONENTS"):
                    if statement:
                        raise CannotRead(f"{path} line {number}: component statement without its ';'")
                    break
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                add_component(design["components"], statement.strip(), path, number)
                statement = ""
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                if len(points) != 2:
                    raise CannotRead(f"{path} line {number}: die area is not one rectangle")
                design["die"] = tuple(int(value) for point in points for value in point)
            elif words[0] == "ROW":
                found = ROW.fullmatch(stripped)
                if not found:
                    raise CannotRead(f"{path} line {number}: cannot read the row")
                name, site, x, y, orient, across, up, step_x, step_y = found.groups()
                design["rows"].append((name, site, int(x), int(y), orient, int(across or 1), int(up or 1),
                                       int(step_x or 0), int(step_y or 0)))
            elif words[0] == "COMPONENTS":
                in_components = True
                design["declared"] = int(words[1])
        else:
            raise CannotRead(f"{path}: no complete COMPONENTS section")
    missing = [key for key in ("design", "units", "die") if design[key] is None]
    if missing or not design["rows"]:
        raise CannotRead(f"{path}: no {', '.join(missing + ([] if design['rows'] else ['ROW']))}")
    if len(design["components"]) != design["declared"]:
        raise CannotRead(f"{path}: COMPONENTS declares {design['declared']}, {len(design['components'])} read")
    return design


def add_component(components, statement, path, number):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        raise CannotRead(f"{path} line {number}: cannot read the component '{statement[:60]}'")
    name, master = words[1], words[2]
    found = PLACEMENT.search(statement)
    if found:
        status, x, y, orient = found[1], int(found[2]), int(found[3]), found[4]
    elif "UNPLACED" in words:
        status, x, y, orient = "UNPLACED", None, None, None
    else:
        raise CannotRead(f"{path} line {number}: {name} has no placement")
    if name in components:
        raise CannotRead(f"{path} line {number}: {name} appears twice")
    components[name] = (master, status, x, y, orient)


# --------------------------------------------------------------------------
# Canonical lines and hashes
# --------------------------------------------------------------------------
def component_line(name, fields):
    master, status, x, y, orient = fields
    if x is None:
        return f"{name} {master} {status}"
    return f"{name} {master} {status} {x} {y} {orient}"


def row_line(row):
    return " ".join(str(value) for value in row)


def row_of(rows, x, y):
    """The first row whose sites hold the origin."""
    if x is None:
        return None
    for name, _site, row_x, row_y, _orient, across, up, step_x, step_y in rows:
        if up == 1 and y == row_y and row_x <= x < row_x + across * max(step_x, 1):
            return name
        if across == 1 and up > 1 and x == row_x and row_y <= y < row_y + up * max(step_y, 1):
            return name
    return None


def by_row(design):
    """Canonical component lines grouped by the row that holds their origin."""
    rows = design["rows"]
    lookup = {}
    for row in rows:
        lookup.setdefault(row[3] if row[6] == 1 else None, []).append(row)
    groups = {row[0]: [] for row in rows}
    groups["off_rows"] = []
    for name, fields in design["components"].items():
        _master, _status, x, y, _orient = fields
        row = row_of(lookup.get(y, []), x, y) if x is not None else None
        if row is None and x is not None:
            row = row_of(lookup.get(None, []), x, y)
        groups[row or "off_rows"].append(component_line(name, fields))
    return groups


def sha(lines):
    digest = hashlib.sha256()
    for line in sorted(lines):
        digest.update(line.encode() + b"\n")
    return digest.hexdigest()


def summary(design):
    """Digest entries in the file's order: key, then its words."""
    groups = by_row(design)
    entries = [("design", [design["design"]]), ("units", [str(design["units"])]),
               ("die", [str(value) for value in design["die"]]),
               ("rows", [str(len(design["rows"])), sha(row_line(row) for row in design["rows"])])]
    for row in design["rows"]:
        entries.append((f"row {row[0]}", [str(len(groups[row[0]])), sha(groups[row[0]])]))
    entries.append(("off_rows", [str(len(groups["off_rows"])), sha(groups["off_rows"])]))
    every = [line for lines in groups.values() for line in lines]
    entries.append(("total", [str(len(every)), sha(every)]))
    return entries, groups


# --------------------------------------------------------------------------
# Damage for the self-test
# --------------------------------------------------------------------------
def apply_edits(design, path):
    """Edits, one a line: move INSTANCE DX DY, master INSTANCE MASTER, delete INSTANCE."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRead(f"edits {path}: {error.strerror}")
    components, done = design["components"], []
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 2 or words[1] not in components:
            raise CannotRead(f"edits {path}: '{line.strip()}' names no instance of the layout")
        master, status, x, y, orient = components[words[1]]
        if words[0] == "move" and len(words) == 4 and x is not None:
            components[words[1]] = (master, status, x + int(words[2]), y + int(words[3]), orient)
            done.append(f"moved {words[1]} by ({words[2]}, {words[3]})")
        elif words[0] == "master" and len(words) == 3:
            components[words[1]] = (words[2], status, x, y, orient)
            done.append(f"{words[1]} made {words[2]} in place of {master}")
        elif words[0] == "delete" and len(words) == 2:
            del components[words[1]]
            done.append(f"deleted {words[1]} ({master})")
        else:
            raise CannotRead(f"edits {path}: '{line.strip()}' is no edit")
    if not done:
        raise CannotRead(f"edits {path} holds no edit")
    return done


# --------------------------------------------------------------------------
# Digest file
# --------------------------------------------------------------------------
def write(entries, path, source, command):
    width = max(len(key) for key, _words in entries)
    with open(path, "w") as out:
        out.write(f"# Die, rows and placement of {source}, as a digest by row.\n")
        out.write(f"# Generated by scripts/base_digest.py ({command}); not edited by hand.\n")
        out.write("# Coordinates are DEF database units. A row line holds the count and the SHA-256 of the\n")
        out.write("# sorted lines 'name master status x y orient' of the instances whose origin lies in it.\n")
        for key, words in entries:
            if len(words) == 2 and words[0].isdigit():
                out.write(f"{key:<{width}}  {words[0]:>6}  {words[1]}\n")
            else:
                out.write(f"{key:<{width}}  {'  '.join(words)}\n")


def read_digest(path):
    entries = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRead(f"digest {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key, values = (f"row {words[1]}", words[2:]) if words[0] == "row" else (words[0], words[1:])
        if (key in entries or not values
                or (words[0] in ("row", "rows", "off_rows", "total") and len(values) != 2)):
            raise CannotRead(f"digest {path} line {number}: cannot read '{line}'")
        entries[key] = values
    missing = [key for key in ("design", "units", "die", "rows", "off_rows", "total") if key not in entries]
    if missing:
        raise CannotRead(f"digest {path} has no {', '.join(missing)}")
    return entries


# --------------------------------------------------------------------------
# Instances that differ
# --------------------------------------------------------------------------
def instance_differences(design, reference):
    mine, theirs = design["components"], reference["components"]
    found = []
    for name in sorted(set(mine) | set(theirs)):
        if name not in mine:
            found.append(f"{name}: missing, was {component_line(name, theirs[name])}")
        elif name not in theirs:
            found.append(f"{name}: added, {component_line(name, mine[name])}")
        elif mine[name] != theirs[name]:
            found.append(f"{name}: {component_line(name, mine[name])}, was {component_line(name, theirs[name])}")
    return found


# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
try:
    design = read_def(options.def_file)
    if options.mode == "write":
        entries, groups = summary(design)
        write(entries, options.digest, options.source, options.command)
        print(f"base_digest: {len(design['rows'])} rows, {len(design['components'])} instances "
              f"({len(groups['off_rows'])} off the rows) of {options.def_file} in {options.digest}")
        sys.exit(0)

    edits = apply_edits(design, options.edits) if options.edits else []
    recorded = read_digest(options.digest)
    reference = read_def(options.reference) if options.reference else None
except CannotRead as error:
    print(f"base_digest: FAIL: cannot compare: {error}")
    sys.exit(1)

for line in edits:
    print(f"  edit: {line}")
entries, groups = summary(design)
differing = []
for key, words in entries:
    wanted = recorded.pop(key, None)
    if wanted is None:
        differing.append((key, f"{' '.join(words[:1])} instances, not in the digest"))
    elif wanted != words:
        if key.startswith("row ") or key in ("off_rows", "total"):
            shown = f"{words[0]} instances, digest {wanted[0]}" if words[0] != wanted[0] else f"{words[0]} instances, other hash"
        else:
            shown = f"{' '.join(words)}, digest {' '.join(wanted)}"
        differing.append((key, shown))
for key, wanted in recorded.items():
    differing.append((key, f"in the digest ({' '.join(wanted[:1])}), not in the layout"))

source = f"{options.def_file}{' with its edits' if edits else ''}"
if not differing:
    print(f"base_digest: PASS: {source} matches {options.digest}: die, {len(design['rows'])} rows and "
          f"{len(design['components'])} instances")
    sys.exit(0)

rows = [key for key, _shown in differing if key.startswith("row ") or key == "off_rows"]
others = [key for key, _shown in differing if not (key.startswith("row ") or key == "off_rows" or key == "total")]
for key, shown in differing:
    print(f"  differs: {key:<14} {shown}")
if reference:
    found = instance_differences(design, reference)
    print(f"  instances against {options.reference}: {len(found)} differ")
    for line in found[:LISTED]:
        print(f"    {line}")
    if len(found) > LISTED:
        print(f"    and {len(found) - LISTED} more")
print(f"base_digest: FAIL: {source} against {options.digest}: {len(rows)} rows differ"
      + (f", and {', '.join(others)}" if others else ""))
sys.exit(1)
