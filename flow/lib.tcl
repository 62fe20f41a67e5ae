# ==========================================================================
# lib.tcl: procedures common to the layout stages
# ==========================================================================

set ::flow(block)   $::env(FLOW_BLOCK)
set ::flow(config)  [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : $::flow(block)}]
set ::flow(build)   $::env(FLOW_BUILD)
set ::flow(reports) $::flow(build)/reports
file mkdir $::flow(reports)

# A configuration's own script, else the block's
proc flow_script {name} {
    set own flow/$::flow(config)/$name
    if {[file exists $own]} { return $own }
    return flow/$::flow(block)/$name
}
source [flow_script config.tcl]

# --------------------------------------------------------------------------
# Loading
# --------------------------------------------------------------------------
proc flow_read_libraries {} {
    define_corners {*}$::design(corners)
    foreach corner $::design(corners) {
        foreach file $::design(liberty,$corner) { read_liberty -corner $corner $file }
    }
}

proc flow_read_netlist {netlist} {
    foreach lef $::design(lef) { read_lef $lef }
    read_verilog $netlist
    link_design $::design(top)
}

proc flow_read_stage {stage} {
    read_db $::flow(build)/$stage.odb
}

# Constraints and wire values, after the design is loaded
proc flow_read_constraints {} {
    flow_check_sdc $::design(sdc)
    source $::design(wire_rc)
}

# The shift mode gets a scene per corner so that repairs see the scan_en
# paths, which the functional mode holds constant.
proc flow_read_modes {} {
    flow_check_sdc $::design(sdc) func
    flow_check_sdc $::design(sdc_shift) shift
    foreach corner $::design(corners) {
        define_scene shift_$corner -mode shift -liberty $::design(liberty,$corner)
    }
    set_mode func
    source $::design(wire_rc)
}

# Routing layers, once the floorplan has tracks
proc flow_set_layers {} {
    set_routing_layers -signal $::design(signal_layers) -clock $::design(clock_trunk_layers)
}

# Supply connections, again after a DEF read
proc flow_global_connections {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# --------------------------------------------------------------------------
# Saving
# --------------------------------------------------------------------------
proc flow_save {stage} {
    write_db $::flow(build)/$stage.odb
    write_def $::flow(build)/$stage.def
    write_verilog -remove_cells $::design(fill_cells) $::flow(build)/$stage.v
    puts "saved $stage in $::flow(build)"
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# Port buffers
proc flow_buffer_ports {cell} {
    set block [ord::get_db_block]
    set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set buffered 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] in $clocks || [dict exists $::design(held_ports) [$bterm getName]]} continue
        set bare 0
        set buffers {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend buffers $inst } else { set bare 1 }
        }
        # Buffers that are already there are kept from the repairs
        if {!$bare} {
            foreach inst $buffers { set_dont_touch [get_cells [$inst getName]] }
            continue
        }
        set name [regsub -all {[][]} [$bterm getName] _]
        if {[$bterm getIoType] eq "INPUT"} {
            set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
                -buffer_name port_$name -net_name port_$name]
        } else {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_ports [$bterm getName]] \
                -buffer_name port_$name -net_name port_$name]
        }
        # Setup repair would otherwise take out a buffer on a path that
        # only a maximum delay bounds (rst_apb_n).
        set_dont_touch $buffer
        incr buffered
    }
    puts "ports: $buffered ports got a buffer of their own"
}

