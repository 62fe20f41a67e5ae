# ==========================================================================
# timing_session.tcl: clock and slack figures of one mode and corner
# ==========================================================================

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set table $::env(CHECK_TABLE)

# --------------------------------------------------------------------------
# Design, parasitics and constraints
# --------------------------------------------------------------------------
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# Constraints on the built tree
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

file mkdir [file dirname $table]
set out [open $table.part w]
puts $out [join [list scene $mode $corner] \t]

if {[llength [all_clocks]] == 0} {
    error "no clock in $::env(CHECK_SDC)"
}

# --------------------------------------------------------------------------
# Parasitics and slack
# --------------------------------------------------------------------------
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "unreadable parasitic annotation report"
}
puts $out [join [list annotation $unannotated] \t]

foreach {check path} {setup max hold min} {
    set worst [sta::worst_slack_cmd $path]
    set total [sta::total_negative_slack_cmd $path]
    puts $out [join [list slack $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total]] \t]
}

# Worst path of each check
foreach {check path} {setup max hold min} {
    set found [lindex [find_timing_paths -path_delay $path -sort_by_slack -group_path_count 1] 0]
    if {$found eq ""} continue
    puts $out [join [list path $check [get_full_name [get_property $found startpoint]] \
        [get_full_name [get_property $found endpoint]] [get_name [get_property $found endpoint_clock]] \
        [get_property $found slack]] \t]
}

# --------------------------------------------------------------------------
# Clock network pins
# --------------------------------------------------------------------------
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] 1 }

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        puts $out [join [list clock_pin [get_full_name $source] port [get_property $source slew_max]] \t]
    }
}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set name [get_full_name $pin]
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[dict exists $sinks $name]} {
        set kind [expr {[get_property $cell is_memory] ? "macro" : "register"}]
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } else {
        set kind [get_name $cell]
    }
    puts $out [join [list clock_pin $name $kind [get_property $pin slew_max]] \t]
}

# --------------------------------------------------------------------------
# Sink arrivals
# --------------------------------------------------------------------------
# Clock pin arrivals
foreach clock [all_clocks] {
    set name [get_name $clock]
    set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
    foreach {edge offset} [list rise 0.0 fall $fall_edge] {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            # Two-port SRAMs under each clock
            if {$name ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            set kind [expr {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] ? "macro" : "register"}]
            puts $out [join [list sink $name [get_full_name $pin] $kind $edge \
                [expr {$late - $offset}] [expr {$early - $offset}]] \t]
        }
    }
}

# --------------------------------------------------------------------------
# Registers around each SRAM port
# --------------------------------------------------------------------------
# SRAM port pins by clock prefix
proc register_clock_pin {pin} {
    set instance [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $instance] {
        if {[dict exists $::sinks [get_full_name $candidate]]} { return $candidate }
    }
    return ""
}

foreach instance [get_cells -hierarchical *] {
    set cell [get_lib_cells -of_objects $instance]
    if {![get_property $cell is_memory]} continue
    foreach clock_pin [get_pins -of_objects $instance] {
        if {![dict exists $sinks [get_full_name $clock_pin]]} continue
        set prefix [lindex [split [get_name $clock_pin] _] 0]_
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $instance] {
            set name [get_name $pin]
            if {[string first $prefix $name] != 0 || [string match *BIST* $name] || $pin eq $clock_pin} continue
            if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
        }
        set neighbours {}
        if {[llength $inputs]} {
            foreach start [get_fanin -to $inputs -flat -startpoints_only] {
                if {[dict exists $sinks [get_full_name $start]]} { lappend neighbours launch $start }
            }
        }
        if {[llength $outputs]} {
            foreach end [get_fanout -from $outputs -flat -endpoints_only] {
                set register [register_clock_pin $end]
                if {$register ne ""} { lappend neighbours capture $register }
            }
        }
        set own [get_property $clock_pin arrival_max_rise]
        foreach {relation register} $neighbours {
            if {$register eq $clock_pin} continue
            puts $out [join [list sram [get_full_name $instance] [get_full_name $clock_pin] $relation \
                [get_full_name $register] $own [get_property $register arrival_max_rise]] \t]
        }
    }
}

puts $out done
close $out
file rename -force $table.part $table
