# ==========================================================================
# place.tcl: placement stage with scan stitching
# ==========================================================================

source flow/lib.tcl
source flow/scan.tcl

flow_read_libraries
flow_read_stage 1_floorplan
flow_read_constraints
source [flow_script setup.tcl]
flow_set_layers

# --------------------------------------------------------------------------
# Register-file region
# --------------------------------------------------------------------------
# Only with FLOW_REGION, because no layout with it has passed the sign-off's
# timing and electrical checks yet.
if {[info exists ::env(FLOW_REGION)]} { source [flow_script region.tcl] }

# --------------------------------------------------------------------------
# First placement
# --------------------------------------------------------------------------
set density 0.55
global_placement -timing_driven -density $density

# --------------------------------------------------------------------------
# Downsizing
# --------------------------------------------------------------------------
# Ahead of the spare groups, whose reach is taken from the slack left here
estimate_parasitics -placement
flow_downsize 2_place

# --------------------------------------------------------------------------
# Spare groups and scan chains by location
# --------------------------------------------------------------------------
# A build without spares (FLOW_NO_SPARES) measures what they cost
if {![info exists ::env(FLOW_NO_SPARES)]} { source [flow_script spares.tcl] }
scan_stitch
global_placement -incremental -timing_driven -density $density

# --------------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------------
flow_buffer_ports sg13g2_buf_4
estimate_parasitics -placement
# Buffer trees for the held scan nets
repair_design -case_ports
detailed_placement
check_placement -verbose
global_connect

# --------------------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
flow_check_constrained 2_place
flow_check_macros 2_place
flow_check_supplies 2_place
flow_report_timing 2_place slow
flow_report_design 2_place
flow_save 2_place