# --------------------------------------------------------------------------
# Constant nets
# --------------------------------------------------------------------------
# The layout timer sees no slew behind a tie cell, but sign-off reads over
# 1 ns there. Buffers left behind ties are replaced by a tie cell per 30 um
# square of loads.
proc flow_tie_constant_buffers {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set reach [expr {30 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set replaced 0
    set ties 0
    set serial 0
    for {set pass 0} {$pass < 32} {incr pass} {
        set found {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
            if {[$inst isDoNotTouch]} continue
            set input [[$inst findITerm A] getNet]
            if {$input eq "NULL"} continue
            foreach iterm [$input getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [[[$iterm getInst] getMaster] getName]
                if {$driver in {sg13g2_tiehi sg13g2_tielo}} { lappend found [list $inst $driver] }
            }
        }
        if {![llength $found]} break
        foreach item $found {
            lassign $item inst driver
            set high [expr {$driver eq "sg13g2_tiehi"}]
            if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { set high [expr {!$high}] }
            set tie_master [$db findMaster [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set tie_pin [expr {$high ? "L_HI" : "L_LO"}]
            set output [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
            array unset near
            if {$output eq "NULL"} {
                while {[$block findNet tie_constant_open_[incr serial]] ne "NULL"} {}
                set output [odb::dbNet_create $block tie_constant_open_$serial]
            }
            foreach load [$output getITerms] {
                if {![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] x y
                lappend near([expr {$x / $reach}],[expr {$y / $reach}]) $load
            }
            foreach key [array names near] {
                # Names go on from those of an earlier stage
                while {[$block findInst tie_constant_[incr serial]] ne "NULL"} {}
                set tie [odb::dbInst_create $block $tie_master tie_constant_$serial]
                set net [odb::dbNet_create $block tie_constant_net_$serial]
                incr ties
                $tie setLocation {*}[[[lindex $near($key) 0] getInst] getLocation]
                $tie setPlacementStatus PLACED
                [$tie findITerm $tie_pin] connect $net
                foreach load $near($key) {
                    $load disconnect
                    $load connect $net
                }
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set source [lindex [lmap iterm [$input getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
            if {[llength [$input getITerms]] == 1} {
                odb::dbInst_destroy $source
                odb::dbNet_destroy $input
            }
            incr replaced
        }
    }
    puts "ties: $replaced buffers behind tie cells replaced by $ties tie cells"
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# An unmatched name only warns in the timer, so the warnings are captured
# and stop the run. A probe name shows that the capture works.
proc flow_check_sdc {file {mode ""}} {
    set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
    with_output_to_variable text {
        read_sdc {*}$options $file
        get_ports __flow_probe__
    }
    puts $text
    set misses [regexp -all -line {not found} $text]
    if {$misses == 0} {
        error "flow_check_sdc: the probe name was not reported, so unmatched names cannot be detected"
    }
    if {$misses > 1} {
        error "flow_check_sdc: [expr {$misses - 1}] names in $file match nothing"
    }
}

# The unread inputs (apb_paddr[1:0], apb_penable) show up as unconstrained
# endpoints once delays count from the built tree. They are reported and not
# counted.
proc flow_check_constrained {stage} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
    set block [ord::get_db_block]
    set kept {}
    set unread {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {[string match {\[INFO *} $name]} continue
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
            ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
            lappend unread $name
            continue
        }
        lappend kept $line
    }
    set text [join $kept \n]
    if {[llength $unread]} {
        regsub -all -line {^Warning: There are [0-9]+ unconstrained endpoints\.$} $text {} text
    }
    set file $::flow(reports)/${stage}_check_setup.rpt
    set out [open $file w]
    puts $out $text
    if {[llength $unread]} { puts $out "input ports that drive nothing: [join $unread {, }]" }
    close $out
    if {[string trim $text] ne ""} {
        puts $text
        error "flow_check_constrained: unconstrained endpoints, unclocked registers or loops, see $file"
    }
}

proc flow_check_supplies {stage} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "flow_check_supplies: [llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::flow(reports)/${stage}_grid_$net.rpt
    }
    puts "every supply pin is connected"
}

proc flow_check_macros {stage} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$inst getOrient] ni {R0 MX}} { lappend faults "$name is [$inst getOrient]" }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend faults "$name lies outside the core" }
        foreach other $macros {
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
                [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $faults]} { error "flow_check_macros: [join $faults {; }]" }
    puts "[llength $macros] macros are legal"
}

# --------------------------------------------------------------------------
# Timing report
# --------------------------------------------------------------------------
# Slack of each clock and scene
proc flow_slack_lines {out stage scene delay} {
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach clock [lsort [lmap one [all_clocks] {get_name $one}]] {
        with_output_to_variable text {
            report_checks -path_delay $delay -scenes $scene -path_group $clock -format end \
                -group_path_count 1000000 -endpoint_path_count 1 -digits 4
        }
        set wns ""
        set tns 0.0
        set failing 0
        foreach line [split $text \n] {
            if {![regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} continue
            if {$wns eq "" || $slack < $wns} { set wns $slack }
            if {$slack < 0} { set tns [expr {$tns + $slack}]; incr failing }
        }
        if {$wns eq ""} continue
        puts $out [format "%-6s %-11s %-10s %10s %12.4f %10d" $kind $scene $clock $wns $tns $failing]
        set label [expr {$delay eq "max" ? "timing" : "hold $scene"}]
        if {$delay eq "max" && $scene ne "slow"} { set label "timing $scene" }
        puts [format "%s %s %s: wns %s ns, tns %.4f ns, %d failing" $label $stage $clock $wns $tns $failing]
    }
}

proc flow_report_timing {stage corner} {
    set file $::flow(reports)/${stage}_timing_$corner.rpt
    set out [open $file w]
    set scenes [lmap scene [sta::scenes] {$scene name}]
    puts $out [format "%-6s %-11s %-10s %10s %12s %10s" check scene clock wns_ns tns_ns failing]
    foreach scene $scenes {
        if {[string match *slow $scene]} { flow_slack_lines $out $stage $scene max }
    }
    foreach scene $scenes { flow_slack_lines $out $stage $scene min }
    puts $out ""
    foreach clock [lsort [lmap one [all_clocks] {get_name $one}]] {
        with_output_to_variable text {
            report_checks -path_delay max -scenes $corner -path_group $clock -group_path_count 1 \
                -fields {slew capacitance fanout} -digits 3
        }
        puts $out $text
    }
    with_output_to_variable text { report_checks -path_delay min -group_path_count 3 -digits 3 }
    puts $out "worst hold paths\n$text"
    close $out
}

proc flow_report_design {stage} {
    set file $::flow(reports)/${stage}_design.rpt
    with_output_to_variable text {
        report_design_area
        report_worst_slack -max
        report_tns -max
        report_worst_slack -min
        report_check_types -max_slew -max_capacitance -max_fanout
    }
    set out [open $file w]
    puts $out $text
    close $out
    puts $text
}

# --------------------------------------------------------------------------
# Downsizing
# --------------------------------------------------------------------------
# Cell area without fillers and macros
proc flow_cell_area {} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $::design(fill_cells)} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    expr {$area / ($units * $units)}
}

# Power at the timer's default activity, slow corner. It compares two states
# of one layout and is no estimate of the workload's power.
proc flow_default_power {} {
    with_output_to_variable text { report_power -corner slow -digits 4 }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([-+.0-9eE]+)} $text -> watts]} {
        error "flow_default_power: no total in '$text'"
    }
    expr {1000.0 * $watts}
}

