# ==========================================================================
# setup.tcl: long-life grade built from the installed kit
# ==========================================================================

source constraints/evp_grade.tcl

proc grade_fail {text} { error "long-life grade: $text" }

# --------------------------------------------------------------------------
# Transition limits
# --------------------------------------------------------------------------
# The SRAMs' own pin limits (0.5952 ns) are tighter still and stay in force.
set kit_transition {}
foreach file $::design(kit_liberty) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} $text] {
        if {$kit_transition eq "" || $value < $kit_transition} { set kit_transition $value }
    }
    if {[regexp {ocv_derate|default_ocv} $text]} {
        grade_fail "$file carries its own derates, which this setup does not read"
    }
}
if {$kit_transition eq ""} { grade_fail "no max_transition found in the standard-cell Liberty" }
foreach name {data_transition clock_transition} {
    set value [set ::grade::$name]
    if {$value > $kit_transition} { grade_fail "$name $value ns is looser than the kit's $kit_transition ns" }
}
puts [format "grade: transition %.3f ns on data and %.3f ns on clocks, kit %.4f ns" \
    $::grade::data_transition $::grade::clock_transition $kit_transition]

# --------------------------------------------------------------------------
# Derates against the kit
# --------------------------------------------------------------------------
foreach name {late_cell late_net} {
    if {[set ::grade::$name] < 1.0} { grade_fail "$name [set ::grade::$name] would shorten late delays" }
}
foreach name {early_cell early_net} {
    if {[set ::grade::$name] > 1.0} { grade_fail "$name [set ::grade::$name] would lengthen early delays" }
}
puts [format "grade: late derate %.2f on cells and %.2f on nets, early %.2f and %.2f" \
    $::grade::late_cell $::grade::late_net $::grade::early_cell $::grade::early_net]

# --------------------------------------------------------------------------
# Clock trunk rule
# --------------------------------------------------------------------------
# Trunk layer limits
set channel [open $::design(kit_tech_lef)]
set lef_text [read $channel]
close $channel
array unset kit_rule
set layer ""
foreach line [split $lef_text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; continue }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer ""; continue }
    if {$layer ni $::grade::trunk_layers} continue
    if {![info exists kit_rule($layer,WIDTH)] && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value]} {
        set kit_rule($layer,WIDTH) $value
    }
    if {![info exists kit_rule($layer,MAXWIDTH)] && [regexp {^\s*MAXWIDTH\s+([0-9.]+)\s*;} $line -> value]} {
        set kit_rule($layer,MAXWIDTH) $value
    }
    # Least spacing of a layer
    if {![info exists kit_rule($layer,SPACING)] && [regexp {^\s*SPACING\s+([0-9.]+)\s*;} $line -> value]} {
        set kit_rule($layer,SPACING) $value
    }
    if {![info exists kit_rule($layer,SPACING)] && [regexp {^\s*WIDTH\s+0(?:\.0+)?\s+([0-9.]+)\s} $line -> value]} {
        set kit_rule($layer,SPACING) $value
    }
}

set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name $::grade::trunk_layers {
    foreach key {WIDTH SPACING} {
        if {![info exists kit_rule($name,$key)]} { grade_fail "the kit's technology LEF gives no $key for $name" }
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { grade_fail "the flow's technology LEF has no layer $name" }
    if {abs([$layer getWidth] / double($units) - $kit_rule($name,WIDTH)) > 1e-6} {
        grade_fail "$name is [expr {[$layer getWidth] / double($units)}] um wide in the flow and $kit_rule($name,WIDTH) um in the kit"
    }
    set width [expr {$::grade::trunk_width * $kit_rule($name,WIDTH)}]
    set spacing [expr {$::grade::trunk_spacing * $kit_rule($name,SPACING)}]
    if {$width < $kit_rule($name,WIDTH)} { grade_fail "trunk width $width um on $name is under the kit's $kit_rule($name,WIDTH) um" }
    if {$spacing < $kit_rule($name,SPACING)} { grade_fail "trunk spacing $spacing um on $name is under the kit's $kit_rule($name,SPACING) um" }
    if {[info exists kit_rule($name,MAXWIDTH)] && $width > $kit_rule($name,MAXWIDTH)} { grade_fail "trunk width $width um on $name is over the kit's maximum" }
    lappend widths $name $width
    lappend spacings $name $spacing
}

set block [ord::get_db_block]
set rule [$block findNonDefaultRule $::grade::trunk_rule]
if {$rule eq "NULL"} {
    create_ndr -name $::grade::trunk_rule -width $widths -spacing $spacings
    puts "grade: rule $::grade::trunk_rule, width $widths, spacing $spacings"
} else {
    foreach {name width} $widths {
        set layer_rule [$rule getLayerRule [$tech findLayer $name]]
        if {$layer_rule eq "NULL" || abs([$layer_rule getWidth] - round($width * $units)) > 0} {
            grade_fail "rule $::grade::trunk_rule in the database differs from the grade on $name"
        }
    }
    puts "grade: rule $::grade::trunk_rule is in the database"
}
