# ==========================================================================
# evp_common.sdc: grade, drivers and crossings of every mode
# ==========================================================================

source constraints/evp_grade.tcl

# --------------------------------------------------------------------------
# Long-life grade
# --------------------------------------------------------------------------
set_timing_derate -late  -cell_delay $::grade::late_cell
set_timing_derate -late  -net_delay  $::grade::late_net
set_timing_derate -early -cell_delay $::grade::early_cell
set_timing_derate -early -net_delay  $::grade::early_net

set_max_transition $::grade::data_transition [current_design]
set_max_transition -clock_path $::grade::clock_transition [all_clocks]

# --------------------------------------------------------------------------
# Neighbours on the die
# --------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------
set reset_ports [get_ports {rst_core_n rst_link_n rst_apb_n}]

# The resets assert asynchronously and are released through evp_reset_sync,
# so the ports only need a bound under one core period and no hold check.
set_max_delay 7.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------
# The bound is set per launching domain, so a cdc_ register keeps its setup
# and hold checks inside its own domain.
set crossing_starts {*cdc_*/Q*}

# Core-side launches
set_max_delay 7.0 -ignore_clock_latency -from [all_registers -clock clk_core] -through $crossing_starts -to [get_clocks {clk_link clk_apb}]
# No hold check, because the far side synchronizes or waits for a handshake
set_false_path -hold -from [all_registers -clock clk_core] -through $crossing_starts -to [get_clocks {clk_link clk_apb}]

# Link-side launches
set_max_delay 7.0 -ignore_clock_latency -from [all_registers -clock clk_link] -through $crossing_starts -to [get_clocks clk_core]
# No hold check, because the far side synchronizes or waits for a handshake
set_false_path -hold -from [all_registers -clock clk_link] -through $crossing_starts -to [get_clocks clk_core]

# APB-side launches
set_max_delay 7.0 -ignore_clock_latency -from [all_registers -clock clk_apb] -through $crossing_starts -to [get_clocks clk_core]
# No hold check, because the far side synchronizes or waits for a handshake
set_false_path -hold -from [all_registers -clock clk_apb] -through $crossing_starts -to [get_clocks clk_core]
