# ==========================================================================
# port_slack.tcl: slack and arrival at every port of one session
# ==========================================================================

set table $::env(CHECK_TABLE)

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "unreadable parasitic annotation report"
    }
    puts "port_slack: $unannotated unannotated drivers"
}
set_propagated_clock [all_clocks]

# The model's checks already hold the derates, so only its delays are
# derated here.
if {$::env(CHECK_MODEL_INSTANCE) ne ""} {
    set model [get_cells $::env(CHECK_MODEL_INSTANCE)]
    foreach side {-early -late} { set_timing_derate -cell_check $side 1.0 $model }
}

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
# Slack and arrival per port
proc endpoint_arrival {port delay} {
    sta::redirect_string_begin
    report_checks -to $port -path_delay $delay -format end -digits 6
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+\(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> required arrival slack]} {
            return $arrival
        }
    }
    return ""
}

set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set out [open $table.part w]
puts $out [join {port direction slack_max slack_min arrival_max arrival_min} \t]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    set direction [get_property $port direction]
    # Unread inputs as endpoints
    set net [get_nets -quiet $name]
    if {$direction eq "input" && ($net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        puts $out [join [list $name unloaded "" "" "" ""] \t]
        continue
    }
    set row [list $name $direction [get_property $port slack_max] [get_property $port slack_min]]
    if {$direction eq "output"} {
        lappend row [endpoint_arrival $port max] [endpoint_arrival $port min]
    } else {
        lappend row "" ""
    }
    puts $out [join $row \t]
}
close $out
file rename -force $table.part $table
