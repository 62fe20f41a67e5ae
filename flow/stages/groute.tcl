# ==========================================================================
# groute.tcl: global routing, antenna diodes and the routing verdict
# ==========================================================================

source flow/lib.tcl

flow_read_libraries
flow_read_stage 3_cts
set ::clock_tree_built 1
flow_read_modes
source [flow_script setup.tcl]
flow_set_layers

# --------------------------------------------------------------------------
# Trunk rule
# --------------------------------------------------------------------------
flow_rule_trunks
flow_trunk_keepouts

# The trunk cells' padding is set again for every legalization here, so
# that repair buffers and antenna diodes keep off the trunk pins' landings.
flow_pad_trunk_cells 2

# --------------------------------------------------------------------------
# Capacity
# --------------------------------------------------------------------------
# Track reserve for detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
flow_global_route 4_groute
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------
# Setup is repaired only to zero, because it reads worse here than after
# extraction.
set hold_margin 0.1
flow_repair_routed_placement $hold_margin

# --------------------------------------------------------------------------
# Antenna diodes
# --------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
flow_global_route_update
check_antennas -report_file $::flow(reports)/4_groute_antennas.rpt

# --------------------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
flow_check_constrained 4_groute
flow_report_timing 4_groute slow
flow_report_clocks 4_groute
flow_report_design 4_groute
flow_save 4_groute

# Routing verdict
flow_judge_global_route 4_groute -0.07