proc flow_downsize {stage} {
    set before [list [flow_cell_area] [flow_default_power] [flow_worst_setup] [flow_worst_hold]]
    repair_timing -recover_power 100 -setup_margin $::design(downsize_floor)
    set after [list [flow_cell_area] [flow_default_power] [flow_worst_setup] [flow_worst_hold]]
    puts [format "downsize %s: area %.0f to %.0f um2, power %.2f to %.2f mW, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
        $stage {*}[concat {*}[lmap old $before new $after { list $old $new }]]]
}

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------
# Clock nets as {net trunk} pairs
proc flow_clock_nets {} {
    set block [ord::get_db_block]
    set found {}
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
        }
    }
    array set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[info exists seen([$net getName])]} continue
        set seen([$net getName]) 1
        set trunk 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] is_register_clock]} continue
            set trunk 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
        lappend found [list $net $trunk]
    }
    return $found
}

# Trunk rule and clock layers
proc flow_rule_trunks {} {
    set rule [[ord::get_db_block] findNonDefaultRule $::grade::trunk_rule]
    if {$rule eq "NULL"} { error "flow_rule_trunks: the database has no rule $::grade::trunk_rule" }
    set layers "[lindex $::grade::trunk_layers 0]-[lindex $::grade::trunk_layers end]"
    set trunks {}
    set leaves {}
    foreach item [flow_clock_nets] {
        lassign $item net trunk
        if {$trunk} {
            $net setNonDefaultRule $rule
            lappend trunks [$net getName]
        } else {
            if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
            lappend leaves [$net getName]
        }
    }
    set_net_routing -layers $layers [get_nets $trunks]
    set_net_routing -layers $::design(clock_leaf_layers) [get_nets $leaves]
    puts "clock: [llength $trunks] trunk nets under $::grade::trunk_rule on $layers,\
        [llength $leaves] leaf nets on $::design(clock_leaf_layers)"
}

# Cells on the trunks: every clock buffer or gate with a pin on a trunk
proc flow_trunk_cells {} {
    set cells {}
    foreach item [flow_clock_nets] {
        lassign $item net trunk
        if {!$trunk} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            dict set cells [$inst getName] $inst
        }
    }
    return [dict values $cells]
}

