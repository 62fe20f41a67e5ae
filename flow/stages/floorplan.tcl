# ==========================================================================
# floorplan.tcl: floorplan stage from the synthesized netlist
# ==========================================================================

source flow/lib.tcl
source flow/scan.tcl

flow_read_libraries
flow_read_netlist $::env(FLOW_NETLIST)
source [flow_script setup.tcl]

source [flow_script floorplan.tcl]
flow_set_layers

# Scan flops before the grid
scan_swap
flow_read_constraints

source [flow_script pdn.tcl]

flow_check_macros floorplan
flow_check_supplies floorplan
flow_save 1_floorplan
