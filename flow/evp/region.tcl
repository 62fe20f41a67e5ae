# ==========================================================================
# region.tcl: register-file region beside the west APB pins
# ==========================================================================

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc region_um {value} { expr {$value / double($::units)} }

# --------------------------------------------------------------------------
# Registers by name
# --------------------------------------------------------------------------
proc region_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set members [dict create]
set tables [dict create]
set registers [dict create]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    dict set registers $name 1
    if {[region_matches $name $::design(region_registers)]} { dict set members $name [sta::sta_to_db_inst $cell] }
    if {[region_matches $name $::design(region_tables)]} { dict set tables $name 1 }
}
set member_registers [dict size $members]
if {$member_registers == 0} { error "region: no register matches $::design(region_registers)" }
if {[dict size $tables] == 0} { error "region: no table register matches $::design(region_tables)" }

# --------------------------------------------------------------------------
# Logic of the register cones
# --------------------------------------------------------------------------
# A gate joins when every end point of its fan-out is a member register or a
# port, and no table register reaches it. The second test keeps the tables'
# read multiplexers out, because their inputs lie with the tables.
set data_pins {}
dict for {name inst} $members {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} { lappend data_pins $pin }
    }
}

set read_side 0
foreach cell [get_fanin -to $data_pins -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $registers $name]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {![llength $outputs] || ![llength $inputs]} continue

    set inside 1
    foreach end [get_fanout -from $outputs -flat -endpoints_only] {
        if {[get_property $end is_port]} continue
        if {![dict exists $members [get_full_name [get_cells -of_objects $end]]]} { set inside 0; break }
    }
    if {!$inside} continue

    set reads_table 0
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        if {[get_property $start is_port]} continue
        if {[dict exists $tables [get_full_name [get_cells -of_objects $start]]]} { set reads_table 1; break }
    }
    if {$reads_table} { incr read_side; continue }
    dict set members $name [sta::sta_to_db_inst $cell]
}
set member_gates [expr {[dict size $members] - $member_registers}]
puts "region: $member_registers registers and $member_gates gates,\
    $read_side gates of the read multiplexers left out"

# --------------------------------------------------------------------------
# Box beside the APB pins
# --------------------------------------------------------------------------
# A square at the region's density on the west edge, its north side on the
# keep-out under the lowest macro beside the APB pins. A box beside the bank
# crowded the bank's corner, because every wire east had to pass under it.
set area 0.0
dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + [region_um [$master getWidth]] * [region_um [$master getHeight]]}]
}

set pin_ys {}
foreach bterm [$block getBTerms] {
    if {![string match apb_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pin_ys [region_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pin_ys [lsort -real $pin_ys]
set pin_low [lindex $pin_ys 0]
set pin_high [lindex $pin_ys end]

set core [$block getCoreArea]
set north [region_um [$core yMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[region_um [$box yMax]] < $pin_low || [region_um [$box yMin]] > $pin_high} continue
    set north [expr {min($north, [region_um [$box yMin]] - $::design(region_halo))}]
}

set side [expr {sqrt($area / $::design(region_density))}]
set west [region_um [$core xMin]]
set east [expr {$west + $side}]
set south [expr {max([region_um [$core yMin]], $north - $side)}]

# --------------------------------------------------------------------------
# Region and group
# --------------------------------------------------------------------------
# Inclusive, so that repair buffers and the clock tree may still use the
# strip beside the pins.
set region [odb::dbRegion_create $block register_file]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($west * $units)}] [expr {round($south * $units)}] \
    [expr {round($east * $units)}] [expr {round($north * $units)}]
set group [odb::dbGroup_create $region register_file]
dict for {name inst} $members { $group addInst $inst }

puts [format "region: %.0f um2 of cells in %.2f x %.2f um at (%.2f %.2f), %.0f%% full, APB pins from %.2f to %.2f um" \
    $area [expr {$east - $west}] [expr {$north - $south}] $west $south \
    [expr {100.0 * $area / (($east - $west) * ($north - $south))}] $pin_low $pin_high]
