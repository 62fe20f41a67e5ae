# ==========================================================================
# cts.tcl: clock trees, timing repair after the tree
# ==========================================================================

source flow/lib.tcl

flow_read_libraries
flow_read_stage 2_place
set ::clock_tree_built 0
flow_read_constraints
source [flow_script setup.tcl]
flow_set_layers

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------
source [flow_script clock.tcl]

# Spare flops onto an ungated leaf within 80 um, then protected
clock_spare_leaves 8 80.0
set spare_flops [get_cells -quiet spare_*_flop_*]
if {[llength $spare_flops]} { set_dont_touch $spare_flops }
puts "clock: [llength $spare_flops] spare flops protected"

# --------------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------------
# Port budgets need the built tree's mean arrival, so the constraints are
# read again here.
set ::clock_tree_built 1
flow_read_modes
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair in both modes at both corners
# --------------------------------------------------------------------------
# scan_mode is held in both modes and keeps its buffer tree only with
# -case_ports. Hold gets 0.1 ns of margin, which the SRAM inputs need after
# routing.
repair_design -case_ports
repair_timing -setup
clock_sram_leaves
clock_size_trunk_buffers
flow_pad_trunk_cells 2

set hold_margin 0.1
repair_timing -setup -hold -hold_margin $hold_margin

# Downsizing comes after the repair, because the tool keeps a recovery only
# where it saves area overall, and before the repair it sizes up more than
# it gains. Hold is repaired again at its margin.
flow_downsize 3_cts
repair_timing -hold -hold_margin $hold_margin
flow_tie_constant_buffers
detailed_placement
check_placement -verbose

flow_rule_trunks
global_connect

# --------------------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
flow_check_constrained 3_cts
flow_check_supplies 3_cts
flow_report_timing 3_cts slow
flow_report_clocks 3_cts
flow_report_design 3_cts
flow_save 3_cts
