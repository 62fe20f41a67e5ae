# ==========================================================================
# route.tcl: detailed routing, antennas and routed timing
# ==========================================================================

source flow/lib.tcl

flow_read_libraries
flow_read_stage 4_groute
set ::clock_tree_built 1
flow_read_modes
source [flow_script setup.tcl]
flow_set_layers

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
# Stop the router after 40 minutes, because by then the cause lies in the
# placement or global route.
set route_limit 2400
detailed_route -output_drc $::flow(reports)/5_route_drc.rpt -droute_time_limit $route_limit -verbose 1
flow_check_antennas 5_route

# --------------------------------------------------------------------------
# Downsizing on extracted wires
# --------------------------------------------------------------------------
# Resized cells are legalized and only their nets are routed again. The
# routed repair below then restores the hold margin.
flow_extract
global_route -start_incremental
flow_downsize 5_route
flow_pad_trunk_cells 2
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::flow(reports)/5_route_drc.rpt -droute_time_limit $route_limit -verbose 1

# --------------------------------------------------------------------------
# Routed timing
# --------------------------------------------------------------------------
# Routed repair
set hold_margin 0.05
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $::design(rcx_rules)] \
    -design_args [list -case_ports -slew_margin $::design(slew_margin) -cap_margin $::design(slew_margin)] \
    -route_args [list -droute_time_limit $route_limit]
flow_check_antennas 5_route

# Write the database and DEF before extraction, which drops the router's
# patches.
detailed_route -check_only -output_drc $::flow(reports)/5_route_drc.rpt
flow_remove_trunk_keepouts
flow_save 5_route

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
flow_extract
flow_check_constrained 5_route
flow_report_timing 5_route slow
flow_report_clocks 5_route
flow_report_design 5_route
flow_report_routing 5_route
