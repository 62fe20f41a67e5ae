# ==========================================================================
# evp_compact.toml : sign-off configuration of the compact derivative
# ==========================================================================

include = "signoff/evp.limits.toml"
design  = "design.json"

# The compact takes evp's netlist
[files]
synth = "build/evp/synth/evp.v"
def   = "build/evp_compact/6_final.def"
gds   = "build/evp_compact/6_final.gds"

# --------------------------------------------------------------------------
# Frozen outline
# --------------------------------------------------------------------------
# Ports and pin order of the release 1.5 layout, extracted from its final DEF
# by scripts/frozen_extract.py. The outline, the macros and the pin places
# are the compact's own.
[frozen]
start  = "signoff/evp_release_1.5.def"
keep   = ["ports", "pin_order"]
reason = "a smaller outline of the released block: the chip sees the same ports in the same order on the same edges, at the compact's own pitches"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/evp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/evp_shift.sdc"]

# scan_in has no locked budget in func, where scan_en holds every chain off
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 3.571]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into 16 chains by the layout flow, and each scan_out is gated with scan_mode"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------
# Scan shift bypasses the reset synchronizers, so every raw reset reaches its
# domain's flops directly there
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_link_n", "rst_apb_n"]
modes  = ["shift"]
reason = "in scan shift scan_mode selects each reset port past its synchronizer, so that the resets follow their ports while the tester shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n", "rst_apb_n"]
modes  = ["func"]
reason = "each reset port is released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_fifo.cdc_wptr_gray", "u_out_fifo.cdc_rptr_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_fifo.cdc_link_req", "u_out_fifo.cdc_core_ready", "u_out_fifo.cdc_core_ack"]
reason = "levels of the FIFO session handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.cdc_apb_req", "u_regs.cdc_regs_ack", "u_regs.cdc_regs_ready"]
reason = "four-phase APB request and acknowledge, and the core side's ready level"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.cdc_apb_addr", "u_apb.cdc_apb_write", "u_apb.cdc_apb_wdata"]
reason = "held from one APB edge before the request until request and acknowledge are both low"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cdc_regs_rdata", "u_regs.cdc_regs_error"]
reason = "held from one core edge before the acknowledge until request and acknowledge are both low"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "every access is to a whole word, so the byte offset is ignored; the slave takes an access in its setup phase, and the master's access phase that follows is implied by APB3"

# --------------------------------------------------------------------------
# Release 1.6 targets
# --------------------------------------------------------------------------
# Die of the compact derivative, 14% under release 1.5's 3,160,748 um2
[[goal]]
figure = "die_area_um2"
max    = 2730000

# Power and cell area of release 1.5's targets
[[goal]]
figure = "power_mw"
max    = 46.0

[[goal]]
figure = "cell_area_um2"
max    = 1110000