# Each trunk pin needs a rule-width landing on Metal4 above it, so the
# clock cells on trunks are kept apart by the rule's spacing and more.
proc flow_pad_trunk_cells {sites} {
    set names [lmap inst [flow_trunk_cells] {
        if {![string match sg13g2_*buf* [[$inst getMaster] getName]] && ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        $inst getName
    }]
    set_placement_padding -instances [get_cells $names] -left $sites -right $sites
    puts "clock: [llength $names] cells on trunks padded by $sites sites each side"
}

# Registers at each SRAM port
proc flow_sram_neighbours {clock_pin} {
    set instance [get_cells -of_objects $clock_pin]
    set prefix [string range [get_name $clock_pin] 0 1]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $instance] {
        set name [get_name $pin]
        if {[string first $prefix $name] != 0 || [string match *BIST* $name] || $name eq [get_name $clock_pin]} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set found {}
    if {[llength $inputs]} {
        foreach start [get_fanin -to $inputs -flat -startpoints_only] {
            if {[get_property $start is_register_clock]} { lappend found [get_full_name $start] }
        }
    }
    if {[llength $outputs]} {
        foreach end [get_fanout -from $outputs -flat -endpoints_only] {
            foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
                lappend found [get_full_name $pin]
            }
        }
    }
    return [lsort -unique $found]
}

# Clock tree report, slow corner
proc flow_report_clocks {stage} {
    set file $::flow(reports)/${stage}_clocks.rpt
    set out [open $file w]
    puts $out [format "%-10s %6s %12s %12s %9s" clock sinks earliest_ns insertion_ns skew_ns]
    foreach clock [lsort [lmap one [all_clocks] {get_name $one}]] {
        set arrivals {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
            if {$clock ni [lmap one [get_property $pin clocks] {get_name $one}]} continue
            set late [get_property $pin arrival_max_rise]
            if {$late ne ""} { lappend arrivals $late }
        }
        set arrivals [lsort -real $arrivals]
        set earliest [lindex $arrivals 0]
        set latest [lindex $arrivals end]
        puts $out [format "%-10s %6d %12.3f %12.3f %9.3f" $clock [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
        puts [format "clock %s %s: %d sinks, insertion %.3f ns, skew %.3f ns" $stage $clock [llength $arrivals] $latest [expr {$latest - $earliest}]]
    }

    set worst 0.0
    set worst_pin ""
    set trunks 0
    set leaves 0
    foreach item [flow_clock_nets] {
        lassign $item net trunk
        if {$trunk} { incr trunks } else { incr leaves }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [get_pins $name] slew_max]
            if {$slew > $worst} { set worst $slew; set worst_pin $name }
        }
    }
    puts $out "\nclock nets: $trunks trunks, $leaves leaves"
    puts $out [format "worst clock-path slew %.3f ns at %s" $worst $worst_pin]
    puts [format "clock %s: worst clock-path slew %.3f ns at %s" $stage $worst $worst_pin]

    puts $out "\n[format {%-48s %9s %10s %10s %10s} {SRAM clock pin} arrival_ns registers early_ns late_ns]"
    set window 0.0
    foreach inst [get_cells -hierarchical *] {
        if {![get_property [get_lib_cells -of_objects $inst] is_memory]} continue
        foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
            set own [get_property $clock_pin arrival_max_rise]
            set gaps {}
            foreach name [flow_sram_neighbours $clock_pin] {
                lappend gaps [expr {[get_property [get_pins $name] arrival_max_rise] - $own}]
            }
            if {![llength $gaps]} continue
            set gaps [lsort -real $gaps]
            set low [lindex $gaps 0]
            set high [lindex $gaps end]
            set window [expr {max($window, abs($low), abs($high))}]
            puts $out [format "%-48s %9.3f %10d %10.3f %10.3f" [get_full_name $clock_pin] $own [llength $gaps] $low $high]
        }
    }
    puts $out [format "worst SRAM to register gap %.3f ns" $window]
    puts [format "clock %s: worst SRAM to register gap %.3f ns" $stage $window]
    close $out
}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# Congestion report
proc flow_global_route {stage} {
    global_route -verbose -congestion_report_file $::flow(reports)/${stage}_congestion.rpt
}

# Slew is repaired last, because timing repair removes buffers on nets that
# the functional mode holds constant (scan_out behind its gate).
proc flow_repair_routed_placement {hold_margin} {
    global_route -start_incremental
    repair_timing -setup -hold -hold_margin $hold_margin
    repair_design -case_ports -slew_margin $::design(slew_margin) -cap_margin $::design(slew_margin)
    flow_repair_held_slew
    flow_tie_constant_buffers
    detailed_placement
    global_route -end_incremental
}

