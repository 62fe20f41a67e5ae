#!/usr/bin/env python3
# ==========================================================================
# outline.py: outline, bands and pin rows from the netlist's area
# ==========================================================================

import argparse
import math
import re
import sys

from layout import Def, Lef
from netlist import CannotRead

parser = argparse.ArgumentParser(description="outline, bands, macro origins and pin rows at a starting utilization")
parser.add_argument("--floorplan", required=True, help="DEF at the floorplan, after the scan swap")
parser.add_argument("--placed", required=True, help="placed DEF of the reference layout, whose bands give the cells")
parser.add_argument("--reference", required=True, help="floorplan script of the reference layout, with its fixed values")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--utilization", type=float, required=True)
parser.add_argument("--lanes-band", type=float, required=True, help="height of the reference's lanes band (um)")
parser.add_argument("--write", help="write the fixed values to this Tcl file")
parser.add_argument("--command", default="", help="the command that writes the file, for its header")
parser.add_argument("--compare", action="store_true", help="compare the result with the reference's fixed values")
options = parser.parse_args()

# --------------------------------------------------------------------------
# Plan sizes
# --------------------------------------------------------------------------
SITE = 0.48
ROW = 3.78
TRACK = 0.42
GRID = 0.005
ASPECT = 1.6
RING_MARGIN = 30.0
DIE_OFFSET = 0.24
HALO = 10.0
PIN_EDGE_GAP = 2.5
BANK_GAP = 30.0
WEST_START = 20.0
BANK_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
FIFO_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SPACERS = "CORE SPACER"


def on_grid(value, step=GRID):
    return round(round(value / step) * step, 3)


