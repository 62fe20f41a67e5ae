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
# Grid radii
# --------------------------------------------------------------------------
# Groups lie on a staggered grid whose diamonds of Manhattan radius R tile
# the core: rows R apart, points 2R apart along a row, every other row
# shifted by R. R is the smallest reach less the spread of a group and
# less what legalization moves a cell. The dense places get half that pitch.
set legalization   $::design(spare_legalization)
set lattice_radius [expr {$::design(spare_reach) - $::design(spare_spread) - $legalization}]
set dense_radius   [expr {$lattice_radius / 2.0}]

proc spare_um {value} { expr {$value / double($::units)} }

proc spare_inside {box x y} {
    lassign $box x1 y1 x2 y2
    expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

set core [$block getCoreArea]
set core_box [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]

# --------------------------------------------------------------------------
# Places
# --------------------------------------------------------------------------
# FIFO gap between the FIFO memories, and the channel between the bank rows
proc spare_macro_boxes {master_name} {
    set boxes {}
    foreach inst [$::block getInsts] {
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

# Dense places: the tiles of the grid's pitch that hold at least a quarter
# of a place's registers, and at least its densest tile
set tile [expr {2.0 * $lattice_radius}]
set dense_tiles {}
foreach {place patterns} $::design(spare_dense) {
    array unset held
    set total 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {![string match $pattern $name]} continue
            lassign [$inst getLocation] x y
            set key [expr {int((([spare_um $x]) - [lindex $core_box 0]) / $tile)}],[expr {int((([spare_um $y]) - [lindex $core_box 1]) / $tile)}]
            incr held($key)
            incr total
            break
        }
    }
    if {$total < 4} { error "spares: dense place $place has $total registers" }
    set densest [tcl::mathfunc::max {*}[lmap key [array names held] {set held($key)}]]
    set least [expr {min($densest, max(4, int(ceil(0.25 * $total))))}]
    set kept 0
    foreach key [lsort [array names held]] {
        if {$held($key) < $least} continue
        lassign [split $key ,] column row
        set x1 [expr {[lindex $core_box 0] + $column * $tile}]
        set y1 [expr {[lindex $core_box 1] + $row * $tile}]
        set box [list $x1 $y1 [expr {min($x1 + $tile, [lindex $core_box 2])}] [expr {min($y1 + $tile, [lindex $core_box 3])}]]
        lappend dense_tiles [list $place $box $held($key)]
        incr kept $held($key)
    }
    puts "spares: dense place $place, [llength [lsearch -all -index 0 $dense_tiles $place]] tiles of\
        [format %.0f $tile] um with $kept of its $total registers"
}

proc spare_dense_place {x y} {
    foreach item $::dense_tiles {
        lassign $item place box
        if {[spare_inside $box $x $y]} { return $place }
    }
    return ""
}

proc spare_kind {x y} {
    switch [spare_dense_place $x $y] {
        apb_crossing { return apb }
        fifo_control { return control }
    }
    if {[spare_inside $::fifo_gap $x $y]} { return fifo }
    if {[spare_inside $::channel $x $y]} { return channel }
    return plain
}

# Dense tiles for the own check
set listing [open $::flow(build)/spare_places.txt w]
puts $listing "# dense place, tile x1 y1 x2 y2 (um), registers held; grid radius [format %.1f $lattice_radius] um,\
    dense [format %.1f $dense_radius] um, legalization [format %.1f $legalization] um"
foreach item $dense_tiles {
    lassign $item place box count
    puts $listing [format "%-20s %9.2f %9.2f %9.2f %9.2f %5d" $place {*}$box $count]
}
close $listing

# --------------------------------------------------------------------------
# Free row space
# --------------------------------------------------------------------------
# Rows by height, each a list of free spans; blockages are taken out, and
# every placed group is taken out in turn.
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
set first_row_y [lindex [lsort -integer [array names free]] 0]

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
    set row_um [expr {$::row_height / double($::units)}]
    for {set distance 0.0} {$distance <= $limit} {set distance [expr {$distance + 2.0}]} {
        for {set dy [expr {-$distance}]} {$dy <= $distance} {set dy [expr {$dy + $row_um}]} {
            set rest [expr {$distance - abs($dy)}]
            foreach dx [lsort -unique [list $rest [expr {-$rest}]]] {
                set row [expr {int(round((($y + $dy) * $::units - $::first_row_y) / double($::row_height) - $rows / 2.0))}]
                set x1 [expr {int(round((($x + $dx) * $::units) / $::site_width - $sites / 2.0)) * $::site_width}]
                set x2 [expr {$x1 + $sites * $::site_width}]
                set ok 1
                for {set index 0} {$index < $rows} {incr index} {
                    if {![spare_fits [expr {$::first_row_y + ($row + $index) * $::row_height}] $x1 $x2]} { set ok 0; break }
                }
                if {$ok} { return [list $x1 [expr {$::first_row_y + $row * $::row_height}]] }
            }
        }
    }
    return ""
}

