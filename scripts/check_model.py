#!/usr/bin/env python3
# ==========================================================================
# check_model.py: Liberty model against flat timing at the ports
# ==========================================================================
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="times the block's ports with its Liberty model and flat, at one corner")
parser.add_argument("--corner", required=True)
parser.add_argument("--model", required=True, help="Liberty model of the block at this corner")
parser.add_argument("--libs", required=True, nargs="+", help="kit Liberty of this corner, standard cells first")
parser.add_argument("--spef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--sdc", required=True, help="SDC view of the functional mode")
parser.add_argument("--out", required=True)
parser.add_argument("--tolerance-ns", type=float, required=True)
parser.add_argument("--threads", default="2")
options = parser.parse_args()
os.makedirs(options.out, exist_ok=True)
here = os.path.dirname(os.path.abspath(__file__))

# --------------------------------------------------------------------------
# Wrapper with the block as one cell
# --------------------------------------------------------------------------
with open(options.netlist) as handle:
    text = handle.read()
start = re.search(rf"^module\s+{re.escape(options.top)}\s*\(", text, re.M)
if not start:
    sys.exit(f"check_model: no module {options.top} in {options.netlist}")
body = text[start.end():text.index("endmodule", start.end())]
declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
if not declarations:
    sys.exit(f"check_model: no ports declared in {options.top}")
names = [name for _, _, name in declarations]
wrapper = os.path.join(options.out, "wrapper.v")
with open(wrapper, "w") as handle:
    handle.write(f"module {options.top}_wrapper ({', '.join(names)});\n")
    for direction, width, name in declarations:
        handle.write(f"  {direction} {width or ''} {name};\n")
    handle.write(f"  {options.top} u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
    handle.write("endmodule\n")

# --------------------------------------------------------------------------
# Port constraints shared by both sessions
# --------------------------------------------------------------------------
# The budgets' reference pins lie inside the block, so both sides count from
# the clock edge at the port.
KEPT = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay", "set_output_delay",
        "set_load", "set_driving_cell", "set_case_analysis", "set_timing_derate", "set_max_delay", "set_false_path"}
with open(options.sdc) as handle:
    statements = handle.read().replace("\\\n", " ").splitlines()
# Liberty cannot hold a bound without clock latency, so the reset ports are
# timed from the clock that the model relates them to.
with open(options.model) as handle:
    liberty = handle.read()
kept, unbounded = [], []
for statement in statements:
    words = statement.split()
    if not words or words[0] not in KEPT:
        continue
    if words[0] == "set_max_delay" and "-ignore_clock_latency" in words and "get_pins" not in statement:
        unbounded += re.findall(r"get_ports \{([^}]*)\}", statement)
        continue
    statement = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", statement)
    if "get_pins" in statement or "get_cells" in statement:
        continue
    kept.append(statement)
for port in unbounded:
    found = re.search(rf'pin\("{re.escape(port)}"\)\s*\{{.*?related_pin : "([^"]+)"', liberty, re.S)
    if not found:
        sys.exit(f"check_model: the model relates {port} to no clock")
    kept += [f"set_input_delay 0.0 -clock [get_clocks {{{found[1]}}}] -max [get_ports {{{port}}}]",
             f"set_input_delay 0.0 -clock [get_clocks {{{found[1]}}}] -min [get_ports {{{port}}}]"]
if not any(line.startswith("create_clock") for line in kept):
    sys.exit(f"check_model: no clock in {options.sdc}")
port_sdc = os.path.join(options.out, "ports.sdc")
with open(port_sdc, "w") as handle:
    handle.write("\n".join(kept) + "\n")


# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------
def session(name, libs, netlist, top, spef, instance):
    table = os.path.join(options.out, f"{name}.tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, CHECK_LIBS=" ".join(libs), CHECK_NETLIST=netlist, CHECK_TOP=top, CHECK_SPEF=spef,
                       CHECK_SDC=port_sdc, CHECK_MODEL_INSTANCE=instance, CHECK_TABLE=table)
    with open(os.path.join(options.out, f"{name}.log"), "w") as log:
        subprocess.run(["sta", "-no_init", "-no_splash", "-threads", options.threads, "-exit",
                        os.path.join(here, "port_slack.tcl")], env=environment, stdout=log, stderr=subprocess.STDOUT)
    if not os.path.exists(table):
        sys.exit(f"check_model: FAIL: the {name} session did not finish, see {options.out}/{name}.log")
    rows = {}
    with open(table) as handle:
        next(handle)
        for line in handle:
            port, direction, *figures = line.rstrip("\n").split("\t")
            rows[port] = (direction, [number(figure) for figure in figures])
    return rows


