#!/usr/bin/env python3
# ==========================================================================
# frozen_extract.py: outline, rows and pins of a final DEF
# ==========================================================================
"""Writes the part of a final DEF that a later spin must keep: units, die,
rows, the macros and the PINS section, with a header naming the source.

    frozen_extract.py FINAL.def OUT.def --source "release 1.2, run r18" --macro RM_*
"""

import argparse
import fnmatch
import re
import sys

KEPT_LINES = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS ", "DIEAREA", "ROW ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--source", required=True)
    parser.add_argument("--macro", action="append", required=True, help="master name pattern of a macro")
    args = parser.parse_args()

    kept = []
    pins = []
    macros = []
    in_pins = False
    in_components = False
    rows = 0
    seen_pins = False
    with open(args.design) as handle:
        for line in handle:
            if in_pins:
                pins.append(line)
                if line.startswith("END PINS"):
                    in_pins = False
                continue
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                words = line.split()
                if len(words) > 2 and words[0] == "-" and any(fnmatch.fnmatch(words[2], pattern) for pattern in args.macro):
                    if not line.rstrip().endswith(";"):
                        sys.exit(f"frozen_extract: component line of {words[1]} does not end on its line")
                    macros.append(line)
                continue
            if re.match(r"COMPONENTS \d+ ;", line):
                in_components = True
                continue
            if re.match(r"PINS \d+ ;", line):
                in_pins = True
                seen_pins = True
                pins.append(line)
                continue
            if line.startswith(KEPT_LINES):
                kept.append(line)
                rows += line.startswith("ROW ")

    names = {line.split()[0] for line in kept}
    missing = {"VERSION", "DESIGN", "UNITS", "DIEAREA"} - names
    if missing or not rows or not macros or not seen_pins or in_pins:
        sys.exit(f"frozen_extract: {args.design} lacks {sorted(missing) or ''}"
                 f"{' rows' if not rows else ''}{' macros' if not macros else ''}{' a complete PINS section' if not seen_pins or in_pins else ''}")
    declared = int(pins[0].split()[1])
    found = sum(1 for line in pins if line.lstrip().startswith("- "))
    if declared != found:
        sys.exit(f"frozen_extract: PINS declares {declared} pins, {found} found")

    with open(args.out, "w") as out:
        out.write(f"# Outline, rows and pins of {args.source}.\n")
        out.write("# Written by scripts/frozen_extract.py from that layout's final DEF; not edited by hand.\n")
        out.writelines(kept)
        out.write(f"COMPONENTS {len(macros)} ;\n")
        out.writelines(macros)
        out.write("END COMPONENTS\n")
        out.writelines(pins)
        out.write("END DESIGN\n")
    print(f"frozen_extract: {rows} rows, {len(macros)} macros and {found} pins from {args.source}")


if __name__ == "__main__":
    main()
