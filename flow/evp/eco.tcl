# ==========================================================================
# eco.tcl: last timing and SRAM clock repairs on the routed layout
# ==========================================================================

source flow/lib.tcl

flow_read_libraries
flow_read_stage 5_route
set ::clock_tree_built 1
flow_read_modes
source [flow_script setup.tcl]
flow_set_layers

# --------------------------------------------------------------------------
# Margins
# --------------------------------------------------------------------------
# The margins cover the gap between this extraction and the sign-off and
# own timing (run r07).
set setup_margin [expr {[info exists ::design(eco_setup_margin)] ? $::design(eco_setup_margin) : 0.42}]
set hold_margin  0.10
set sram_window  0.10

# Fanout is left out, because the layout timer counts antenna diodes as
# loads and sign-off does not.
proc eco_misses {} {
    global setup_margin hold_margin
    flow_extract
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set limits [regexp -all -line {\(VIOLATED\)\s*$} $text]
    list [expr {[flow_worst_setup] - $setup_margin}] [expr {[flow_worst_hold] - $hold_margin}] $limits
}

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------
# Gaps between an SRAM clock pin and the registers at its pins, at the slow
# corner on the extracted wires
proc eco_sram_gaps {clock_pin} {
    set own [get_property $clock_pin arrival_max_rise]
    set gaps [lmap name [flow_sram_neighbours $clock_pin] {
        expr {[get_property [get_pins $name] arrival_max_rise] - $own}
    }]
    set gaps [lsort -real $gaps]
    list [lindex $gaps 0] [lindex $gaps end]
}

proc eco_sram_window {clock_pin} {
    lassign [eco_sram_gaps $clock_pin] low high
    expr {max(abs($low), abs($high))}
}

# Each driver size is timed also with maximum resistance, because a weak
# buffer on a long wire moves most with resistance (run r10).
set sram_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_scaled  {1.17 1.12}

proc eco_sram_drivers {} {
    set found {}
    foreach inst [get_cells -hierarchical *] {
        if {![get_property [get_lib_cells -of_objects $inst] is_memory]} continue
        foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
            lappend found [list [get_full_name $clock_pin] [get_full_name $driver] [get_name [get_lib_cells -of_objects $driver]]]
        }
    }
    return $found
}

# Window and slew of every SRAM clock pin with each size of its driver
proc eco_sram_table {drivers} {
    global sram_masters
    set table {}
    foreach item $drivers {
        lassign $item pin driver original
        set clock_pin [get_pins $pin]
        dict set table $pin now [eco_sram_window $clock_pin]
        unset_dont_touch [get_cells $driver]
        foreach master $sram_masters {
            replace_cell [get_cells $driver] $master
            dict set table $pin $master [list [eco_sram_window $clock_pin] [get_property $clock_pin slew_max]]
        }
        replace_cell [get_cells $driver] $original
        set_dont_touch [get_cells $driver]
    }
    return $table
}

# The nominal extraction written out with its units scaled, for the slow corner
proc eco_read_scaled {resistance capacitance} {
    set file $::flow(build)/5_eco_scaled.spef
    extract_parasitics -ext_model_file $::design(rcx_rules)
    write_spef $file.raw
    set in [open $file.raw]
    set out [open $file w]
    while {[gets $in line] >= 0} {
        if {[string match {\*R_UNIT *} $line]} { set line "*R_UNIT $resistance OHM" }
        if {[string match {\*C_UNIT *} $line]} { set line "*C_UNIT $capacitance PF" }
        puts $out $line
    }
    close $in
    close $out
    file delete $file.raw
    read_spef -corner slow $file
}

proc eco_sram_clocks {} {
    global sram_window sram_masters sram_scaled sram_excess
    set drivers [eco_sram_drivers]
    flow_extract
    set nominal [eco_sram_table $drivers]
    eco_read_scaled {*}$sram_scaled
    set scaled [eco_sram_table $drivers]
    flow_extract
    foreach item $drivers {
        set pin [lindex $item 0]
        dict set sram_excess $pin [expr {max(0.0, [dict get $scaled $pin now] - [dict get $nominal $pin now])}]
    }

    set resized {}
    foreach item $drivers {
        lassign $item pin driver original
        set before [expr {max([dict get $nominal $pin now], [dict get $scaled $pin now])}]
        if {$before <= $sram_window} continue
        set best [list $before $original]
        foreach master $sram_masters {
            lassign [dict get $nominal $pin $master] window_nominal slew_nominal
            lassign [dict get $scaled $pin $master] window_scaled slew_scaled
            set window [expr {max($window_nominal, $window_scaled)}]
            if {max($slew_nominal, $slew_scaled) <= $::grade::clock_transition - 0.05 && $window < [lindex $best 0]} {
                set best [list $window $master]
            }
        }
        lassign $best window master
        if {$master ne $original} {
            unset_dont_touch [get_cells $driver]
            replace_cell [get_cells $driver] $master
            set_dont_touch [get_cells $driver]
            lappend resized $driver
        }
        puts [format "eco: %s %.3f ns, %s %s to %s, %.3f ns" $pin $before $driver $original $master $window]
    }
    return $resized
}