def fail(text):
    print(f"outline: FAIL: {text}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Areas of the scan-swapped netlist
# --------------------------------------------------------------------------
try:
    lef = Lef(options.lef)
    floorplan = Def(options.floorplan, lef)
    placed = Def(options.placed, lef)
    reference = open(options.reference).read()
except (CannotRead, OSError) as error:
    fail(error)


def size_of(master):
    macro = lef.macros.get(master)
    if macro is None:
        fail(f"no LEF macro {master}")
    return macro


cell_area = macro_area = 0.0
macro_sizes = {}
for name, (master, *_rest) in floorplan.components.items():
    macro = size_of(master)
    width, height = macro["size"]
    if macro["class"].startswith("BLOCK"):
        macro_area += width * height
        macro_sizes[master] = (width, height)
    elif macro["class"] != SPACERS:
        cell_area += width * height
if set(macro_sizes) != {BANK_MASTER, FIFO_MASTER}:
    fail(f"the floorplan holds the macros {sorted(macro_sizes)}")
bank_width, bank_height = macro_sizes[BANK_MASTER]
fifo_width, fifo_height = macro_sizes[FIFO_MASTER]

# --------------------------------------------------------------------------
# Core and die
# --------------------------------------------------------------------------
core_needed = (cell_area + macro_area) / options.utilization
height_exact = math.sqrt(core_needed / ASPECT)
rows = math.ceil(height_exact / ROW - 1e-9)
sites = math.ceil(ASPECT * height_exact / SITE - 1e-9)
core_width, core_height = sites * SITE, rows * ROW
core_x = core_y = DIE_OFFSET + RING_MARGIN
die = (DIE_OFFSET, DIE_OFFSET, round(core_x + core_width + RING_MARGIN, 3), round(core_y + core_height + RING_MARGIN, 3))
start = (cell_area + macro_area) / (core_width * core_height)

# --------------------------------------------------------------------------
# Cells by band in the reference placement
# --------------------------------------------------------------------------
# The reference's bands follow from its macros: the logic bands end at the
# halo under the lower bank row, the correction band at the halo over the
# upper row, and the FIFO band holds the rest.
banks = sorted((y, x, orient) for name, (master, x, y, orient, _status) in placed.components.items()
               if master == BANK_MASTER)
fifos = [y for name, (master, x, y, orient, _status) in placed.components.items() if master == FIFO_MASTER]
if len(banks) != 8 or len(fifos) != 2:
    fail(f"the placed reference holds {len(banks)} banks and {len(fifos)} FIFO halves")
reference_core = placed.die[1] + RING_MARGIN
logic_top = banks[0][0] - HALO
correction_top = banks[-1][0] + bank_height + HALO
lanes_top = reference_core + options.lanes_band
band_cells = {"lanes": 0.0, "moments": 0.0, "correction": 0.0, "fifo": 0.0}
for name, (master, x, y, orient, _status) in placed.components.items():
    macro = size_of(master)
    if macro["class"].startswith("BLOCK") or macro["class"] == SPACERS or y is None:
        continue
    width, height = macro["size"]
    middle = y + height / 2
    band = ("lanes" if middle < lanes_top else "moments" if middle < logic_top
            else "correction" if middle < correction_top else "fifo")
    band_cells[band] += width * height

# --------------------------------------------------------------------------
# Band heights at one density
# --------------------------------------------------------------------------
# Each bank row blocks its width with the gaps and end halos over the bank's
# height, its halo on the edge without pins and the row gap at its pins. The
# FIFO halves block their own width and the halo on their inner side.
bank_row = 4 * bank_width + 3 * BANK_GAP + 2 * HALO
bank_blocked = 2 * bank_row * (bank_height + HALO + PIN_EDGE_GAP)
fifo_blocked = 2 * ((fifo_width + HALO) * fifo_height + fifo_width * PIN_EDGE_GAP)
free_area = core_width * core_height - bank_blocked - fifo_blocked
placed_cells = sum(band_cells.values())
density = placed_cells / free_area

fifo_band = (band_cells["fifo"] / density + fifo_blocked) / core_width
correction_band = (band_cells["correction"] / density + bank_blocked) / core_width
fifo_channel = on_grid(fifo_band - fifo_height)
bank_channel = on_grid(correction_band - 2 * (bank_height + HALO))
fifo_band = fifo_height + fifo_channel
correction_band = 2 * (bank_height + HALO) + bank_channel
logic_band = core_height - fifo_band - correction_band
lanes_band = on_grid(logic_band * band_cells["lanes"] / (band_cells["lanes"] + band_cells["moments"]))
moments_band = logic_band - lanes_band

# --------------------------------------------------------------------------
# Macro origins and pin rows
# --------------------------------------------------------------------------
# The bank rows keep the reference's offset from the 0.42 um track grid of
# Metal1 to Metal5. The trunk router's first track along a bank edge then
# lies as far from the edge as in the reference, where it leaves room for
# rule-width wire at the SRAM's Metal4 (run r27).
def on_track(value, phase):
    return on_grid(DIE_OFFSET + phase + round((value - DIE_OFFSET - phase) / TRACK) * TRACK)


core_top = core_y + core_height
fifo_y = on_grid(core_top - fifo_height)
lower_phase = round((banks[0][0] - DIE_OFFSET) % TRACK, 3)
upper_phase = round((banks[-1][0] - DIE_OFFSET) % TRACK, 3)
lower_y = on_track(core_y + logic_band + HALO, lower_phase)
upper_y = on_track(lower_y + bank_height + bank_channel, upper_phase)
bank_channel = round(upper_y - lower_y - bank_height, 3)
correction_band = 2 * (bank_height + HALO) + bank_channel
logic_band = lower_y - HALO - core_y
fifo_band = core_height - logic_band - correction_band
fifo_channel = round(fifo_band - fifo_height, 3)
lanes_band = on_grid(logic_band * band_cells["lanes"] / (band_cells["lanes"] + band_cells["moments"]))
moments_band = logic_band - lanes_band
first_bank_x = on_grid(core_x + (core_width - bank_row) / 2 + HALO)
origins = [("fifo", "low", on_grid(core_x), fifo_y, "R0"),
           ("fifo", "high", on_grid(core_x + core_width - fifo_width), fifo_y, "R0")]
for number in range(8):
    x = on_grid(first_bank_x + (number % 4) * (bank_width + BANK_GAP))
    origins.append(("bank", str(number), x, lower_y if number < 4 else upper_y, "MX" if number < 4 else "R0"))
south_row = (core_x, round(core_x + core_width, 3))
north_row = (round(core_x + fifo_width + HALO, 3), round(core_x + core_width - fifo_width - HALO, 3))
west_row = (core_x + WEST_START, round(core_y + logic_band + correction_band, 3))
pitches = {"south": (south_row[1] - south_row[0]) / 219, "north": (north_row[1] - north_row[0]) / 66,
           "west": (west_row[1] - west_row[0]) / 127}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
die_area = (die[2] - die[0]) * (die[3] - die[1])
print(f"outline: standard cells after the scan swap {cell_area:12,.0f} um2")
print(f"outline: macros                             {macro_area:12,.0f} um2")
print(f"outline: core at {100 * options.utilization:.0f}%                         {core_needed:12,.0f} um2")
print(f"outline: core {core_width:.2f} x {core_height:.2f} um ({sites} sites x {rows} rows), "
      f"starting utilization {100 * start:.2f}%")
print(f"outline: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {die_area:,.0f} um2")
print(f"outline: placed cells of the reference {placed_cells:,.0f} um2, free area {free_area:,.0f} um2, "
      f"density {100 * density:.1f}%")
print(f"outline: {'band':<11} {'cells um2':>10} {'height um':>10}")
for band, height in (("lanes", lanes_band), ("moments", moments_band), ("correction", correction_band),
                     ("fifo", fifo_band)):
    print(f"outline: {band:<11} {band_cells[band]:10,.0f} {height:10.2f}")
print(f"outline: bank rows at {lower_y:.2f} and {upper_y:.2f} um, {lower_phase:.2f} and {upper_phase:.2f} um "
      f"above a track")
print(f"outline: interpolator channel {bank_channel:.2f} um, FIFO channel {fifo_channel:.2f} um, "
      f"bank row ends {(core_width - bank_row) / 2:.2f} um, FIFO gap {core_width - 2 * fifo_width:.2f} um")
print(f"outline: pin pitch south {pitches['south']:.3f} um, north {pitches['north']:.3f} um, "
      f"west {pitches['west']:.3f} um")

# --------------------------------------------------------------------------
# Against the reference's fixed values
# --------------------------------------------------------------------------
if options.compare:
    fixed = {}
    for key in ("frozen_sites", "frozen_rows", "bank_channel", "fifo_channel"):
        found = re.search(rf"^set\s+{key}\s+([0-9.]+)\s*$", reference, re.MULTILINE)
        if not found:
            fail(f"{options.reference} sets no {key}")
        fixed[key] = float(found[1])
    fixed_origins = re.findall(r"^\s*(fifo|bank)\s+(\w+)\s+([0-9.]+)\s+([0-9.]+)\s+(R0|MX)\s*$", reference, re.MULTILINE)
    if len(fixed_origins) != 10:
        fail(f"{options.reference} holds {len(fixed_origins)} macro origins, not 10")
    derived = {"frozen_sites": sites, "frozen_rows": rows, "bank_channel": bank_channel, "fifo_channel": fifo_channel}
    differ = 0
    print(f"outline: {'value':<14} {'fixed':>10} {'derived':>10}")
    for key, value in fixed.items():
        same = abs(value - derived[key]) < 0.001
        differ += not same
        print(f"outline: {key:<14} {value:10.2f} {derived[key]:10.2f}{'' if same else '  differs'}")
    for (kind, key, x, y, orient), (_kind, _key, dx, dy, _orient) in zip(sorted(fixed_origins), sorted(origins)):
        same = abs(float(x) - dx) < 0.001 and abs(float(y) - dy) < 0.001
        differ += not same
        print(f"outline: {kind} {key:<9} {float(x):8.2f},{float(y):8.2f} {dx:8.2f},{dy:8.2f}{'' if same else '  differs'}")
    print(f"outline: {differ} derived values differ from the fixed ones, which stay (report only)")

# --------------------------------------------------------------------------
# Fixed values
# --------------------------------------------------------------------------
if options.write:
    lines = [
        "# " + "=" * 74,
        f"# {options.write.split('/')[-1]}: fixed outline of the configuration",
        "# " + "=" * 74,
        f"# Generated by scripts/outline.py ({options.command}); not edited by hand.",
        "",
        f"set utilization  {options.utilization:.2f}",
        f"set frozen_sites {sites}",
        f"set frozen_rows  {rows}",
        f"set frozen_die   {{{die[0]:.2f} {die[1]:.2f} {die[2]:.2f} {die[3]:.2f}}}",
        "",
        "# Band heights (um)",
        f"set lanes_band      {lanes_band:.2f}",
        f"set moments_band    {moments_band:.2f}",
        f"set correction_band {correction_band:.2f}",
        f"set fifo_band       {fifo_band:.2f}",
        f"set bank_channel    {bank_channel:.2f}",
        f"set fifo_channel    {fifo_channel:.2f}",
        "",
        "# Macro origins",
        "set macro_origins {",
    ]
    for kind, key, x, y, orient in origins:
        lines.append(f"    {kind} {key:<5} {x:8.2f} {y:8.2f} {orient}")
    lines += [
        "}",
        "",
        "# Pin rows: from and to along each edge (um)",
        f"set south_row {{{south_row[0]:.2f} {south_row[1]:.2f}}}",
        f"set north_row {{{north_row[0]:.2f} {north_row[1]:.2f}}}",
        f"set west_row  {{{west_row[0]:.2f} {west_row[1]:.2f}}}",
    ]
    with open(options.write, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"outline: wrote {options.write}")
