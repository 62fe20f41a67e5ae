#!/usr/bin/env python3
# ==========================================================================
# eco_record.py: table of the spares that a change uses
# ==========================================================================

import argparse
import json
import re
import sys

import layout as layout_module

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True, help="change.json of scripts/eco_spare.py")
parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--before", required=True, help="eco_timing report before routing")
parser.add_argument("--after", required=True, help="eco_timing report of the routed layout")
options = parser.parse_args()

OUTPUTS = ("X", "Y", "Q")


def fail(message):
    sys.exit(f"eco_record: FAIL: {message}")


def slacks(path):
    """Setup and hold slack through each pin of the change."""
    found = {}
    for line in open(path):
        match = re.match(r"^(\S+)/(\S+)\s+(data|recovery)\s+(-?[0-9.]+|-)\s+(-?[0-9.]+|-)\s*$", line)
        if match:
            found[(match.group(1), match.group(2))] = (match.group(4), match.group(5))
    if not found:
        fail(f"{path} holds no slack of the change")
    return found


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


plan = json.load(open(options.plan))
lef = layout_module.Lef(options.lef)
design = layout_module.Def(options.def_file, lef)
before = slacks(options.before)
after = slacks(options.after)


def pin_point(instance, pin):
    shapes = design.instance_shapes(instance, pin)
    if not shapes:
        fail(f"{instance}/{pin} has no pin shape")
    rect = max((rect for _, rect in shapes), key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


net_of = {}
for name, entry in design.nets.items():
    for connection in entry["connections"]:
        net_of[connection] = name

rows = []
for spare, entry in sorted(plan["used"].items(), key=lambda item: item[0]):
    pins = [pin for pin in entry["pins"] if pin not in OUTPUTS and pin != "RESET_B"]
    taps = []
    for pin in pins:
        net = net_of.get((spare, pin))
        if net is None:
            fail(f"{spare}/{pin} is on no net of the layout")
        others = [connection for connection in design.nets[net]["connections"]
                  if connection != (spare, pin) and connection[0] != "PIN"]
        point = pin_point(spare, pin)
        taps.append(min(distance(point, pin_point(*other)) for other in others))
    output = next((pin for pin in entry["pins"] if pin in OUTPUTS), None)
    loads = []
    if output:
        net = net_of[(spare, output)]
        point = pin_point(spare, output)
        loads = [distance(point, pin_point(*other)) for other in design.nets[net]["connections"]
                 if other != (spare, output) and other[0] != "PIN" and not (
                     entry["kind"] == "flop" and other[1] == "SCD")]
    data = [(before.get((spare, pin)), after.get((spare, pin))) for pin in pins]
    if any(item[0] is None or item[1] is None for item in data):
        fail(f"{spare} lacks a slack before or after routing")
    worst_before = min(float(item[0][0]) for item in data)
    worst_after = min(float(item[1][0]) for item in data)
    hold_before = min(float(item[0][1]) for item in data)
    hold_after = min(float(item[1][1]) for item in data)
    group = re.match(r"spare_g(\d+)_", spare).group(1)
    role = entry["role"]
    rows.append((spare, entry["kind"], group, role, max(taps) if taps else 0.0, max(loads) if loads else 0.0,
                 worst_before, worst_after, hold_before, hold_after))

print("   " + "  ".join(["=" * 28, "=" * 5, "=" * 5, "=" * 42, "=" * 7, "=" * 7, "=" * 7, "=" * 7, "=" * 7, "=" * 7]))
print("   " + "  ".join([f"{'Spare':<28}", f"{'Type':<5}", f"{'Group':<5}", f"{'Role':<42}", f"{'Tap um':>7}",
                        f"{'Load um':>7}", f"{'Setup':>7}", f"{'routed':>7}", f"{'Hold':>7}", f"{'routed':>7}"]))
print("   " + "  ".join(["=" * 28, "=" * 5, "=" * 5, "=" * 42, "=" * 7, "=" * 7, "=" * 7, "=" * 7, "=" * 7, "=" * 7]))
for spare, kind, group, role, tap, load, setup, setup_routed, hold, hold_routed in rows:
    print("   " + "  ".join([f"{spare:<28}", f"{kind:<5}", f"{group:<5}", f"{role[:42]:<42}", f"{tap:7.1f}",
                            f"{load:7.1f}", f"{setup:7.3f}", f"{setup_routed:7.3f}", f"{hold:7.3f}",
                            f"{hold_routed:7.3f}"]))
print("   " + "  ".join(["=" * 28, "=" * 5, "=" * 5, "=" * 42, "=" * 7, "=" * 7, "=" * 7, "=" * 7, "=" * 7, "=" * 7]))
