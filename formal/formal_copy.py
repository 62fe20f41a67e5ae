# ==========================================================================
# formal_copy.py: correction unit copies for the mutant miter
# ==========================================================================

import argparse
import re
import sys

# Mutants as the sign-off's mutant check numbers them: line and expression
MUTANTS = {
    93: (228, "grid_busy & grid_req"),
    110: (116, ".enable      (stage_valid[4])"),
}

parser = argparse.ArgumentParser(description="write a formal copy of evp_correct, optionally with one mutant")
parser.add_argument("source")
parser.add_argument("--module", required=True)
parser.add_argument("--mutant", type=int, choices=sorted(MUTANTS))
parser.add_argument("--output", required=True)
parser.add_argument("--gates", action="store_true",
                    help="keep the clock gates, for runs that read the gate model with multiclock on")
options = parser.parse_args()


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"formal_copy: cannot run: {old.strip()!r} found {text.count(old)} times in {options.source}")
    return text.replace(old, new)


lines = open(options.source).read().splitlines(keepends=True)
stage5_enable = "stage_valid[4]"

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
        # The enable of the stage 5 gate, which loads the holds and the x step
        lines[number - 1] = line.replace("(stage_valid[4])", "(!stage_valid[4])")
        stage5_enable = "!stage_valid[4]"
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
# Stage registers as ports
# --------------------------------------------------------------------------
# The gated runs compare each stage's registers as they load, so that the
# solver reaches the wide products through equal operands.
STAGES = (
    ("cell", "cell_x, cell_y, cell_z, fraction_x, fraction_y, fraction_z, grid_clamp"),
    ("held", "x_base_held, y_base_held, sum_held, zero_held, depth_held, clamp_held, fraction_y_held, "
             "fraction_z_held, parity_y_held, parity_z_held"),
    ("x", ", ".join(f"g_plane[{plane}].g_row[{row}].{name}" for plane in (0, 1) for row in (0, 1)
                    for name in ("x_near_q", "x_step_q"))),
    ("row", "g_plane[0].row_result[0], g_plane[0].row_result[1], g_plane[1].row_result[0], g_plane[1].row_result[1]"),
    ("z", "g_plane[0].z_near_q, g_plane[0].z_step_q, g_plane[1].z_near_q, g_plane[1].z_step_q"),
    ("plane", "plane_result[0], plane_result[1]"),
    ("y", "y_near_q, y_step_q"),
    ("last", "x_base_last, y_base_last, sum_last, zero_last, depth_last, clamp_last"),
    ("corrected", "corrected"),
    ("late", "x_position, y_position, energy_high, energy_low"),
    ("bank", ", ".join(f"g_bank[{bank}].{name}" for bank in range(8)
                       for name in ("capture_q", "address_q", "enable_q", "write_q", "data_due"))
             + ", write_data_q, grid_busy, grid_phase, index_valid"),
)
WIDTHS = {"cell": 36, "held": 66, "x": 268, "row": 128, "z": 134, "plane": 64, "y": 67, "last": 48,
          "corrected": 32, "late": 70, "bank": 8 * 43 + 32 + 1 + 3 + 1}
if options.gates:
    ports = "".join(f"  output logic [{WIDTHS[name] - 1}:0] probe_{name},\n" for name, _ in STAGES)
    text = replace_once(text, "  output logic [19:0] sum_last_out\n);",
                        f"  output logic [19:0] sum_last_out,\n{ports}  output logic [12:2] probe_valid\n);")
    probes = "".join(f"  assign probe_{name} = {{{signals}}};\n" for name, signals in STAGES)
    text = replace_once(text, "  assign sum_last_out = sum_last;\n",
                        f"  assign sum_last_out = sum_last;\n{probes}  assign probe_valid = stage_valid;\n")

# --------------------------------------------------------------------------
# Clock gates as enables
# --------------------------------------------------------------------------
# Release 1.4 has one pipeline gate, later units one gate per stage.
if not options.gates:
    clocks = {"pipe_clk": "pipe_enable", "write_clk": "write_enable", "bank_clk": "bank_enable",
              "stage1_clk": "dep_valid"}
    clocks.update({f"stage{stage}_clk": f"stage_valid[{stage - 1}]" for stage in range(6, 13)})
    clocks["stage5_clk"] = stage5_enable
    for clock, enable in clocks.items():
        text = text.replace(f"always_ff @(posedge {clock}) begin", f"always_ff @(posedge clk_core) if ({enable}) begin")
    text = re.sub(r" *evp_clock_gate u_\w+ \(.*?\);\n", "", text, flags=re.S)
    for clock in clocks:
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