def number(text):
    if text in ("", "INF", "-INF"):
        return None
    value = float(text)
    return None if abs(value) > 1e9 else value


# --------------------------------------------------------------------------
# Model file
# --------------------------------------------------------------------------
# Model header and pins
faults = []
comment = re.search(r'^\s*comment : "([^"]*)";', liberty, re.M)
if not comment or f"corner {options.corner} " not in comment[1] or "set_timing_derate" not in comment[1]:
    faults.append(f"the header does not name corner {options.corner} and the derates")
pins = re.findall(r'^\s*pin\("([^"]+)"\)\s*\{(.*?)^\s*\}\s*$', liberty, re.M | re.S)
bare = [name for name, body in pins if "capacitance :" not in body.split("timing()")[0]]
if bare:
    faults.append(f"{len(bare)} pins without capacitance, such as {bare[:3]}")
clock_ports = re.findall(r"^create_clock .*\[get_ports \{([^}]+)\}\]", "\n".join(kept), re.M)
for port in clock_ports:
    found = re.search(rf'pin\("{re.escape(port)}"\)\s*\{{\s*direction : input;\s*clock : true;', liberty)
    if not found:
        faults.append(f"{port} is not a clock pin of the model")

flat = session("flat", options.libs, options.netlist, options.top, options.spef, "")
model = session("model", [options.libs[0], options.model], wrapper, f"{options.top}_wrapper", "", "u_block")

# --------------------------------------------------------------------------
# Differences
# --------------------------------------------------------------------------
QUANTITIES = ["setup slack", "hold slack", "clock-to-output late", "clock-to-output early"]
groups = {}
unloaded = sorted(port for port, (direction, _) in flat.items() if direction == "unloaded")
for port, (direction, figures) in sorted(flat.items()):
    if direction == "unloaded":
        continue
    if port not in model:
        faults.append(f"{port} is missing from the model")
        continue
    other = model[port][1]
    group = (re.sub(r"\[\d+\]$", "", port), direction)
    for index, quantity in enumerate(QUANTITIES):
        mine, theirs = figures[index], other[index]
        if mine is None and theirs is None:
            continue
        if mine is None or theirs is None:
            faults.append(f"{port} {quantity}: flat {mine}, model {theirs}")
            continue
        difference = theirs - mine
        worst = groups.setdefault((group, quantity), [0.0, port, 0])
        worst[2] += 1
        if abs(difference) >= abs(worst[0]):
            worst[0], worst[1] = difference, port
for port in model:
    if port not in flat:
        faults.append(f"{port} is in the model but not in the block")

lines = [f"corner {options.corner}: model {os.path.basename(options.model)} against the flat netlist with "
         f"{os.path.basename(options.spef)}, tolerance {options.tolerance_ns:.3f} ns",
         f"  {'ports':<16} {'dir':<6} {'quantity':<22} {'count':>5} {'model - flat':>13}  worst port"]
for ((name, direction), quantity), (difference, port, count) in sorted(groups.items()):
    mark = "" if abs(difference) <= options.tolerance_ns else "  over"
    lines.append(f"  {name:<16} {direction:<6} {quantity:<22} {count:>5} {difference:>+10.3f} ns  {port}{mark}")
    if mark:
        faults.append(f"{port} {quantity} differs by {difference:+.3f} ns")

# Clock-to-output range
for index, label in ((2, "late"), (3, "early")):
    for name, rows in (("flat", flat), ("model", model)):
        values = [figures[index] for direction, figures in rows.values() if direction == "output" and figures[index] is not None]
        if values:
            lines.append(f"  clock-to-output {label:<5} {name:<5} {min(values):.3f} to {max(values):.3f} ns over {len(values)} outputs")
with open(os.path.join(options.out, "flat.log")) as handle:
    annotation = re.findall(r"port_slack: (\d+) unannotated drivers", handle.read())
lines.append(f"  flat: {annotation[0] if annotation else 'unknown number of'} drivers without parasitics "
             "(outputs that drive nothing and unread inputs)")
if unbounded:
    lines.append(f"  timed from their clock edge, in place of a bound without clock latency: {', '.join(unbounded)}")
if unloaded:
    lines.append(f"  not compared, drive nothing in the block: {', '.join(unloaded)}")
if not groups:
    faults.append("no port was timed")
for fault in faults[:20]:
    lines.append(f"  fault: {fault}")
if len(faults) > 20:
    lines.append(f"  and {len(faults) - 20} more faults")
verdict = "PASS" if not faults else "FAIL"
lines.append(f"check_model: {verdict}: corner {options.corner}, {len(flat)} ports, {len(pins)} model pins, "
             f"{len(clock_ports)} clock pins, {len(faults)} faults")
print("\n".join(lines))
sys.exit(0 if not faults else 1)