# --------------------------------------------------------------------------
# Clock leaves
# --------------------------------------------------------------------------
# Sign-off holds the slew at register clock pins to 150 ps at the typical
# corner, which the flow does not load. At the worst such pin the typical
# slew is 0.63 times the slow one, so a leaf driver whose sinks see more
# than 0.21 ns at the slow corner is sized up (run r16).
set leaf_sink_slew 0.21
set leaf_masters   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc eco_leaf_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# Runs on the extraction that the SRAM step leaves, because a resized cell's
# pins touch its old wiring until the routing is repaired.
proc eco_clock_leaves {} {
    global leaf_sink_slew leaf_masters
    set resized {}
    foreach item [flow_clock_nets] {
        lassign $item net trunk
        if {$trunk} continue
        set inst ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
        if {$inst eq ""} continue
        set master [[$inst getMaster] getName]
        if {$master ni $leaf_masters || [$inst isDoNotTouch]} continue
        set sta_net [get_nets [$net getName]]
        set before [eco_leaf_slew $sta_net]
        if {$before <= $leaf_sink_slew} continue
        set cell [get_cells [$inst getName]]
        foreach bigger [lrange $leaf_masters [expr {[lsearch $leaf_masters $master] + 1}] end] {
            replace_cell $cell $bigger
            if {[eco_leaf_slew $sta_net] <= $leaf_sink_slew} break
        }
        lappend resized [$inst getName]
        puts [format "eco: leaf %s %s to %s, sink slew %.3f to %.3f ns" [$net getName] $master \
            [[$inst getMaster] getName] $before [eco_leaf_slew $sta_net]]
    }
    return $resized
}

# --------------------------------------------------------------------------
# Trunk drivers
# --------------------------------------------------------------------------
# Where the configuration sets a slew target for the loads of a trunk, a
# buffer that drives a trunk over it is sized up.
proc eco_trunk_drivers {target} {
    global leaf_masters
    set resized {}
    foreach item [flow_clock_nets] {
        lassign $item net trunk
        if {!$trunk} continue
        set inst ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
        if {$inst eq ""} continue
        set master [[$inst getMaster] getName]
        if {$master ni $leaf_masters || [$inst isDoNotTouch]} continue
        set sta_net [get_nets [$net getName]]
        set before [eco_leaf_slew $sta_net]
        if {$before <= $target} continue
        set cell [get_cells [$inst getName]]
        foreach bigger [lrange $leaf_masters [expr {[lsearch $leaf_masters $master] + 1}] end] {
            replace_cell $cell $bigger
            if {[eco_leaf_slew $sta_net] <= $target} break
        }
        lappend resized [$inst getName]
        puts [format "eco: trunk %s %s to %s, load slew %.3f to %.3f ns" [$net getName] $master \
            [[$inst getMaster] getName] $before [eco_leaf_slew $sta_net]]
    }
    return $resized
}

# --------------------------------------------------------------------------
# Early registers of an SRAM
# --------------------------------------------------------------------------
# Where the configuration sets a gap, an SRAM whose window stays over its
# target after its driver is sized has each leaf that holds registers more
# than the gap ahead of it delayed by one buffer beside the leaf's driver.
# The net from the leaf's driver to the buffer takes the trunk rule, and
# every register of the leaf, spare flops included, stays on a leaf.
# No driver size of the SRAM's own clock centres a window whose earliest
# registers stand far from the SRAM on an early leaf.
proc eco_sram_windows {neighbours} {
    set windows {}
    dict for {pin names} $neighbours {
        set own [get_property [get_pins $pin] arrival_max_rise]
        set worst 0.0
        foreach name $names {
            set worst [expr {max($worst, abs([get_property [get_pins $name] arrival_max_rise] - $own))}]
        }
        dict set windows $pin $worst
    }
    return $windows
}

# Every size of the buffer is timed. A leaf's buffer may be weaker than its
# driver only while the leaf's sinks keep the leaf slew target, because a
# sg13g2_buf_4 in front of a leaf that a sg13g2_buf_16 drove put 0.43 ns of
# slew on it and its registers 0.24 ns behind the SRAM (run r30). The size
# whose SRAM window is least wins, where that window is narrower than before
# and no other SRAM's window passes both its own and the target.
proc eco_sram_early_size {buffer pin leaf neighbours before slew_limit} {
    global leaf_masters sram_window
    set best [list [dict get $before $pin] ""]
    foreach master $leaf_masters {
        replace_cell $buffer $master
        if {[eco_leaf_slew $leaf] > $slew_limit} continue
        set windows [eco_sram_windows $neighbours]
        set fits 1
        dict for {other window} $windows {
            if {$other ne $pin && $window > max([dict get $before $other], $sram_window)} { set fits 0 }
        }
        if {$fits && [dict get $windows $pin] < [lindex $best 0]} { set best [list [dict get $windows $pin] $master] }
    }
    return $best
}

