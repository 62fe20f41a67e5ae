# ==========================================================================
# evp_common.sdc: grade, drivers and crossings of every mode
# ==========================================================================
# Sourced by evp_func.sdc and evp_shift.sdc after their clocks.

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
# Every register that launches into another domain is named cdc_, and is
# read there through evp_sync or as a word held stable by a synchronized
# handshake. Each launching domain is bounded separately, so the paths of a
# cdc_ register inside its own domain keep their setup and hold checks.
set crossing_starts {*cdc_*/Q*}

# Core side: FIFO write pointer and handshake, register ready, acknowledge,
# read data and error for the APB
set_max_delay 7.0 -ignore_clock_latency -from [all_registers -clock clk_core] -through $crossing_starts -to [get_clocks {clk_link clk_apb}]
# No hold check on core-side crossings: the far side samples them through a
# synchronizer, or reads them only while a handshake holds them still
set_false_path -hold -from [all_registers -clock clk_core] -through $crossing_starts -to [get_clocks {clk_link clk_apb}]

# Link side: FIFO read pointer and reset handshake
set_max_delay 7.0 -ignore_clock_latency -from [all_registers -clock clk_link] -through $crossing_starts -to [get_clocks clk_core]
# No hold check on link-side crossings: the far side samples them through a
# synchronizer, or reads them only while a handshake holds them still
set_false_path -hold -from [all_registers -clock clk_link] -through $crossing_starts -to [get_clocks clk_core]

# APB side: request, address and write data held for the core
set_max_delay 7.0 -ignore_clock_latency -from [all_registers -clock clk_apb] -through $crossing_starts -to [get_clocks clk_core]
# No hold check on APB-side crossings: the far side samples them through a
# synchronizer, or reads them only while a handshake holds them still
set_false_path -hold -from [all_registers -clock clk_apb] -through $crossing_starts -to [get_clocks clk_core]