# Nets held by case analysis get no slew in the layout timer, but sign-off
# limits them (the scan_mode tree), so they are repaired with the ports
# released.
proc flow_repair_held_slew {} {
    set ports [get_ports [dict keys $::design(held_ports)]]
    unset_case_analysis $ports
    repair_design -slew_margin $::design(slew_margin) -cap_margin $::design(slew_margin)
    dict for {port value} $::design(held_ports) { set_case_analysis $value [get_ports $port] }
}

proc flow_global_route_update {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# Worst setup slack over all clocks and corners
proc flow_worst_setup {} {
    with_output_to_variable text { report_worst_slack -max -digits 4 }
    if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> slack]} { error "flow_worst_setup: no slack in '$text'" }
    return $slack
}

# Detailed routing starts only from a global route without overflow, which
# the router has already ensured, and with setup no worse than the floor.
proc flow_judge_global_route {stage floor} {
    set slack [flow_worst_setup]
    if {$slack < $floor} {
        error "flow_judge_global_route: setup slack $slack ns at $stage is under $floor ns; repair before detailed routing"
    }
    puts "route $stage: no overflow, setup slack $slack ns, floor $floor ns"
}

proc flow_worst_hold {} {
    with_output_to_variable text { report_worst_slack -min -digits 4 }
    if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> slack]} { error "flow_worst_hold: no slack in '$text'" }
    return $slack
}

# Nominal extraction, both corners
proc flow_extract {} {
    extract_parasitics -for_timing -ext_model_file $::design(rcx_rules)
}

proc flow_check_antennas {stage} {
    set file $::flow(reports)/${stage}_antennas.rpt
    set count [check_antennas -report_file $file]
    puts "route $stage: $count antenna violations, see $file"
    return $count
}

# Router markers left in the stage's DRC report, and the wire length
proc flow_report_routing {stage} {
    set file $::flow(reports)/${stage}_drc.rpt
    if {![file exists $file]} { error "flow_report_routing: no $file" }
    set channel [open $file]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    set length 0
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { incr length [$wire getLength] }
    }
    puts [format "route %s: %d router markers, signal wire %.0f um" $stage $markers [expr {$length / double($units)}]]
    return $markers
}

# The router keeps the trunk rule's spacing to signals but not to supply
# shapes, so supply shapes on the trunk layers are ringed by obstructions.
proc flow_trunk_keepouts {{scale 1}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set rule [$block findNonDefaultRule $::grade::trunk_rule]
    set count 0
    foreach name $::grade::trunk_layers {
        set layer [$tech findLayer $name]
        set extra [expr {$scale * ([[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
        if {$extra <= 0} continue
        foreach net [$block getNets] {
            if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        set via [$box getTechVia]
                        if {$via eq "NULL"} { set via [$box getBlockVia] }
                        if {$via eq "NULL" || $layer ni [list [$via getTopLayer] [$via getBottomLayer]]} continue
                    } elseif {[$box getTechLayer] ne $layer} {
                        continue
                    }
                    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
                        [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]
                    incr count
                }
            }
        }
    }
    puts "clock: $count supply shapes on the trunk layers keep the trunk spacing"
}

# With the trunks routed alone, the SRAMs' shapes on the trunk layers are
# ringed too, so that no trunk runs along an SRAM edge at the layer's own
# spacing (run r15).
proc flow_trunk_macro_keepouts {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set rule [$block findNonDefaultRule $::grade::trunk_rule]
    set count 0
    foreach name $::grade::trunk_layers {
        set layer [$tech findLayer $name]
        set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock]} continue
            set transform [$inst getTransform]
            set boxes {}
            foreach obstruction [$master getObstructions] { lappend boxes $obstruction }
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
            }
            foreach box $boxes {
                if {[$box getTechLayer] ne $layer} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                odb::dbObstruction_create $block $layer [expr {[$rect xMin] - $extra}] [expr {[$rect yMin] - $extra}] \
                    [expr {[$rect xMax] + $extra}] [expr {[$rect yMax] + $extra}]
                incr count
            }
        }
    }
    puts "clock: $count SRAM shapes on the trunk layers keep the trunk spacing"
}

# The obstructions serve the router alone and are taken out before a stage
# is saved, so that no supply wire lies inside one in the final layout.
proc flow_remove_trunk_keepouts {} {
    set removed 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] ni $::grade::trunk_layers} continue
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
    puts "clock: $removed trunk keep-outs removed"
}
