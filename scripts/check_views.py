#!/usr/bin/env python3
# ==========================================================================
# check_views.py: netlist and SDC views read back in the timer
# ==========================================================================
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="reads the netlist and SDC views back with the kit's Liberty alone")
parser.add_argument("--netlist", required=True)
parser.add_argument("--pg-netlist", help="netlist with supply pins")
parser.add_argument("--top", required=True)
parser.add_argument("--libs", nargs="+", required=True, help="the kit's Liberty of one corner")
parser.add_argument("--lefs", nargs="+", default=[], help="cell LEFs, for the supply pins of each master")
parser.add_argument("--sdc", nargs="*", default=[])
parser.add_argument("--out", required=True)
options = parser.parse_args()
os.makedirs(options.out, exist_ok=True)
here = os.path.dirname(os.path.abspath(__file__))
results = []

# Sourced files and sign-off procedures
HELPER_WORDS = re.compile(r"^\s*(source|at_mean_arrival|mean_clock_arrival|package\s+require)\b|\[\s*(at_mean_arrival|mean_clock_arrival)\b", re.M)
# The long-life grade must come with every mode
GRADE_LINES = [r"^set_timing_derate -early ", r"^set_timing_derate -cell_delay -late ", r"^set_timing_derate -net_delay -late ",
               r"^set_max_transition \S+ \[current_design\]", r"^set_max_transition -clock_path "]
# Supply pins checked in the text
SUPPLY_WARNING = re.compile(r"Warning\s*\d*:.*port (VDD|VSS|VDD!|VSS!|VDDARRAY!) not found")


def session(name, netlist, sdc=""):
    log = os.path.join(options.out, f"{name}.log")
    environment = dict(os.environ, CHECK_LIBS=" ".join(options.libs), CHECK_NETLIST=netlist, CHECK_TOP=options.top,
                       CHECK_SDC=sdc)
    with open(log, "w") as handle:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(here, "read_back.tcl")],
                             env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    faults = []
    if run.returncode != 0 or "read_back: done" not in text:
        faults.append(f"the session stopped, see {log}")
    return text, faults


def complaints(text, allowed=None):
    lines = [line for line in text.splitlines() if re.match(r"\s*(\[?WARNING|\[?ERROR|Warning|Error)", line, re.I)]
    return [line.strip() for line in lines if not (allowed and allowed.search(line))]


# --------------------------------------------------------------------------
# Netlist without supply pins
# --------------------------------------------------------------------------
text, faults = session("netlist", options.netlist)
faults += complaints(text)
figure = " ".join(re.findall(r"read_back: (\d+ instances)", text))
results.append(("netlist", faults, figure))

# --------------------------------------------------------------------------
# Netlist with supply pins
# --------------------------------------------------------------------------
# Supply pins of every instance
if options.pg_netlist:
    supplies, master = {}, None
    for lef in options.lefs:
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master, pin = words[1], None
                elif words[:1] == ["PIN"] and master:
                    pin = words[1]
                elif words[:1] == ["USE"] and master and pin and words[1].rstrip(" ;") in ("POWER", "GROUND"):
                    supplies.setdefault(master, {})[pin] = "VDD" if words[1].startswith("POWER") else "VSS"

    def instances(path):
        with open(path) as handle:
            body = handle.read()
        found = {}
        for statement in body.split(";"):
            words = statement.split(None, 2)
            if len(words) == 3 and words[0] in supplies:
                connections = dict(re.findall(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)", words[2]))
                found[words[1]] = (words[0], {pin.lstrip("\\"): net for pin, net in connections.items()})
        return found

    text, faults = session("netlist_pg", options.pg_netlist)
    faults += complaints(text, SUPPLY_WARNING)
    joined, missing = 0, []
    with_pins, plain = instances(options.pg_netlist), instances(options.netlist)
    if set(with_pins) != set(plain):
        faults.append(f"{len(set(with_pins) ^ set(plain))} instances differ from the plain netlist")
    for name, (master, connections) in sorted(with_pins.items()):
        for pin, net in supplies.get(master, {}).items():
            if connections.get(pin) == net:
                joined += 1
            else:
                missing.append(f"{name}/{pin} on {connections.get(pin)}, expected {net}")
    if missing:
        faults.append(f"{len(missing)} supply pins not on their rail, such as {', '.join(missing[:3])}")
    if not joined:
        faults.append("no supply pin is connected")
    if not re.search(rf"module\s+{re.escape(options.top)}\s*\([^;]*\bVDD\b[^;]*\bVSS\b", open(options.pg_netlist).read(), re.S):
        faults.append(f"{options.top} has no VDD and VSS ports")
    results.append(("netlist_pg", faults, f"{len(with_pins)} instances, {joined} supply pins on VDD and VSS"))

# --------------------------------------------------------------------------
# SDC views
# --------------------------------------------------------------------------
for sdc in options.sdc:
    name = os.path.splitext(os.path.basename(sdc))[0]
    with open(sdc) as handle:
        content = handle.read()
    helpers = [match.group(0).strip() for match in HELPER_WORDS.finditer(content)]
    text, faults = session(f"sdc_{name}", options.netlist, sdc)
    faults += complaints(text)
    faults += [f"uses a helper or file: {word}" for word in helpers]
    faults += [f"no grade line {pattern}" for pattern in GRADE_LINES if not re.search(pattern, content, re.M)]
    clocks = re.findall(r"read_back: (\d+) clocks", text)
    if not clocks or clocks[0] == "0":
        faults.append("no clock")
    results.append((f"sdc {name}", faults, f"{clocks[0] if clocks else 0} clocks"))

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
failed = 0
for name, faults, figure in results:
    print(f"{'FAIL' if faults else 'PASS':5} {name:18} {figure}")
    for fault in faults[:8]:
        print(f"      {fault}")
    if len(faults) > 8:
        print(f"      and {len(faults) - 8} more")
    failed += bool(faults)
print(f"check_views: {'FAIL' if failed else 'PASS'}: {len(results) - failed} passed, {failed} failed "
      f"with {', '.join(os.path.basename(lib) for lib in options.libs)}")
sys.exit(1 if failed else 0)
