# ==========================================================================
# trunks_alone.tcl: clock trunks routed alone over drawn pin stacks
# ==========================================================================

source flow/lib.tcl
source constraints/$::flow(block)_grade.tcl

# --------------------------------------------------------------------------
# Pin stacks
# --------------------------------------------------------------------------
# The routed ECO's trunk wiring is dropped. Each cell pin of a trunk gets a
# via stack at its middle and a rule-width landing on Metal4, and the
# trunks are routed again with no signal wire in the design (run r15).
set routed $::flow(build)/5_eco.def
set alone  $::flow(build)/5_trunks_alone.def
puts [exec python3 scripts/trunk_hold.py alone $routed $alone --stacks --lef {*}$::design(lef) \
    --rule $::grade::trunk_rule]

flow_read_libraries
foreach lef $::design(lef) { read_lef $lef }
read_def $alone
flow_global_connections
source [flow_script setup.tcl]
flow_set_layers

# --------------------------------------------------------------------------
# Trunks alone
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule $::grade::trunk_rule]
set trunks [lmap net [$block getNets] { if {[$net getNonDefaultRule] ne $trunk_rule} continue; $net getName }]
set_net_routing -layers "[lindex $::grade::trunk_layers 0]-[lindex $::grade::trunk_layers end]" [get_nets $trunks]
# The router draws a trunk at the layer's own width near a pin. Supply
# shapes get twice the usual ring here, so that even such wire keeps the
# rule's spacing from them and can be widened after routing.
flow_trunk_keepouts 2
flow_trunk_macro_keepouts

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
flow_global_route 5_trunks_alone
detailed_route -output_drc $::flow(reports)/5_trunks_alone_drc.rpt -verbose 1

# Antenna margin
# The router cures antennas up to the limit, and the widening that follows
# adds Metal4 at the pins, so the trunks are bridged again 10% below the
# limit and checked anew.
repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 10
detailed_route -check_only -output_drc $::flow(reports)/5_trunks_alone_drc.rpt
set markers [flow_report_routing 5_trunks_alone]
if {$markers > 0} { error "trunks: $markers router markers with the trunks alone" }
flow_remove_trunk_keepouts
write_def $::flow(build)/5_trunks_alone_routed.def
puts "clock: [llength $trunks] trunks routed alone"
