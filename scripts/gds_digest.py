#!/usr/bin/env python3
# ==========================================================================
# gds_digest.py: digest of a GDS by layer, with its instance tree
# ==========================================================================

import argparse
import hashlib
import multiprocessing
import sys
import time

import klayout.db as db

LISTED = 5

parser = argparse.ArgumentParser(description="shapes of every cell by layer, and the instance tree, of a GDS")
modes = parser.add_subparsers(dest="mode", required=True)
write_mode = modes.add_parser("write", help="write the digest of a GDS")
write_mode.add_argument("gds")
write_mode.add_argument("digest")
write_mode.add_argument("--source", required=True, help="the layout, as the header names it")
write_mode.add_argument("--command", required=True, help="the command that writes the digest, for its header")
compare_mode = modes.add_parser("compare", help="compare a GDS with a digest")
compare_mode.add_argument("gds")
compare_mode.add_argument("digest")
compare_mode.add_argument("--reference", help="GDS of the digest's layout, to name the cells and shapes that differ")
compare_mode.add_argument("--edits", help="damage the GDS as this file says before the compare")
for mode in (write_mode, compare_mode):
    mode.add_argument("--top", default="evp_top")
    mode.add_argument("--threads", type=int, default=4)
options = parser.parse_args()

started = time.time()


class CannotRead(Exception):
    pass


# --------------------------------------------------------------------------
# Canonical lines
# --------------------------------------------------------------------------
# Properties are written by key and value, because a property id is only an
# index of the file that was read.
def properties(item):
    if not item.prop_id:
        return ""
    return " {" + ", ".join(sorted(f"{key!r}: {value!r}" for key, value in item.properties().items())) + "}"


def shape_line(shape):
    if shape.is_box():
        text = f"box {shape.box}"
    elif shape.is_path():
        text = f"path {shape.path}"
    elif shape.is_polygon() or shape.is_simple_polygon():
        text = f"polygon {shape.polygon}"
    elif shape.is_text():
        label = shape.text
        text = f"text {label.string!r} {label.trans} size {label.size} font {label.font} " \
               f"align {label.halign.to_i()} {label.valign.to_i()}"
    else:
        text = f"other {shape}"
    return text + properties(shape)


def instance_line(layout, instance):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    text = f"{layout.cell(instance.cell_index).name} {trans}"
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text + properties(instance)


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode() + b"\n")
    return digest.hexdigest()


# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
def read_layout(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRead(f"{path}: {str(error).splitlines()[0]}")
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top]:
        raise CannotRead(f"{path} has the top cells {', '.join(tops) or 'none'}, where {top} alone is expected")
    return layout


def cells_by_name(layout):
    return sorted(layout.each_cell(), key=lambda cell: cell.name)


