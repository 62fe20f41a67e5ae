# ==========================================================================
# trunks.tcl: trunk wiring joined back and checked
# ==========================================================================

source flow/lib.tcl
source constraints/$::flow(block)_grade.tcl

# --------------------------------------------------------------------------
# Join
# --------------------------------------------------------------------------
set rerouted $::flow(build)/5_trunks_rerouted.def
set widened  $::flow(build)/5_trunks_widened.def
set joined   $::flow(build)/5_trunks_joined.def
puts [exec python3 scripts/trunk_hold.py join $rerouted $joined --trunks $widened --lef {*}$::design(lef) \
    --rule $::grade::trunk_rule]

flow_read_libraries
foreach lef $::design(lef) { read_lef $lef }
read_def $joined
flow_global_connections
set ::clock_tree_built 1
flow_read_modes
source [flow_script setup.tcl]
flow_set_layers

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# Router check of the joined wiring
detailed_route -check_only -output_drc $::flow(reports)/5_trunks_drc.rpt
set markers [flow_report_routing 5_trunks]
if {$markers > 0} { error "trunks: $markers router markers after the join" }
if {[set faults [check_wiring]] > 0} { error "trunks: $faults wiring faults after the join" }
flow_check_antennas 5_trunks
flow_save 5_trunks

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
flow_extract
flow_check_constrained 5_trunks
flow_report_timing 5_trunks slow
flow_report_clocks 5_trunks
