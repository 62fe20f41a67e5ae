# ==========================================================================
# eco_timing.tcl: timing of a spare-cell change before routing
# ==========================================================================

source flow/lib.tcl

# Before routing the frozen layout takes the change on the placement
# estimate; after routing the ECO layout is extracted.
set routed [info exists ::env(FLOW_ROUTED)]
flow_read_libraries
read_db [expr {$routed ? $::env(FLOW_ROUTED) : "$::env(FLOW_FROZEN)/6_final.odb"}]
set ::clock_tree_built 1
flow_read_modes
source [flow_script setup.tcl]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Margins
# --------------------------------------------------------------------------
# The routed ECO's margins on the placement estimate, as for release 1.2
set setup_margin 0.42
set hold_margin  0.10

set ::sta_recovery_removal_checks_enabled 1

# Worst slack of the paths through a pin or net, over the slow scenes for
# setup and the fast scenes for hold; "" where no path is timed
proc eco_slack {delay kind object} {
    set worst ""
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        if {$delay eq "max" && ![string match *slow $scene]} continue
        if {$delay eq "min" && ![string match *fast $scene]} continue
        with_output_to_variable text {
            report_checks -path_delay $delay -scenes $scene -$kind $object -format end -digits 4
        }
        foreach line [split $text \n] {
            if {![regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

proc eco_format {value} {
    expr {$value eq "" ? "    -   " : [format "%8.4f" $value]}
}

# --------------------------------------------------------------------------
# Slack of the nets that the change may tap
# --------------------------------------------------------------------------
if {[info exists ::env(FLOW_CANDIDATES)]} {
    estimate_parasitics -placement
    set channel [open $::env(FLOW_CANDIDATES)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set out [open $::env(FLOW_SLACKS) w]
    puts $out "# net, worst setup and hold slack through it (ns), placement estimate"
    foreach name $names {
        set net [get_nets $name]
        if {$net eq ""} { error "eco_timing: no net $name" }
        set setup [eco_slack max through $net]
        set hold [eco_slack min through $net]
        puts $out [format "%s %s %s" $name [expr {$setup eq "" ? "-" : $setup}] [expr {$hold eq "" ? "-" : $hold}]]
    }
    close $out
    puts "eco_timing: slack of [llength $names] candidate nets in $::env(FLOW_SLACKS)"
    exit
}

source $::env(FLOW_CONNECTIONS)
set report_file $::flow(reports)/[expr {$routed ? "eco_timing_routed.rpt" : "eco_timing.rpt"}]
set report [open $report_file w]

# --------------------------------------------------------------------------
# Tapped nets before the change
# --------------------------------------------------------------------------
set tapped {}
foreach connection $eco_connections {
    lassign $connection instance pin net_name
    if {[string match eco_* $net_name] || $net_name in $tapped} continue
    lappend tapped $net_name
}
if {$routed} {
    flow_extract
} else {
    estimate_parasitics -placement
}
foreach net_name $tapped {
    set net [get_nets $net_name]
    set before($net_name) [list [eco_slack max through $net] [eco_slack min through $net]]
}

# --------------------------------------------------------------------------
# Change
# --------------------------------------------------------------------------
foreach connection [expr {$routed ? {} : $eco_connections}] {
    lassign $connection instance pin net_name
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "eco_timing: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_timing: $instance has no pin $pin" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} { error "eco_timing: no net $net_name" }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    $iterm disconnect
    $iterm connect $net
}
if {!$routed} {
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Changed paths and tapped nets after the change
# --------------------------------------------------------------------------
set failed {}
puts $report "Paths through the change, [expr {$routed ? "routed and extracted" : "placement estimate"}],\
    slow scenes for setup and fast for hold (ns)"
puts $report [format "%-40s %-8s %8s %8s" pin kind setup hold]
foreach connection $eco_connections {
    lassign $connection instance pin net_name
    set object [get_pins $instance/$pin]
    if {[get_property $object direction] eq "output"} continue
    set setup [eco_slack max through $object]
    set hold [eco_slack min through $object]
    if {$pin eq "RESET_B"} {
        set setup [eco_slack max to $object]
        set hold [eco_slack min to $object]
    }
    set kind [expr {$pin eq "RESET_B" ? "recovery" : "data"}]
    puts $report [format "%-40s %-8s %s %s" $instance/$pin $kind [eco_format $setup] [eco_format $hold]]
    if {$setup eq "" || $hold eq ""} {
        lappend failed "$instance/$pin is not timed"
    } elseif {$setup < $setup_margin || $hold < $hold_margin} {
        lappend failed "$instance/$pin setup $setup hold $hold"
    }
}
puts $report ""
puts $report "Paths through each tapped net with its added loads (ns)[expr {$routed ? ", both columns routed" : ""}]"
puts $report [format "%-40s %8s %8s %8s %8s" net "setup" "after" "hold" "after"]
foreach net_name $tapped {
    set net [get_nets $net_name]
    lassign $before($net_name) setup_before hold_before
    set setup [eco_slack max through $net]
    set hold [eco_slack min through $net]
    puts $report [format "%-40s %s %s %s %s" $net_name [eco_format $setup_before] [eco_format $setup] \
        [eco_format $hold_before] [eco_format $hold]]
    if {$setup ne "" && $setup < $setup_margin && ($setup_before eq "" || $setup < $setup_before)} {
        lappend failed "$net_name setup $setup"
    }
    if {$hold ne "" && $hold < $hold_margin && ($hold_before eq "" || $hold < $hold_before)} {
        lappend failed "$net_name hold $hold"
    }
}
close $report
puts [exec cat $report_file]
if {[llength $failed]} {
    error "eco_timing: FAIL: [join $failed {; }]"
}
puts [format "eco_timing: PASS: every changed path keeps %.2f ns of setup and %.2f ns of hold" $setup_margin $hold_margin]
