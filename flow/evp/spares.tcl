# ==========================================================================
# spares.tcl: evp spare cell groups for metal-only changes
# ==========================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

set spare_gates       $::design(spare_gates)
set spare_flop        $::design(spare_flop)
set spare_kinds       $::design(spare_kinds)
set extra_delay_kinds $::design(spare_extra_delay)
set tie_fanout        $::design(spare_tie_fanout)
set group_row_width   $::design(spare_row_width)

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------
# Groups lie on a staggered grid whose diamonds of Manhattan radius R tile
# the core: rows R apart, groups 2R apart along a row, every other row
# shifted by R. R is the smallest reach less the spread of a group, and
# half the reach less the spread in the dense places.
set lattice_radius [expr {$::design(spare_reach) - $::design(spare_spread)}]
set dense_radius   [expr {$::design(spare_reach) / 2.0 - $::design(spare_spread)}]

proc spare_um {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }

# Dense places: a square of twice the lattice radius around the median
# place of their registers
proc spare_dense_box {patterns side} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                lappend xs [spare_um $x]
                lappend ys [spare_um $y]
                break
            }
        }
    }
    if {[llength $xs] < 4} { error "spares: dense place $patterns has [llength $xs] registers" }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -real $xs] $middle]
    set y [lindex [lsort -real $ys] $middle]
    set half [expr {$side / 2.0}]
    return [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}

proc spare_inside {box x y} {
    lassign $box x1 y1 x2 y2
    expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

set core [$block getCoreArea]
set core_box [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]

array unset dense
foreach {place patterns} $::design(spare_dense) {
    set dense($place) [spare_dense_box $patterns [expr {2.0 * $lattice_radius}]]
    puts "spares: dense place $place [lmap value $dense($place) {format %.1f $value}] um"
}

proc spare_lattice {box radius} {
    lassign $box x1 y1 x2 y2
    set points {}
    set row 0
    for {set y [expr {$y1 + $radius / 2.0}]} {$y < $y2} {set y [expr {$y + $radius}]} {
        set shift [expr {$row % 2 ? $radius : 0.0}]
        for {set x [expr {$x1 + $radius / 2.0 + $shift}]} {$x < $x2} {set x [expr {$x + 2.0 * $radius}]} {
            lappend points [list $x $y]
        }
        incr row
    }
    return $points
}

# Regular points outside the dense places, then the dense points
set points {}
foreach point [spare_lattice $core_box $lattice_radius] {
    set inside 0
    foreach place [array names dense] { if {[spare_inside $dense($place) {*}$point]} { set inside 1 } }
    if {!$inside} { lappend points [concat $point plain] }
}
foreach place [lsort [array names dense]] {
    foreach point [spare_lattice $dense($place) $dense_radius] { lappend points [concat $point $place] }
}

# --------------------------------------------------------------------------
# Kind of each place
# --------------------------------------------------------------------------
# FIFO gap between the FIFO memories, and the channel between the bank rows
proc spare_macro_boxes {master_name} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
    return $boxes
}
set fifo_boxes [lsort -real -index 0 [spare_macro_boxes RM_IHPSG13_2P_256x32_c2_bm_bist]]
set bank_boxes [spare_macro_boxes RM_IHPSG13_1P_256x32_c2_bm_bist]
set fifo_gap [list [lindex $fifo_boxes 0 2] [lindex $fifo_boxes 0 1] [lindex $fifo_boxes 1 0] [lindex $core_box 3]]
set bank_tops [lsort -real -unique [lmap box $bank_boxes {lindex $box 3}]]
set bank_bottoms [lsort -real -unique [lmap box $bank_boxes {lindex $box 1}]]
set channel [list [lindex $core_box 0] [lindex $bank_tops 0] [lindex $core_box 2] [lindex $bank_bottoms end]]

proc spare_kind {x y place} {
    switch $place {
        apb_crossing { return apb }
        fifo_control { return control }
    }
    if {[spare_inside $::fifo_gap $x $y]} { return fifo }
    if {[spare_inside $::channel $x $y]} { return channel }
    return plain
}

