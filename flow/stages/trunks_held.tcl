# ==========================================================================
# trunks_held.tcl: trunks held while the signals around them reroute
# ==========================================================================

source flow/lib.tcl
source constraints/$::flow(block)_grade.tcl

# --------------------------------------------------------------------------
# Trunk wiring
# --------------------------------------------------------------------------
# A jog on Metal2 or Metal3 that the router still left at a pin is moved up
# to Metal4 over a stack on the pin, and every taper is widened, without
# regard to signal wire, because the signals in the way are rerouted below.
set routed   $::flow(build)/5_eco.def
set alone    $::flow(build)/5_trunks_alone_routed.def
set stood    $::flow(build)/5_trunks_stood.def
set widened  $::flow(build)/5_trunks_widened.def
set held     $::flow(build)/5_trunks_held.def
set rule     $::grade::trunk_rule
puts [exec python3 scripts/trunk_access.py $alone $stood --lef {*}$::design(lef) --rule $rule]
puts [exec python3 scripts/trunk_widen.py $stood $widened --lef {*}$::design(lef) --rule $rule \
    --layers {*}$::grade::trunk_layers]
puts [exec python3 scripts/trunk_hold.py hold $routed $held --trunks $widened --lef {*}$::design(lef) --rule $rule]

# --------------------------------------------------------------------------
# Held trunks
# --------------------------------------------------------------------------
# Each trunk is marked special, so that the router leaves it as it is, and
# its shapes stand as routing obstructions, grown on Metal4 and Metal5 by
# the rule's extra spacing.
flow_read_libraries
foreach lef $::design(lef) { read_lef $lef }
read_def $held
flow_global_connections
set ::clock_tree_built 1
flow_read_modes
source [flow_script setup.tcl]
flow_set_layers

set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule $::grade::trunk_rule]
set trunks [lmap net [$block getNets] { if {[$net getNonDefaultRule] ne $trunk_rule} continue; set net }]
foreach net $trunks { $net setSpecial }
set leaves [lmap item [flow_clock_nets] { lassign $item net trunk; if {$trunk} continue; $net getName }]
set_net_routing -layers $::design(clock_leaf_layers) [get_nets $leaves]
puts "clock: [llength $trunks] trunks held, [llength $leaves] leaf nets on $::design(clock_leaf_layers)"

# Nets that the reroute lengthens are repaired where the configuration asks
# for it, measured against their lengths here.
set repair [expr {[info exists ::design(trunk_repair)] && $::design(trunk_repair)}]
if {$repair} {
    source flow/stages/trunks_repair.tcl
    set lengths [trunk_wire_lengths $routed]
}

# --------------------------------------------------------------------------
# Signals in the way
# --------------------------------------------------------------------------
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
flow_global_route 5_trunks_held
detailed_route -output_drc $::flow(reports)/5_trunks_held_drc.rpt -verbose 1
if {$repair} { trunk_repair $lengths 1200 }

# The obstructions go before the trunks' own wiring is joined back.
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
foreach net $trunks { $net clearSpecial }
write_def $::flow(build)/5_trunks_rerouted.def
