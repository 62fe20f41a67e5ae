# ==========================================================================
# trunks_repair.tcl: slew and load repair of nets the trunk stage lengthened
# ==========================================================================

# Routed length of every net of a DEF, in database units
proc trunk_wire_lengths {def} {
    set lengths {}
    foreach line [split [exec python3 scripts/wire_lengths.py $def] \n] {
        set split [string last " " $line]
        if {$split > 0} { dict set lengths [string range $line 0 [expr {$split - 1}]] [string range $line [expr {$split + 1}] end] }
    }
    return $lengths
}

# Worst slew at any pin of a net, at the slow corner
proc trunk_worst_slew {name} {
    set worst 0.0
    set net [get_nets -quiet $name]
    if {$net eq ""} { return 0.0 }
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# Nets that the reroute made longer get repair_design alone: every other
# net is held with dont_touch, every placed cell is locked so that only the
# new buffers are legalized, and the changed nets are routed again with the
# trunks still held.
proc trunk_repair {before route_limit} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set grown {}
    set added 0
    array unset is_grown
    set rerouted $::flow(build)/5_trunks_repair_before.def
    write_def $rerouted
    dict for {name length} [trunk_wire_lengths $rerouted] {
        if {![dict exists $before $name] || $length <= [dict get $before $name]} continue
        lappend grown $name
        set is_grown($name) 1
        set added [expr {$added + $length - [dict get $before $name]}]
    }
    set limit [expr {$::grade::data_transition * (1.0 - $::design(slew_margin) / 100.0)}]
    flow_extract
    set over [lmap name $grown { if {[trunk_worst_slew $name] <= $limit} continue; set name }]
    puts [format "trunk_repair: %d nets routed longer, %.0f um added, %d over %.3f ns of slew" \
        [llength $grown] [expr {$added / double($units)}] [llength $over] $limit]
    if {![llength $grown]} { return }

    # Held nets and cells
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[info exists is_grown([$net getName])]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set pins {}
    foreach name $grown {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set pins $name [llength [$net getITerms]] }
    }

    # Repair and routing
    global_route -start_incremental
    repair_design -slew_margin $::design(slew_margin) -cap_margin $::design(slew_margin)
    detailed_placement
    foreach net $held { $net setDoNotTouch 0 }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set changed 0
    dict for {name count} $pins {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getITerms]] == $count} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr changed
    }
    global_route -end_incremental
    detailed_route -droute_time_limit $route_limit -output_drc $::flow(reports)/5_trunks_repair_drc.rpt

    flow_extract
    set worst 0.0
    foreach name $grown { set worst [expr {max($worst, [trunk_worst_slew $name])}] }
    puts [format "trunk_repair: %d nets buffered, worst slew on the lengthened nets %.3f ns" $changed $worst]
}
