# ==========================================================================
# finish.tcl: fillers and the final database, DEF and netlist
# ==========================================================================

source flow/lib.tcl

flow_read_libraries
flow_read_stage 5_trunks
set ::clock_tree_built 1
flow_read_modes
source [flow_script setup.tcl]
flow_set_layers

# --------------------------------------------------------------------------
# Fillers
# --------------------------------------------------------------------------
filler_placement $::design(fill_cells)
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
detailed_route -check_only -output_drc $::flow(reports)/6_final_drc.rpt
flow_check_antennas 6_final
flow_check_macros 6_final
flow_check_supplies 6_final

# Write the database and DEF before extraction, which drops the router's
# patches.
flow_save 6_final

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
flow_extract
flow_check_constrained 6_final
flow_report_timing 6_final slow
flow_report_clocks 6_final
flow_report_design 6_final
flow_report_routing 6_final