# --------------------------------------------------------------------------
# Free row space
# --------------------------------------------------------------------------
# Rows by height, each a list of free spans; blockages and macros are taken
# out, and every placed group is taken out in turn.
array unset free
array unset row_orient
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    lappend free($y) [list [$box xMin] [$box xMax]]
    set row_orient($y) [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_take {y x1 x2} {
    set spans {}
    foreach span $::free($y) {
        lassign $span a b
        if {$b <= $x1 || $a >= $x2} { lappend spans $span; continue }
        if {$a < $x1} { lappend spans [list $a $x1] }
        if {$b > $x2} { lappend spans [list $x2 $b] }
    }
    set ::free($y) $spans
}

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y [array names free] {
        if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} continue
        spare_take $y [$box xMin] [$box xMax]
    }
}

proc spare_fits {y x1 x2} {
    if {![info exists ::free($y)]} { return 0 }
    foreach span $::free($y) {
        lassign $span a b
        if {$a <= $x1 && $b >= $x2} { return 1 }
    }
    return 0
}

# Nearest free place for a group of row widths, searched outwards in
# Manhattan distance up to a limit
proc spare_site {x y widths limit} {
    set rows [llength $widths]
    set sites [expr {int(ceil([tcl::mathfunc::max {*}$widths] * $::units / double($::site_width)))}]
    set heights [lsort -integer [array names ::free]]
    set first_y [lindex $heights 0]
    set row_um [expr {$::row_height / double($::units)}]
    for {set distance 0.0} {$distance <= $limit} {set distance [expr {$distance + 2.0}]} {
        for {set dy [expr {-$distance}]} {$dy <= $distance} {set dy [expr {$dy + $row_um}]} {
            set rest [expr {$distance - abs($dy)}]
            foreach dx [lsort -unique [list $rest [expr {-$rest}]]] {
                set row [expr {int(round((($y + $dy) * $::units - $first_y) / double($::row_height) - $rows / 2.0))}]
                set x1 [expr {int(round((($x + $dx) * $::units) / $::site_width - $sites / 2.0)) * $::site_width}]
                set x2 [expr {$x1 + $sites * $::site_width}]
                set ok 1
                for {set index 0} {$index < $rows} {incr index} {
                    if {![spare_fits [expr {$first_y + ($row + $index) * $::row_height}] $x1 $x2]} { set ok 0; break }
                }
                if {$ok} { return [list $x1 [expr {$first_y + $row * $::row_height}]] }
            }
        }
    }
    return ""
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------
set clock_net(clk_core) [[$block findBTerm clk_core] getNet]
set clock_net(clk_link) [[$block findBTerm clk_link] getNet]
set clock_net(clk_apb)  [[$block findBTerm clk_apb] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach name {clk_core clk_link clk_apb} {
    if {$clock_net($name) eq "NULL"} { error "spares: port $name has no net" }
}
if {$scan_enable eq "NULL"} { error "spares: port scan_en has no net" }

proc spare_tie {group kind loads} {
    set master [expr {$kind eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set pin [expr {$kind eq "low" ? "L_LO" : "L_HI"}]
    set cells {}
    for {set first 0} {$first < [llength $loads]} {incr first $::tie_fanout} {
        set index [expr {$first / $::tie_fanout}]
        set tie [odb::dbInst_create $::block [$::db findMaster $master] ${group}_tie[expr {$kind eq "low" ? "lo" : "hi"}]_$index]
        set net [odb::dbNet_create $::block ${group}_${kind}_$index]
        [$tie findITerm $pin] connect $net
        foreach load [lrange $loads $first [expr {$first + $::tie_fanout - 1}]] { $load connect $net }
        lappend cells $tie
    }
    return $cells
}

set count 0
set skipped 0
set cells_total 0
set area_total 0.0
set flops_by_domain [dict create clk_core 0 clk_link 0 clk_apb 0]
set report [open $::flow(reports)/spares.rpt w]
puts $report [format "%-10s %-8s %-12s %10s %10s %6s" group kind place x_um y_um cells]
foreach point $points {
    lassign $point x y place
    set limit [expr {$place eq "plain" ? $lattice_radius : $dense_radius}]
    if {![spare_inside $core_box $x $y]} continue
    set kind [spare_kind $x $y $place]
    set group [format "spare_g%03d" $count]

    # Cells
    set cells {}
    set low {}
    set high {}
    foreach {type master number} $spare_gates {
        if {$type eq "dly" && $kind in $extra_delay_kinds} { incr number }
        for {set index 0} {$index < $number} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_${type}_$index]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend low $iterm }
            }
        }
    }
    set flops {}
    array unset serial
    foreach domain [dict get $spare_kinds $kind] {
        if {![info exists serial($domain)]} { set serial($domain) 0 }
        set inst [odb::dbInst_create $block [$db findMaster $spare_flop] ${group}_flop_${domain}_$serial($domain)]
        incr serial($domain)
        [$inst findITerm CLK] connect $clock_net($domain)
        [$inst findITerm SCE] connect $scan_enable
        lappend low [$inst findITerm D]
        lappend high [$inst findITerm RESET_B]
        lappend flops $inst
    }
    set ties [concat [spare_tie $group low $low] [spare_tie $group high $high]]

    # Rows of at most the group row width, widest cells first
    set members [concat $flops $cells $ties]
    set widths {}
    set layout {}
    foreach inst $members {
        set width [spare_um [[$inst getMaster] getWidth]]
        set placed 0
        for {set row 0} {$row < [llength $widths]} {incr row} {
            if {[lindex $widths $row] + $width <= $group_row_width || [lindex $widths $row] == 0} {
                lset widths $row [expr {[lindex $widths $row] + $width}]
                lappend layout [list $inst $row]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend widths $width
            lappend layout [list $inst [expr {[llength $widths] - 1}]]
        }
    }

    set site [spare_site $x $y $widths $limit]
    if {$site eq ""} {
        foreach inst $members { odb::dbInst_destroy $inst }
        foreach net [$block getNets] { if {[string match ${group}_* [$net getName]]} { odb::dbNet_destroy $net } }
        incr skipped
        continue
    }
    lassign $site site_x site_y
    array unset along
    foreach item $layout {
        lassign $item inst row
        if {![info exists along($row)]} { set along($row) $site_x }
        set row_y [expr {$site_y + $row * $row_height}]
        $inst setOrient $row_orient($row_y)
        $inst setLocation $along($row) $row_y
        $inst setPlacementStatus FIRM
        set along($row) [expr {$along($row) + [[$inst getMaster] getWidth]}]
    }
    for {set row 0} {$row < [llength $widths]} {incr row} {
        spare_take [expr {$site_y + $row * $row_height}] $site_x [expr {$site_x + int(ceil([lindex $widths $row] * $units / $site_width)) * $site_width}]
    }
    foreach inst $members {
        set area_total [expr {$area_total + [spare_um [[$inst getMaster] getWidth]] * [spare_um [[$inst getMaster] getHeight]]}]
    }
    incr cells_total [llength $members]
    foreach domain [dict get $spare_kinds $kind] { dict incr flops_by_domain $domain }
    puts $report [format "%-10s %-8s %-12s %10.2f %10.2f %6d" $group $kind $place \
        [spare_um $site_x] [spare_um $site_y] [llength $members]]
    incr count
}
close $report

# --------------------------------------------------------------------------
# Protection
# --------------------------------------------------------------------------
# Repair must neither size, remove nor reuse a spare. Flops stay free until
# the tree is built, because the tree builder stops on a dont_touch sink.
set protected [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_*_flop_* $name]} continue
    set name
}]
set_dont_touch [get_cells $protected]

puts "spares: $count groups of $cells_total cells, [format %.0f $area_total] um2, lattice radius\
    [format %.1f $lattice_radius] um, dense [format %.1f $dense_radius] um, $skipped places without room"
puts "spares: flops [dict get $flops_by_domain clk_core] clk_core, [dict get $flops_by_domain clk_link] clk_link,\
    [dict get $flops_by_domain clk_apb] clk_apb"
