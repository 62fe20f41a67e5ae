# ==========================================================================
# formal_copy.py: correction unit copies for the mutant miter
# ==========================================================================

import argparse
import re
import sys

# Mutants as the sign-off's mutant check numbers them: line and expression
MUTANTS = {
    93: (165, "grid_busy & grid_req"),
    110: (288, "if (stage_valid[4])"),
}

parser = argparse.ArgumentParser(description="write a formal copy of evp_correct, optionally with one mutant")
parser.add_argument("source")
parser.add_argument("--module", required=True)
parser.add_argument("--mutant", type=int, choices=sorted(MUTANTS))
parser.add_argument("--output", required=True)
options = parser.parse_args()


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"formal_copy: cannot run: {old.strip()!r} found {text.count(old)} times in {options.source}")
    return text.replace(old, new)


lines = open(options.source).read().splitlines(keepends=True)

# --------------------------------------------------------------------------
# Mutant
# --------------------------------------------------------------------------
# The mutant is made on the source line that the mutant check names, so a
# moved or changed line stops the run instead of mutating something else.
if options.mutant:
    number, expression = MUTANTS[options.mutant]
    line = lines[number - 1]
    if line.count(expression) != 1:
        sys.exit(f"formal_copy: cannot run: {options.source}:{number} does not hold '{expression}'")
    if options.mutant == 93:
        lines[number - 1] = line.replace("grid_busy & grid_req", "~grid_busy & grid_req")
    else:
        # The check inverts the condition for sum_held alone, so that
        # register moves into a block of its own.
        block = "".join(lines[number - 2:])
        block = replace_once(block, "      sum_held        <= dep_sum;\n", "")
        block = block.replace("    end\n  end\n", "    end\n  end\n\n"
                              "  always_ff @(posedge pipe_clk) begin\n"
                              "    if (!stage_valid[4]) begin\n"
                              "      sum_held <= dep_sum;\n"
                              "    end\n  end\n", 1)
        lines[number - 2:] = [block]
text = "".join(lines)

# --------------------------------------------------------------------------
# Module name and bank ports
# --------------------------------------------------------------------------
text = replace_once(text, "module evp_correct (", f"module {options.module} (")
text = replace_once(text, "  output logic        cor_busy\n);",
                    "  output logic        cor_busy,\n"
                    "  output logic [7:0]  sram_enable,\n"
                    "  output logic [7:0]  sram_write,\n"
                    "  output logic [63:0] sram_address,\n"
                    "  output logic [31:0] sram_wdata,\n"
                    "  input  logic [255:0] sram_rdata,\n"
                    "  output logic [19:0] sum_last_out\n);")

# The miter holds the banks, so each SRAM becomes the unit's bank ports.
sram = re.search(r"    evp_sram_sp u_sram \(.*?\);\n", text, re.S)
if not sram:
    sys.exit(f"formal_copy: cannot run: no evp_sram_sp in {options.source}")
text = text.replace(sram.group(0),
                    "    assign sram_enable[bank]         = bank_enable & enable_q;\n"
                    "    assign sram_write[bank]          = write_q;\n"
                    "    assign sram_address[8*bank +: 8] = address_q;\n"
                    "    assign read_data                 = sram_rdata[32*bank +: 32];\n")
text = replace_once(text, "  assign grid_ack   = grid_phase[2];\n",
                    "  assign grid_ack   = grid_phase[2];\n"
                    "  assign sram_wdata = write_data_q;\n")
text = replace_once(text, "  assign rec_data = {1'b0, record_q};\n",
                    "  assign rec_data = {1'b0, record_q};\n"
                    "  assign sum_last_out = sum_last;\n")

# --------------------------------------------------------------------------
# Clock gates as enables
# --------------------------------------------------------------------------
for clock, enable in (("pipe_clk", "pipe_enable"), ("write_clk", "write_enable"), ("bank_clk", "bank_enable")):
    text = text.replace(f"always_ff @(posedge {clock}) begin", f"always_ff @(posedge clk_core) if ({enable}) begin")
text = re.sub(r" *evp_clock_gate u_\w+ \(.*?\);\n", "", text, flags=re.S)
for clock in ("pipe_clk", "write_clk", "bank_clk"):
    if re.search(rf"\b{clock}\b(?!;)", text):
        sys.exit(f"formal_copy: cannot run: {clock} is still used in the copy")

# --------------------------------------------------------------------------
# Unit assertions
# --------------------------------------------------------------------------
# The miter's input contract takes their place.
text = re.sub(r"  property \w+;.*?endproperty\n", "", text, flags=re.S)
text = re.sub(r"  assert property \(\w+\);\n", "", text)

with open(options.output, "w") as output:
    output.write(text)
