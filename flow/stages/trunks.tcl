# ==========================================================================
# trunks.tcl: clock trunk wire widened to the trunk rule
# ==========================================================================

source flow/lib.tcl
source constraints/$::flow(block)_grade.tcl

# --------------------------------------------------------------------------
# Tapered trunk wire
# --------------------------------------------------------------------------
# The router tapers trunks to the layer width near each pin, so the taper is
# widened wherever the rule's spacing is free (run r09).
set routed $::flow(build)/5_eco.def
set widened $::flow(build)/5_trunks_widened.def
puts [exec python3 scripts/trunk_widen.py $routed $widened --lef {*}$::design(lef) \
    --rule $::grade::trunk_rule --layers {*}$::grade::trunk_layers]

flow_read_libraries
foreach lef $::design(lef) { read_lef $lef }
read_def $widened
flow_global_connections
set ::clock_tree_built 1
flow_read_modes
source flow/$::flow(block)/setup.tcl
flow_set_layers

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# Router check of widened wire
detailed_route -check_only -output_drc $::flow(reports)/5_trunks_drc.rpt
set markers [flow_report_routing 5_trunks]
if {$markers > 0} { error "trunks: $markers router markers after widening" }
if {[set faults [check_wiring]] > 0} { error "trunks: $faults wiring faults after widening" }
flow_check_antennas 5_trunks
flow_save 5_trunks