proc eco_sram_early {gap} {
    global sram_window leaf_sink_slew
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set rule [$block findNonDefaultRule $::grade::trunk_rule]
    set neighbours {}
    foreach item [eco_sram_drivers] {
        set pin [lindex $item 0]
        dict set neighbours $pin [flow_sram_neighbours [get_pins $pin]]
    }
    # A window is judged with the excess that the scaled extraction showed
    # before the drivers were sized, as the driver sizing judges it, because
    # the own check read 0.164 ns where this extraction read 0.093 ns (run
    # r30). No extraction runs here, because resized cells still touch their
    # old wiring.
    global sram_excess
    set tried {}
    set changed {}
    dict for {pin names} $neighbours {
        set clock_pin [get_pins $pin]
        foreach name $names {
            set register_pin [get_pins $name]
            set own [get_property $clock_pin arrival_max_rise]
            if {[get_property $register_pin arrival_max_rise] - $own >= -$gap} continue
            set net [$block findNet [get_full_name [get_nets -of_objects $register_pin]]]
            if {[$net getName] in $tried} continue
            set before [eco_sram_windows $neighbours]
            if {[dict get $before $pin] + [dict get $sram_excess $pin] <= $sram_window} break
            lappend tried [$net getName]
            set source ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set source $iterm } }
            set driver [$source getInst]
            if {[$driver isDoNotTouch]} continue
            set leaf [get_nets [$net getName]]
            set slew_limit [expr {max($leaf_sink_slew, [eco_leaf_slew $leaf])}]

            # The leaf's driver then sits between two trunks and needs two
            # landings, as in the clock stage.
            set driver_master [[$driver getMaster] getName]
            if {$driver_master in {sg13g2_buf_1 sg13g2_buf_2}} { replace_cell [get_cells [$driver getName]] sg13g2_buf_4 }

            # The router's wiring of the leaf goes with the insertion, but
            # the timer keeps the leaf's extracted parasitics.
            lassign [$source getAvgXY] found x y
            set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $leaf \
                -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                -buffer_name clkbuf_sram_early -net_name clknet_sram_early]
            lassign [eco_sram_early_size $buffer $pin $leaf $neighbours $before $slew_limit] window master
            lappend changed [$driver getName]
            if {$master eq ""} {
                set instance [$block findInst [get_full_name $buffer]]
                set feed [$source getNet]
                [$instance findITerm A] disconnect
                [$instance findITerm X] disconnect
                $source disconnect
                odb::dbInst_destroy $instance
                odb::dbNet_destroy $feed
                $source connect $net
                if {$driver_master ne [[$driver getMaster] getName]} { replace_cell [get_cells [$driver getName]] $driver_master }
                puts [format "eco: %s %.3f ns, leaf %s of %s kept as it was, no buffer narrows the window" \
                    $pin $window [$net getName] $name]
                continue
            }
            replace_cell $buffer $master
            [$source getNet] setNonDefaultRule $rule
            set_dont_touch $buffer
            set_placement_padding -instances $buffer -left 2 -right 2
            lappend changed [get_full_name $buffer]
            puts [format "eco: %s %.3f ns, leaf %s of %s delayed by %s (%s beside %s), sink slew %.3f ns" $pin $window \
                [$net getName] $name [get_full_name $buffer] $master $driver_master [eco_leaf_slew $leaf]]
        }
    }
    return $changed
}

# --------------------------------------------------------------------------
# Repair with incremental routing
# --------------------------------------------------------------------------
lassign [eco_misses] setup hold limits
puts [format "eco: before, setup %.4f ns and hold %.4f ns over their margins, %d pins over a limit" $setup $hold $limits]

set route_limit 2400
flow_trunk_keepouts
flow_pad_trunk_cells 2
# Trunk drivers go first and are routed, so that
# the SRAM drivers are chosen on the arrivals of the final tree.
set tree_changes {}
if {[info exists ::design(trunk_load_slew)]} { lappend tree_changes {*}[eco_trunk_drivers $::design(trunk_load_slew)] }
if {[llength $tree_changes]} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_time_limit $route_limit
}
set resized [eco_sram_clocks]
lappend resized {*}[eco_clock_leaves]
if {[info exists ::design(sram_early_gap)]} {
    lappend resized {*}[eco_sram_early $::design(sram_early_gap)]
}
if {[llength $resized]} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_time_limit $route_limit
}
if {$setup < 0.0 || $hold < 0.0 || $limits > 0} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::design(rcx_rules)] \
        -design_args [list -case_ports -slew_margin $::design(slew_margin) -cap_margin $::design(slew_margin)] \
        -route_args [list -droute_time_limit $route_limit]
}
flow_check_antennas 5_eco

# --------------------------------------------------------------------------
# Checks and the repaired files
# --------------------------------------------------------------------------
check_placement -verbose
detailed_route -check_only -output_drc $::flow(reports)/5_eco_drc.rpt
flow_remove_trunk_keepouts
flow_check_supplies 5_eco
flow_save 5_eco

lassign [eco_misses] setup hold limits
puts [format "eco: after, setup %.4f ns and hold %.4f ns over their margins, %d pins over a limit" $setup $hold $limits]
flow_check_constrained 5_eco
flow_report_timing 5_eco slow
flow_report_clocks 5_eco
flow_report_design 5_eco
flow_report_routing 5_eco
