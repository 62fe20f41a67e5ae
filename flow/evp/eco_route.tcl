# ==========================================================================
# eco_route.tcl: metal-only ECO routed on the frozen layout
# ==========================================================================

source flow/lib.tcl

proc eco_route_time {step} {
    set now [clock milliseconds]
    puts [format "eco_route: %-10s %6.1f s" $step [expr {($now - $::start) / 1000.0}]]
    set ::start $now
}

set frozen  $::env(FLOW_FROZEN)
set base    $frozen/6_final.def
set scratch_dir $::flow(build)/eco_route
file mkdir $scratch_dir

# --------------------------------------------------------------------------
# Change list
# --------------------------------------------------------------------------
source $::env(FLOW_CONNECTIONS)
set connections $scratch_dir/connections.txt
set out [open $connections w]
foreach entry $eco_connections {
    if {[llength $entry] != 3} { error "eco_route: '$entry' is not an instance, a pin and a net" }
    puts $out [join $entry " "]
}
close $out

# --------------------------------------------------------------------------
# Patch and scratch layouts
# --------------------------------------------------------------------------
# The patched DEF is the base with the new pins on their nets and the dead
# ends of the nets that lost pins cut off. The scratch DEF holds every other
# net as special wiring, which the router neither moves nor reroutes.
set changes $scratch_dir/changes.json
set patched $scratch_dir/patched.def
set scratch $scratch_dir/scratch.def
set net_list $scratch_dir/changed_nets.txt
set start [clock milliseconds]
puts [exec python3 scripts/eco_route.py patch --base $base --lef {*}$::design(lef) --changes $changes \
    --connections $connections --patched $patched --scratch $scratch --net-list $net_list]
eco_route_time patch

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------
# A change that connects nothing routes nothing, and the splice keeps the
# base as it is.
foreach lef $::design(lef) { read_lef $lef }
if {[llength $eco_connections]} {
    # The DEF is read rather than the database, because nets made special in a
    # loaded database crash the router.
    read_def $scratch
    flow_global_connections

    # A tapped net comes as special wiring without pins, and as a plain entry
    # with its new pins and the nearest old pin. It is made an ordinary net
    # again, so that the router joins the new pins to the old one over its own
    # held wiring. With all its pins the router would route it whole again.
    set block [ord::get_db_block]
    set channel [open $net_list]
    set routed {}
    foreach line [split [string trim [read $channel]] \n] {
        lassign [split $line " "] name state
        if {$state ne "routed"} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco_route: the scratch layout has no net $name" }
        if {[$net isSpecial]} { $net clearSpecial }
        lappend routed $name
    }
    close $channel
    puts "eco_route: [llength $routed] nets to route: [join $routed {, }]"

    # Metal4 and up keep their masks, so the branches run on Metal2 and Metal3
    # and reach pins on Metal1. detailed_route -top_routing_layer is not used,
    # because it reroutes every net that has wire above it.
    set branch_layers Metal2-Metal3
    set_routing_layers -signal $branch_layers
    set_net_routing -layers $branch_layers [get_nets $routed]

    global_route -verbose
    # Antennas are checked, not cured, since a cure could add cells. The held
    # vias of a tapped net stand on pins that the scratch layout leaves off the
    # net, so the router reports shorts and small areas there; the merged
    # layout is checked again below.
    set route_drc $::flow(reports)/6_eco_route_drc.rpt
    if {[catch {detailed_route -no_timing -skip_antennas -output_drc $route_drc -verbose 1} message]} {
        if {[regexp {No access point for (\S+)/(\S+) } $message -> instance pin]} {
            set net [[[$block findInst $instance] findITerm $pin] getNet]
            error "eco_route: the net [$net getName] cannot reach $instance/$pin on $branch_layers,\
                because held wiring or neighbouring cells shut the pin in ($message)"
        }
        error "eco_route: routing stopped: $message"
    }

    # Branches that stay open are named before the splice, with the router's
    # markers as the reason.
    with_output_to_variable text { check_wiring -verbose }
    set open_nets {}
    foreach line [split $text \n] {
        if {[regexp {^(.*) (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} [string trim $line] -> kind net]
            && $net in $routed} {
            lappend open_nets "$net ([string tolower $kind] at [lindex [regexp -inline {\(.*\)} $line] 0])"
        }
    }
    if {[llength $open_nets]} {
        set channel [open $route_drc]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
        error "eco_route: not routed on $branch_layers: [join $open_nets {; }]; $markers router markers in $route_drc"
    }
    write_def $scratch_dir/routed.def
} else {
    puts "eco_route: 0 nets to route, the change connects nothing"
}
eco_route_time route

# --------------------------------------------------------------------------
# Splice
# --------------------------------------------------------------------------
set final $::flow(build)/6_final.def
set shift [expr {[info exists ::env(FLOW_ECO_SHIFT_HELD)] && $::env(FLOW_ECO_SHIFT_HELD) ? "--shift-held" : ""}]
puts [exec python3 scripts/eco_route.py splice --base $base --lef {*}$::design(lef) --changes $changes \
    --patched $patched --routed $scratch_dir/routed.def --final $final {*}$shift]
eco_route_time splice

# --------------------------------------------------------------------------
# Read back and checks
# --------------------------------------------------------------------------
set chip [[ord::get_db] getChip]
if {$chip ne "NULL"} { odb::dbChip_destroy $chip }
read_def $final
flow_global_connections

set final_drc $::flow(reports)/6_final_drc.rpt
detailed_route -check_only -output_drc $final_drc

set wiring $::flow(reports)/6_final_wiring.rpt
with_output_to_variable text { set faults [check_wiring -verbose] }
set out [open $wiring w]
puts $out $text
puts $out "wiring faults: $faults"
close $out

set antennas $::flow(reports)/6_final_antennas.rpt
set channel [open $net_list]
set out [open $antennas w]
foreach line [split [string trim [read $channel]] \n] {
    set name [lindex [split $line " "] 0]
    puts $out "$name [check_antennas -net $name]"
}
close $channel
close $out

write_db $::flow(build)/6_final.odb
write_verilog -remove_cells $::design(fill_cells) $::flow(build)/6_final.v
eco_route_time read-back

set report $::flow(reports)/6_eco_route.rpt
if {[catch {exec python3 scripts/eco_route.py check --base $base --lef {*}$::design(lef) --changes $changes \
        --final $final --drc $final_drc --wiring $wiring --antennas $antennas --report $report} text]} {
    puts $text
    error "eco_route: the check against the base failed, see $report"
}
puts $text
eco_route_time check
