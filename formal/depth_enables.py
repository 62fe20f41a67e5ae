# ==========================================================================
# depth_enables.py: depth unit copy with clock gates as enables
# ==========================================================================

import re
import sys

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()

# --------------------------------------------------------------------------
# Gate enables
# --------------------------------------------------------------------------
GATE = re.compile(r" *evp_clock_gate u_\w+ \(\s*\.clk\s+\(clk_core\),\s*\.enable\s+\((.*?)\),\s*"
                  r"\.test_enable\s+\(scan_en\),\s*\.gated_clk\s+\((\w+)(\[stage\])?\)\s*\);\n")

enables = {}
for match in GATE.finditer(text):
    enables[match.group(2)] = (match.group(1), match.group(3) is not None)
if not enables:
    sys.exit(f"depth_enables: cannot run: no clock gate in {source}")
text = GATE.sub("", text)

# --------------------------------------------------------------------------
# Gated registers
# --------------------------------------------------------------------------
# A stage clock takes the enable of its gate with the loop index replaced
# by the stage number, so that an edited enable carries over.
def enable_of(match):
    clock, stage = match.group(1), match.group(2)
    if clock not in enables:
        sys.exit(f"depth_enables: cannot run: {clock} has no gate in {source}")
    enable, indexed = enables[clock]
    if indexed != (stage is not None):
        sys.exit(f"depth_enables: cannot run: {clock} is used with and without a stage index")
    if stage is not None:
        enable = re.sub(r"\bstage\b", stage, enable)
    return f"always_ff @(posedge clk_core) if ({enable}) begin"

text = re.sub(r"always_ff @\(posedge (\w+)(?:\[(\d+)\])?\) begin", enable_of, text)

for clock in enables:
    if re.search(rf"posedge {clock}\b", text):
        sys.exit(f"depth_enables: cannot run: {clock} still clocks a register")

with open(output, "w") as copy:
    copy.write(text)