# --------------------------------------------------------------------------
# Grid points
# --------------------------------------------------------------------------
# Points of the infinite grid within R of a box, pulled onto the box, so
# that the edges are covered as well as the inside
proc spare_lattice {box radius} {
    lassign $box x1 y1 x2 y2
    set points {}
    set rows [expr {int(ceil(($y2 - $y1) / $radius)) + 1}]
    set columns [expr {int(ceil(($x2 - $x1) / (2.0 * $radius))) + 2}]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {min($y1 + $row * $radius, $y2)}]
        for {set column -1} {$column < $columns} {incr column} {
            set x [expr {$x1 + $column * 2.0 * $radius + ($row % 2 ? $radius : 0.0)}]
            if {$x < $x1 - $radius || $x > $x2 + $radius} continue
            lappend points [list [expr {min(max($x, $x1), $x2)}] $y]
        }
    }
    return [lsort -unique $points]
}

set points {}
# The points stand a row closer than the radius, so that a group moved by
# a row onto free sites leaves no sliver of cells uncovered.
set slack [spare_um $row_height]
foreach point [spare_lattice $core_box [expr {$lattice_radius - $slack}]] {
    if {[spare_dense_place {*}$point] eq ""} { lappend points [concat $point grid] }
}
foreach item $dense_tiles {
    lassign $item place box
    foreach point [spare_lattice $box [expr {$dense_radius - $slack / 2.0}]] { lappend points [concat $point $place] }
}

# --------------------------------------------------------------------------
# Group layout
# --------------------------------------------------------------------------
# Cells of a kind in placement order, each as name, master and tie of its
# inputs, packed into rows of at most the group row width
proc spare_members {kind} {
    set members {}
    set low 0
    set high 0
    array set serial {}
    foreach domain [dict get $::spare_kinds $kind] {
        if {![info exists serial($domain)]} { set serial($domain) 0 }
        lappend members [list flop_${domain}_$serial($domain) $::spare_flop flop]
        incr serial($domain)
        incr low
        incr high
    }
    foreach {type master number} $::spare_gates {
        if {$type eq "dly" && $kind in $::extra_delay_kinds} { incr number }
        for {set index 0} {$index < $number} {incr index} {
            lappend members [list ${type}_$index $master [expr {$type in $::design(spare_short) ? "short" : "long"}]]
            foreach mterm [[$::db findMaster $master] getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr low }
            }
        }
    }
    for {set index 0} {$index * $::tie_fanout < $low} {incr index} { lappend members [list tielo_$index sg13g2_tielo tie] }
    for {set index 0} {$index * $::tie_fanout < $high} {incr index} { lappend members [list tiehi_$index sg13g2_tiehi tie] }
    return $members
}

