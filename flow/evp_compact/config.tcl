# ==========================================================================
# config.tcl: evp_compact settings over the evp block's
# ==========================================================================

source flow/evp/config.tcl

# --------------------------------------------------------------------------
# Trunk stage
# --------------------------------------------------------------------------
# A trunk driver whose loads see more than 0.30 ns on the routed estimate is
# sized up, because the compact's root net reached 0.39 ns at the sign-off
# extraction with a sg13g2_buf_8 driver (run r27).
set ::design(trunk_load_slew) 0.30

# Where an SRAM's window stays over 0.10 ns after its driver is sized, each
# leaf with registers more than 0.08 ns ahead of it is delayed by a buffer,
# because two FIFO write registers placed 600 um south of the FIFO SRAM
# stood 0.151 ns ahead in the own check (run r28).
set ::design(sram_early_gap) 0.08
