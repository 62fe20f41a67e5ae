# ==========================================================================
# change.tcl: functional ECO on the release 1.1 final layout
# ==========================================================================

source flow/lib.tcl

flow_read_libraries
read_db $::env(FLOW_FROZEN)/6_final.odb
set ::clock_tree_built 1
flow_read_modes
source flow/$::flow(block)/setup.tcl
flow_set_layers
source $::env(FLOW_CHANGES)
source $::env(FLOW_PLACES)

set block  [ord::get_db_block]
set units  [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::flow(reports)/6_change.rpt w]

proc change_is_fill {inst} {
    expr {[[$inst getMaster] getName] in $::design(fill_cells)}
}

# --------------------------------------------------------------------------
# Margins
# --------------------------------------------------------------------------
# The routed ECO's margins on the nominal extraction (run r07)
set setup_margin 0.42
set hold_margin  0.10

# --------------------------------------------------------------------------
# Netlist change
# --------------------------------------------------------------------------
# Global routing starts before the change, so that only the nets that it
# touches are routed again.
global_route -start_incremental

# Each new cell stands on the sites of fill cells, which eco_place.py chose
# clear of other nets' wires on Metal1 and Metal2, and fill cells fill the
# sites that it leaves over.
set touched {}
set removed_cells {}
set added_cells {}
foreach change $eco_changes place $eco_places {
    lassign $change register pin name master output inputs
    lassign $place cell x y orient removed fills
    if {$cell ne $name} { error "change: the places list does not follow the changes list at $name" }
    set register_inst [$block findInst $register]
    if {$register_inst eq "NULL"} { error "change: no register $register" }
    set d_pin [$register_inst findITerm $pin]

    foreach fill $removed {
        set inst [$block findInst $fill]
        if {$inst eq "NULL" || ![change_is_fill $inst]} { error "change: $fill is not a fill cell" }
        odb::dbInst_destroy $inst
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach fill $fills {
        lassign $fill fill_name fill_master fill_x
        set fill_inst [odb::dbInst_create $block [[ord::get_db] findMaster $fill_master] $fill_name]
        $fill_inst setOrient $orient
        $fill_inst setLocation $fill_x $y
        $fill_inst setPlacementStatus PLACED
        lappend added_cells $fill_name
    }

    set new_net [odb::dbNet_create $block ${name}_[string tolower $output]]
    $d_pin disconnect
    $d_pin connect $new_net
    [$inst findITerm $output] connect $new_net
    foreach {input net_name} $inputs {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "change: no net $net_name" }
        [$inst findITerm $input] connect $net
        lappend touched $net_name
    }
    lappend touched [$new_net getName]
    lappend removed_cells {*}$removed
    lappend added_cells $name
    puts $report [format "%-30s %-14s %8.2f %8.2f  %-28s %s" $name $master [expr {$x / double($units)}] \
        [expr {$y / double($units)}] [string trim [lindex [split $register \$] 0] \\] \
        [join [lmap {input net_name} $inputs {string cat $input "=" $net_name}] " "]]
    puts [format "change: %s %s for %s, %d fill cells removed and %d added" $master $name $register \
        [llength $removed] [llength $fills]]
}
flow_global_connections
global_route -end_incremental

# --------------------------------------------------------------------------
# Timing of the changed cones
# --------------------------------------------------------------------------
# Worst slack through the new cells: setup at the slow corner of each mode,
# hold at every corner
proc change_slack {delay {changes ""}} {
    if {$changes eq ""} { set changes $::eco_changes }
    set worst ""
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        if {$delay eq "max" && ![string match *slow $scene]} continue
        foreach change $changes {
            set pin [get_pins [lindex $change 2]/[lindex $change 4]]
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes $scene -through $pin -format end -digits 4
            }
            foreach line [split $text \n] {
                if {![regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} continue
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
    }
    if {$worst eq ""} { error "change_slack: no $delay path through the new cells" }
    return $worst
}

# Sizing for setup on the global route, within the cell's sites
estimate_parasitics -global_routing
foreach change $eco_changes {
    set cell [get_cells [lindex $change 2]]
    while {[change_slack max [list $change]] < $setup_margin} {
        set master [get_name [get_lib_cells -of_objects $cell]]
        set bigger [regsub {_([0-9]+)$} $master "_[expr {2 * [lindex [split $master _] end]}]"]
        set width [[[ord::get_db] findMaster $master] getWidth]
        if {[[ord::get_db] findMaster $bigger] eq "NULL" || [[[ord::get_db] findMaster $bigger] getWidth] != $width} {
            error "change: [get_name $cell] misses the setup margin and has no larger size on its sites"
        }
        replace_cell $cell $bigger
        puts "change: [get_name $cell] sized to $bigger"
    }
}

# --------------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------------
set route_limit 2400
detailed_route -droute_time_limit $route_limit -verbose 1
flow_check_antennas 6_final

# --------------------------------------------------------------------------
# Checks and the changed layout
# --------------------------------------------------------------------------
check_placement -verbose
detailed_route -check_only -output_drc $::flow(reports)/6_final_drc.rpt
flow_check_supplies 6_final
flow_save 6_final

flow_extract
set setup [change_slack max]
set hold  [change_slack min]
puts [format "change: setup %.4f ns and hold %.4f ns through the new cells, margins %.2f and %.2f ns" \
    $setup $hold $setup_margin $hold_margin]
puts $report ""
puts $report "touched nets: [lsort -unique $touched]"
puts $report "fill cells removed: [lsort $removed_cells]"
puts $report "cells added: [lsort $added_cells]"
puts $report [format "setup %.4f ns, hold %.4f ns through the new cells" $setup $hold]
close $report
if {$setup < $setup_margin || $hold < $hold_margin} {
    error "change: the new cells miss the margins, setup $setup ns and hold $hold ns"
}

flow_check_constrained 6_final
flow_report_timing 6_final slow
flow_report_clocks 6_final
flow_report_design 6_final
flow_report_routing 6_final