# Each class fills rows of its own, two flops to a row. The gates of least
# reach take the row at the middle of the group, with the flops split above
# and below, and every row is centred.
proc spare_rows {members} {
    array set rows {flop {} short {} long {} tie {}}
    set flop_width [spare_um [[$::db findMaster $::spare_flop] getWidth]]
    foreach member $members {
        set class [lindex $member 2]
        set width [spare_um [[$::db findMaster [lindex $member 1]] getWidth]]
        set limit [expr {$class eq "flop" ? 2.0 * $flop_width : $::group_row_width}]
        set last [lindex $rows($class) end]
        if {![llength $last] || [lindex $last 0] + $width > $limit} {
            lappend rows($class) [list 0.0]
        }
        set last [lindex $rows($class) end]
        lappend last [list $member [lindex $last 0]]
        lset last 0 [expr {[lindex $last 0] + $width}]
        lset rows($class) end $last
    }
    set half [expr {[llength $rows(flop)] / 2}]
    set order [concat [lrange $rows(flop) 0 [expr {$half - 1}]] $rows(long) $rows(short) $rows(tie) \
        [lrange $rows(flop) $half end]]
    set widest [tcl::mathfunc::max {*}[lmap row $order {lindex $row 0}]]
    set site [spare_um $::site_width]
    set widths {}
    set layout {}
    foreach row $order {
        set shift [expr {floor(($widest - [lindex $row 0]) / 2.0 / $site) * $site}]
        foreach item [lrange $row 1 end] {
            lassign $item member offset
            lassign $member name master class
            lappend layout [list $name $master $class [llength $widths] [expr {$offset + $shift}]]
        }
        lappend widths $widest
    }
    list $widths $layout
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------
foreach name {clk_core clk_link clk_apb scan_en} {
    set port_net($name) [[$block findBTerm $name] getNet]
    if {$port_net($name) eq "NULL"} { error "spares: port $name has no net" }
}

proc spare_group {group kind site_x site_y layout} {
    set low {}
    set high {}
    set cells {}
    foreach item $layout {
        lassign $item member master class row offset
        set inst [odb::dbInst_create $::block [$::db findMaster $master] ${group}_$member]
        set row_y [expr {$site_y + $row * $::row_height}]
        $inst setOrient $::row_orient($row_y)
        $inst setLocation [expr {$site_x + int(round($offset * $::units))}] $row_y
        $inst setPlacementStatus FIRM
        lappend cells $inst
        if {$class eq "flop"} {
            regexp {^flop_(clk_[a-z]+)_} $member -> domain
            [$inst findITerm CLK] connect $::port_net($domain)
            [$inst findITerm SCE] connect $::port_net(scan_en)
            lappend low [$inst findITerm D]
            lappend high [$inst findITerm RESET_B]
        } elseif {$class ne "tie"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend low $iterm }
            }
        }
    }
    foreach {kind_of_tie loads pin} [list low $low L_LO high $high L_HI] {
        set ties [lmap inst $cells { if {[string match *_tie[expr {$kind_of_tie eq "low" ? "lo" : "hi"}]_* [$inst getName]]} { set inst } else continue }]
        for {set first 0} {$first < [llength $loads]} {incr first $::tie_fanout} {
            set index [expr {$first / $::tie_fanout}]
            set net [odb::dbNet_create $::block ${group}_${kind_of_tie}_$index]
            [[lindex $ties $index] findITerm $pin] connect $net
            foreach load [lrange $loads $first [expr {$first + $::tie_fanout - 1}]] { $load connect $net }
        }
    }
    return $cells
}

set groups {}
set skipped {}
set report [open $::flow(reports)/spares.rpt w]
puts $report [format "%-10s %-8s %-20s %9s %9s %9s %9s %6s" group kind place point_x point_y centre_x centre_y cells]

# Places a group near a point, its kind taken from where it lands unless
# one is given
proc spare_place {x y place limit {given ""}} {
    set kind [expr {$given eq "" ? [spare_kind $x $y] : $given}]
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        set built $kind
        lassign [spare_rows [spare_members $kind]] widths layout
        set site [spare_site $x $y $widths $limit]
        if {$site eq ""} { return "" }
        lassign $site site_x site_y
        set centre_x [expr {[spare_um $site_x] + [tcl::mathfunc::max {*}$widths] / 2.0}]
        set centre_y [expr {[spare_um $site_y] + [llength $widths] * [spare_um $::row_height] / 2.0}]
        set landed [spare_kind $centre_x $centre_y]
        if {$landed eq $kind || $given ne ""} break
        set kind $landed
    }
    # A group that lands on a border between places keeps the kind of its
    # last layout.
    set kind $built
    set group [format "spare_g%03d" [llength $::groups]]
    set cells [spare_group $group $kind $site_x $site_y $layout]
    for {set row 0} {$row < [llength $widths]} {incr row} {
        spare_take [expr {$site_y + $row * $::row_height}] $site_x \
            [expr {$site_x + int(ceil([lindex $widths $row] * $::units / $::site_width)) * $::site_width}]
    }
    lappend ::groups [list $group $kind $centre_x $centre_y [llength $cells]]
    puts $::report [format "%-10s %-8s %-20s %9.2f %9.2f %9.2f %9.2f %6d" $group $kind $place $x $y $centre_x $centre_y [llength $cells]]
    return $group
}

foreach point $points {
    lassign $point x y place
    set limit [expr {$place eq "grid" ? $lattice_radius : $dense_radius}]
    if {[spare_place $x $y $place $limit] eq ""} { lappend skipped $point }
}
set placed_on_grid [llength $groups]