def layer_names(layout):
    return {index: f"{info.layer}/{info.datatype}" for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def cell_shapes(cell, index):
    return sorted(shape_line(shape) for shape in cell.shapes(index).each())


def cell_instances(layout, cell):
    return sorted(instance_line(layout, instance) for instance in cell.each_inst())


# The workers are forked after the read, so they share the layout unchanged.
LAYOUT = None


def layer_entry(index):
    lines, count = [], 0
    for cell in cells_by_name(LAYOUT):
        if cell.shapes(index).is_empty():
            continue
        shapes = cell_shapes(cell, index)
        count += len(shapes)
        lines.append(f"{cell.name} {len(shapes)} {sha(shapes)}")
    return [str(count), str(len(lines)), sha(lines)]


def instance_entry(_index=None):
    lines, count = [], 0
    for cell in cells_by_name(LAYOUT):
        instances = cell_instances(LAYOUT, cell)
        count += len(instances)
        lines.append(f"{cell.name} {len(instances)} {sha(instances)}")
    return [str(count), sha(lines)]


def summary(layout, threads):
    """Digest entries in the file's order: key, then its words."""
    global LAYOUT
    LAYOUT = layout
    names = layer_names(layout)
    layers = sorted((index for index in names if not all(cell.shapes(index).is_empty() for cell in layout.each_cell())),
                    key=lambda index: tuple(int(part) for part in names[index].split("/")))
    cell_list = [cell.name for cell in cells_by_name(layout)]
    entries = [("top", [options.top]), ("dbu", [f"{layout.dbu:g}"]),
               ("cells", [str(len(cell_list)), sha(cell_list)])]
    tasks = [("instances", None)] + [(f"layer {names[index]}", index) for index in layers]
    if threads > 1:
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            results = [pool.apply_async(instance_entry if key == "instances" else layer_entry, (index,))
                       for key, index in tasks]
            values = [result.get() for result in results]
    else:
        values = [instance_entry() if key == "instances" else layer_entry(index) for key, index in tasks]
    entries += [(key, value) for (key, _index), value in zip(tasks, values)]
    return entries


# --------------------------------------------------------------------------
# Damage for the self-test
# --------------------------------------------------------------------------
def apply_edits(layout, path):
    """Edits, one a line: move_shape LAYER/DATATYPE X Y DX DY, move_instance CELL X Y DX DY (um, top cell)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRead(f"edits {path}: {error.strerror}")
    top = layout.cell(options.top)
    done = []
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            x, y, dx, dy = (float(word) for word in words[2:])
        except ValueError:
            raise CannotRead(f"edits {path}: '{line.strip()}' is no edit")
        point = db.DPoint(x, y)
        if words[0] == "move_shape" and "/" in words[1]:
            number, datatype = (int(part) for part in words[1].split("/"))
            index = layout.find_layer(number, datatype)
            found = [] if index is None else \
                [shape for shape in top.shapes(index).each() if shape.dbbox().contains(point)]
            if len(found) != 1:
                raise CannotRead(f"edits {path}: {len(found)} shapes of {options.top} on {words[1]} "
                                 f"hold ({x:g}, {y:g}) um")
            found[0].transform(db.DTrans(dx, dy))
            done.append(f"moved the shape on {words[1]} at ({x:g}, {y:g}) um by ({dx:g}, {dy:g}) um")
        elif words[0] == "move_instance":
            found = [instance for instance in top.each_inst()
                     if instance.cell.name == words[1] and instance.dbbox().contains(point)]
            if len(found) != 1:
                raise CannotRead(f"edits {path}: {len(found)} instances of {words[1]} hold ({x:g}, {y:g}) um")
            found[0].transform(db.DTrans(dx, dy))
            done.append(f"moved the {words[1]} at ({x:g}, {y:g}) um by ({dx:g}, {dy:g}) um")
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
        out.write(f"# Shapes by layer and instance tree of {source}, as a digest.\n")
        out.write(f"# Generated by scripts/gds_digest.py ({command}); not edited by hand.\n")
        out.write("# A layer line holds its shapes in every cell, the cells that carry them, and the SHA-256 of\n")
        out.write("# the lines 'cell count sha' by cell name, each sha over that cell's sorted shape lines.\n")
        out.write("# The instance line does the same with each cell's instances, by child name and placement.\n")
        for key, words in entries:
            if key.startswith("layer "):
                out.write(f"{key:<{width}}  {words[0]:>8}  {words[1]:>4}  {words[2]}\n")
            elif key in ("cells", "instances"):
                out.write(f"{key:<{width}}  {words[0]:>8}  {'':>4}  {words[1]}\n")
            else:
                out.write(f"{key:<{width}}  {'  '.join(words)}\n")


def read_digest(path):
    entries = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRead(f"digest {path}: {error.strerror}")
    sizes = {"top": 1, "dbu": 1, "cells": 2, "instances": 2, "layer": 4}
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key, values = (words[0], words[1:])
        if words[0] == "layer" and len(words) > 1:
            key, values = f"layer {words[1]}", words[2:]
        if key in entries or sizes.get(words[0]) != len(words) - 1:
            raise CannotRead(f"digest {path} line {number}: cannot read '{line}'")
        entries[key] = values
    missing = [key for key in ("top", "dbu", "cells", "instances") if key not in entries]
    if missing or not any(key.startswith("layer ") for key in entries):
        raise CannotRead(f"digest {path} has no {', '.join(missing or ['layer'])}")
    return entries


# --------------------------------------------------------------------------
# Cells that differ
# --------------------------------------------------------------------------
def lines_by_cell(layout, key):
    if key == "instances":
        return {cell.name: cell_instances(layout, cell) for cell in layout.each_cell()}
    number, datatype = (int(part) for part in key.split()[1].split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        return {}
    return {cell.name: cell_shapes(cell, index) for cell in layout.each_cell() if not cell.shapes(index).is_empty()}


def cell_differences(layout, reference, key):
    mine, theirs = lines_by_cell(layout, key), lines_by_cell(reference, key)
    found = []
    for name in sorted(set(mine) | set(theirs)):
        here, there = mine.get(name, []), theirs.get(name, [])
        if here == there:
            continue
        only_here = sorted(set(here) - set(there))
        only_there = sorted(set(there) - set(here))
        found.append(f"{name}: {len(here)} lines, reference {len(there)}, {len(only_here)} only here, "
                     f"{len(only_there)} only in the reference")
        found += [f"  here:      {line}" for line in only_here[:LISTED]]
        found += [f"  reference: {line}" for line in only_there[:LISTED]]
    return found


# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
try:
    layout = read_layout(options.gds, options.top)
    if options.mode == "write":
        entries = summary(layout, options.threads)
        write(entries, options.digest, options.source, options.command)
        layers = sum(key.startswith("layer ") for key, _words in entries)
        instances = dict(entries)["instances"][0]
        print(f"gds_digest: {layers} layers, {layout.cells()} cells and {instances} instances of {options.gds} "
              f"in {options.digest}, {options.threads} threads, {time.time() - started:.1f} s")
        sys.exit(0)

    edits = apply_edits(layout, options.edits) if options.edits else []
    recorded = read_digest(options.digest)
except CannotRead as error:
    print(f"gds_digest: FAIL: cannot compare: {error}")
    sys.exit(1)

for line in edits:
    print(f"  edit: {line}")
entries = summary(layout, options.threads)
differing = []
for key, words in entries:
    wanted = recorded.pop(key, None)
    if wanted is None:
        differing.append((key, f"{words[0]} here, not in the digest"))
    elif wanted != words:
        if key.startswith("layer ") or key in ("cells", "instances"):
            counts = f"{words[0]}, digest {wanted[0]}" if words[0] != wanted[0] else f"{words[0]}, other hash"
            differing.append((key, counts))
        else:
            differing.append((key, f"{' '.join(words)}, digest {' '.join(wanted)}"))
for key, wanted in recorded.items():
    differing.append((key, f"in the digest ({wanted[0]}), not in the GDS"))

layers = [key for key, _words in entries if key.startswith("layer ")]
source = f"{options.gds}{' with its edits' if edits else ''}"
elapsed = time.time() - started
if not differing:
    print(f"gds_digest: PASS: {source} matches {options.digest}: {len(layers)} layers, "
          f"{dict(entries)['cells'][0]} cells and {dict(entries)['instances'][0]} instances, "
          f"{options.threads} threads, {elapsed:.1f} s")
    sys.exit(0)

for key, shown in differing:
    print(f"  differs: {key:<14} {shown}")
if options.reference:
    try:
        reference = read_layout(options.reference, options.top)
    except CannotRead as error:
        reference = None
        print(f"  cannot name the cells that differ: {error}")
    for key, _shown in differing if reference else []:
        if key.startswith("layer ") or key == "instances":
            found = cell_differences(layout, reference, key)
            cells = sum(not line.startswith(" ") for line in found)
            print(f"  {key} against {options.reference}: {cells} cells differ")
            for line in found[:4 * LISTED]:
                print(f"    {line}")
wrong_layers = [key.split()[1] for key, _shown in differing if key.startswith("layer ")]
others = [key for key, _shown in differing if not key.startswith("layer ")]
print(f"gds_digest: FAIL: {source} against {options.digest}: {len(wrong_layers)} of {len(layers)} layers differ"
      + (f" ({', '.join(wrong_layers)})" if wrong_layers else "")
      + (f", and {', '.join(others)}" if others else "") + f", {time.time() - started:.1f} s")
sys.exit(1)
