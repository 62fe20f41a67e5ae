# ==========================================================================
# config.tcl: evp_compact settings over the evp block's
# ==========================================================================

source flow/evp/config.tcl

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# The tree above the leaf buffers is built from the sizes that the trunk
# landings need. Built from every size and then sized up (190 buffers), the
# tree left bank SRAMs up to 0.24 ns ahead of their registers and 0.47 ns of
# skew at the clock stage, against 0.09 and 0.25 ns (run r30).
set ::design(clock_trunk_buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# --------------------------------------------------------------------------
# Routed ECO
# --------------------------------------------------------------------------
# Setup margin over the ECO's extraction, because the own timing read
# 0.46 ns less than it on a lane path of the compact, against the 0.42 ns
# that covers evp (run r30).
set ::design(eco_setup_margin) 0.48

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