# --------------------------------------------------------------------------
# Coverage
# --------------------------------------------------------------------------
# A cell whose nearest group centre lies beyond the grid radius (half of it
# in a dense place) gets a group of its own near it. Groups moved off their
# points by an SRAM or a core edge leave such cells.
set bucket [expr {$lattice_radius}]
array unset near
proc spare_bucket_add {entry} {
    lassign $entry group kind x y
    lappend ::near([expr {int($x / $::bucket)}],[expr {int($y / $::bucket)}]) [list $x $y]
}
foreach entry $groups { spare_bucket_add $entry }

proc spare_covered {x y radius} {
    set column [expr {int($x / $::bucket)}]
    set row [expr {int($y / $::bucket)}]
    set reach [expr {int(ceil($radius / $::bucket))}]
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
            if {![info exists ::near($i,$j)]} continue
            foreach point $::near($i,$j) {
                if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $radius} { return 1 }
            }
        }
    }
    return 0
}

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set radius [expr {[spare_dense_place $x $y] eq "" ? $lattice_radius : $dense_radius}]
    if {![spare_covered $x $y $radius]} { lappend cells [list $x $y $radius] }
}
# Port buffers come later in placement, at the core edge beside their ports
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    lassign $core_box x1 y1 x2 y2
    set x [expr {min(max([spare_um $x], $x1 + 2.0), $x2 - 2.0)}]
    set y [expr {min(max([spare_um $y], $y1 + 2.0), $y2 - 2.0)}]
    set radius [expr {[spare_dense_place $x $y] eq "" ? $lattice_radius : $dense_radius}]
    if {![spare_covered $x $y $radius]} { lappend cells [list $x $y $radius] }
}
set uncovered_at_start [llength $cells]
set uncovered {}
# Each new group goes to the middle of the uncovered cells within the
# radius of the first one, so that it fills the hole and not its edge, and
# to the first cell itself where that leaves the cell uncovered. A plain
# group, which is smaller, is the last try.
while {[llength $cells]} {
    lassign [lindex $cells 0] first_x first_y radius
    set sum_x 0.0
    set sum_y 0.0
    set members 0
    foreach cell $cells {
        lassign $cell x y
        if {abs($x - $first_x) + abs($y - $first_y) > $radius} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr members
    }
    foreach {x y kind} [list [expr {$sum_x / $members}] [expr {$sum_y / $members}] "" $first_x $first_y "" \
                            $first_x $first_y plain] {
        if {[spare_covered $first_x $first_y $radius]} break
        if {[spare_place $x $y fill $radius $kind] ne ""} { spare_bucket_add [lindex $groups end] }
    }
    if {![spare_covered $first_x $first_y $radius]} { lappend uncovered [lindex $cells 0] }
    set rest {}
    foreach cell [lrange $cells 1 end] {
        if {![spare_covered {*}$cell]} { lappend rest $cell }
    }
    set cells $rest
}
close $report

# Cells left without a group near them
set listing [open $::flow(reports)/spares_uncovered.rpt w]
foreach cell $uncovered { puts $listing [format "%9.2f %9.2f" {*}[lrange $cell 0 1]] }
close $listing

# --------------------------------------------------------------------------
# Protection
# --------------------------------------------------------------------------
# Repair must neither size, remove nor reuse a spare. Flops stay free until
# the tree is built, because the tree builder stops on a dont_touch sink.
set protected {}
set flops [dict create clk_core 0 clk_link 0 clk_apb 0]
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr spare_cells
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    if {[regexp {_flop_(clk_[a-z]+)_} $name -> domain]} {
        dict incr flops $domain
        continue
    }
    lappend protected $name
}
set_dont_touch [get_cells $protected]

puts "spares: [llength $groups] groups ($placed_on_grid on the grid, [expr {[llength $groups] - $placed_on_grid}] for\
    $uncovered_at_start cells off it), $spare_cells cells, [format %.0f $spare_area] um2, grid radius\
    [format %.1f $lattice_radius] um, dense [format %.1f $dense_radius] um"
puts "spares: [llength $skipped] grid points without room, [llength $uncovered] cells without a group near them"
puts "spares: flops [dict get $flops clk_core] clk_core, [dict get $flops clk_link] clk_link, [dict get $flops clk_apb] clk_apb"
