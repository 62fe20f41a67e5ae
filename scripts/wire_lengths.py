#!/usr/bin/env python3
# ==========================================================================
# wire_lengths.py: routed length of every net of a DEF
# ==========================================================================

import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def lengths(path):
    """Sum of the wire segments of each regular net, in database units."""
    found, name, length, inside = {}, None, 0, False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                if name is not None:
                    found[name] = length
                name, length = text.split()[1], 0
                continue
            if not (text.startswith("NEW") or text.startswith("+ ROUTED")):
                continue
            last = None
            for x, y in POINT.findall(text):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
                if last:
                    length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
    if name is not None:
        found[name] = length
    if not inside:
        sys.exit(f"wire_lengths: {path} has no NETS section")
    return found


if len(sys.argv) != 2:
    sys.exit("usage: wire_lengths.py ROUTED.def")
try:
    for net, length in lengths(sys.argv[1]).items():
        print(net, length)
except BrokenPipeError:
    pass
