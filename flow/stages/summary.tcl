# ==========================================================================
# summary.tcl: derated slack of one mode and corner from the views
# ==========================================================================

source flow/lib.tcl

set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
set sdc $views/$::flow(block)_$mode.sdc
set spef $views/$::flow(block)_$corner.spef

define_corners $corner
foreach file $::design(liberty,$corner) { read_liberty -corner $corner $file }
flow_read_stage 6_final
read_sdc $sdc
read_spef -corner $corner $spef

# --------------------------------------------------------------------------
# Set-up as read
# --------------------------------------------------------------------------
set in [open $sdc]
set derates {}
set uncertainty {}
foreach line [split [read $in] \n] {
    if {[regexp {^set_timing_derate\s+(.*)$} $line -> options]} { lappend derates $options }
    if {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+(\S+)} $line -> kind value clock]} {
        dict set uncertainty $clock $kind [format %.3f $value]
    }
}
close $in

file mkdir $views/timing
set out [open $views/timing/${mode}_$corner.txt w]
puts $out "mode $mode, corner $corner ([join [lmap file $::design(liberty,$corner) { file tail $file }] {, }])"
puts $out "parasitics [file tail $spef], R, Cc and Cg x [join $::env(FLOW_RC_FACTORS) {, }] of the kit's nominal extraction"
puts $out "derates: set_timing_derate [join $derates {; set_timing_derate }]"
puts $out "uncertainty setup/hold in ns: [join [lmap {clock kinds} $uncertainty { format "%s %s/%s" $clock [dict get $kinds setup] [dict get $kinds hold] }] {, }]"
puts $out ""

# --------------------------------------------------------------------------
# Slack by path group
# --------------------------------------------------------------------------
# End points of every group
set worst {}
puts $out [format "%-6s %-11s %-11s %10s %12s %10s" check corner group wns_ns tns_ns failing]
foreach {check delay} {setup max hold min} {
    with_output_to_variable text {
        report_checks -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 4
    }
    set group ""
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^\S+ group (.+)$} $line -> group]} { set group [string trim $group]; continue }
        if {$group ne "" && [regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict lappend slacks $group $slack
        }
    }
    if {![dict size $slacks]} { error "summary: no $check end point in $mode at $corner" }
    dict for {group values} $slacks {
        set values [lsort -real $values]
        set failing [lmap value $values { if {$value < 0} { set value } else continue }]
        set tns [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
        puts $out [format "%-6s %-11s %-11s %10.4f %12.4f %10d" $check $corner [string map {" " _} $group] \
            [lindex $values 0] $tns [llength $failing]]
        lappend worst $check $delay $group
    }
}

# --------------------------------------------------------------------------
# Worst path of each group
# --------------------------------------------------------------------------
puts $out ""
foreach {check delay group} $worst {
    with_output_to_variable text {
        report_checks -path_delay $delay -path_group [list $group] -format summary -group_path_count 1 -digits 3
    }
    set words [regsub -all {\([^)]*\)} [lindex [split [string trim $text] \n] end] {}]
    if {[llength $words] != 3} { error "summary: no $check path of $group in '$text'" }
    lassign $words start end slack
    puts $out [format "worst %-5s %-11s %8s ns  %s -> %s" $check [string map {" " _} $group] $slack $start $end]
}
close $out
puts "summary: $views/timing/${mode}_$corner.txt"
