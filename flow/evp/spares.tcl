# ==========================================================================
# spares.tcl: evp spare cell groups for metal-only changes
# ==========================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

set spare_gates   $::design(spare_gates)
set spare_flop    $::design(spare_flop)
set spare_kinds   $::design(spare_kinds)
set legalization  $::design(spare_legalization)

proc spare_um {value} { expr {$value / double($::units)} }

proc spare_inside {box x y} {
    lassign $box x1 y1 x2 y2
    expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

set core [$block getCoreArea]
set core_box [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]

# --------------------------------------------------------------------------
# Grid classes
# --------------------------------------------------------------------------
# The radius and slack floor of each class come from the slow Liberty and
# the grade, written next to the build for the session to read.
set reach_tcl $::flow(build)/spare_reach.tcl
set python [expr {[info exists ::env(CHECK_PYTHON)] ? $::env(CHECK_PYTHON) : "python3"}]
exec $python scripts/spare_reach.py --lib [lindex $::design(liberty,slow) 0] --rc $::design(wire_rc) \
    --grade constraints/evp_grade.tcl --margin-ns $::design(spare_margin) --hop-um $::design(spare_hop) \
    --spread-um $::design(spare_spread) --legalization-um $::design(spare_legalization) \
    --flop-groups {*}$::design(spare_flop_groups) \
    --json $::flow(build)/spare_reach.json --tcl $reach_tcl > $::flow(reports)/spare_reach.rpt
source $reach_tcl
set classes {dense plain coarse}
puts "spares: grid radius [join [lmap name $classes {format "%s %.1f" $name $::spare_class($name,radius)}] {, }] um,\
    floors [join [lmap name $classes {format "%s %.3f" $name $::spare_class($name,floor)}] {, }] ns"

# --------------------------------------------------------------------------
# Slack of the paths near each tile
# --------------------------------------------------------------------------
# Tiles of the plain pitch take a class from the slack that all but the
# quantile of their cells keep, read after global placement and the
# downsizing before it. Tiles with no timed cell take the coarse class.
estimate_parasitics -placement
set tile [expr {2.0 * $::spare_class(plain,radius)}]
proc spare_tile {x y} {
    return [expr {int(($x - [lindex $::core_box 0]) / $::tile)}],[expr {int(($y - [lindex $::core_box 1]) / $::tile)}]
}

array unset tile_slacks
set cell_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend cell_points [list $x $y]
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst ne ""} { lappend tile_slacks([spare_tile $x $y]) $worst }
}

array unset tile_class
array unset tile_quantile
set columns [expr {int(ceil(([lindex $core_box 2] - [lindex $core_box 0]) / $tile))}]
set rows [expr {int(ceil(([lindex $core_box 3] - [lindex $core_box 1]) / $tile))}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set key $column,$row
        set class coarse
        if {[info exists tile_slacks($key)]} {
            set sorted [lsort -real $tile_slacks($key)]
            set tile_slacks($key) $sorted
            set slack [lindex $sorted [expr {int($::design(spare_slack_quantile) * [llength $sorted])}]]
            set tile_quantile($key) $slack
            if {$slack < $::spare_class(plain,floor)} {
                set class dense
            } elseif {$slack < $::spare_class(coarse,floor)} {
                set class plain
            }
        }
        set tile_class($key) $class
    }
}

# Tiles with their final class, and the cells under their tile's floor
proc spare_list_tiles {listing} {
    global columns rows tile core_box tile_class tile_quantile tile_slacks classes
    array set class_tiles {dense 0 plain 0 coarse 0}
    set below 0
    set timed 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set key $column,$row
            set class $tile_class($key)
            incr class_tiles($class)
            set cells 0
            if {[info exists tile_slacks($key)]} {
                set cells [llength $tile_slacks($key)]
                foreach value $tile_slacks($key) {
                    incr timed
                    if {$value < $::spare_class($class,floor)} { incr below }
                }
            }
            set x1 [expr {[lindex $core_box 0] + $column * $tile}]
            set y1 [expr {[lindex $core_box 1] + $row * $tile}]
            puts $listing [format "tile %9.2f %9.2f %9.2f %9.2f %-7s %8s %6d" $x1 $y1 \
                [expr {min($x1 + $tile, [lindex $core_box 2])}] [expr {min($y1 + $tile, [lindex $core_box 3])}] $class \
                [expr {[info exists tile_quantile($key)] ? [format %.3f $tile_quantile($key)] : "-"}] $cells]
        }
    }
    puts "spares: [join [lmap name $classes {format "%d %s" $class_tiles($name) $name}] {, }] tiles of [format %.0f $tile] um,\
        $below of $timed timed cells under their tile's floor"
}

set listing [open $::flow(build)/spare_places.txt w]
puts $listing "# tile x1 y1 x2 y2 (um), class, slack quantile (ns), timed cells;\
    tile [format %.1f $tile] um, quantile $::design(spare_slack_quantile), legalization [format %.1f $legalization] um"

proc spare_class_at {x y} {
    set key [spare_tile [expr {min($x, [lindex $::core_box 2] - 0.01)}] [expr {min($y, [lindex $::core_box 3] - 0.01)}]]
    if {[info exists ::tile_class($key)]} { return $::tile_class($key) }
    return coarse
}

proc spare_radius_at {x y} { return $::spare_class([spare_class_at $x $y],radius) }

# --------------------------------------------------------------------------
# Places
# --------------------------------------------------------------------------
# The channel between the bank rows gets the delay cell
proc spare_macro_boxes {master_name} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
    return $boxes
}
set bank_boxes [spare_macro_boxes RM_IHPSG13_1P_256x32_c2_bm_bist]
set bank_tops [lsort -real -unique [lmap box $bank_boxes {lindex $box 3}]]
set bank_bottoms [lsort -real -unique [lmap box $bank_boxes {lindex $box 1}]]
set channel [list [lindex $core_box 0] [lindex $bank_tops 0] [lindex $core_box 2] [lindex $bank_bottoms end]]

proc spare_kind {x y {flop 0}} {
    if {[spare_inside $::channel $x $y]} { return [expr {$flop ? "channel_core" : "channel"}] }
    return [expr {$flop ? "core" : "plain"}]
}

# Crossing tiles: the tiles that hold at least a quarter of a crossing's
# registers, and at least its densest tile. Each gets one receiving pair
# at the middle of the registers that it holds.
set crossing_points {}
foreach {place entry} $::design(spare_crossings) {
    lassign $entry kind patterns
    array unset held
    array unset held_x
    array unset held_y
    set total 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {![string match $pattern $name]} continue
            lassign [$inst getLocation] x y
            set x [spare_um $x]
            set y [spare_um $y]
            set key [spare_tile $x $y]
            incr held($key)
            set held_x($key) [expr {[info exists held_x($key)] ? $held_x($key) + $x : $x}]
            set held_y($key) [expr {[info exists held_y($key)] ? $held_y($key) + $y : $y}]
            incr total
            break
        }
    }
    if {$total < 4} { error "spares: crossing $place has $total registers" }
    set densest [tcl::mathfunc::max {*}[lmap key [array names held] {set held($key)}]]
    set least [expr {min($densest, max(4, int(ceil(0.25 * $total))))}]
    set kept 0
    foreach key [lsort [array names held]] {
        if {$held($key) < $least} continue
        lappend crossing_points [list [expr {$held_x($key) / $held($key)}] [expr {$held_y($key) / $held($key)}] $place $kind]
        incr kept $held($key)
    }
    puts "spares: crossing $place, [llength [lsearch -all -index 2 $crossing_points $place]] tiles with $kept of its\
        $total registers"
}
foreach point $crossing_points {
    puts $listing [format "crossing %9.2f %9.2f %s %s" {*}$point]
}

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
# Coverage buckets
# --------------------------------------------------------------------------
# Points in buckets of the plain radius, for the nearest-within-a-radius
# tests of cells and groups
set bucket $::spare_class(plain,radius)
proc spare_bucket_add {table x y} {
    upvar #0 $table buckets
    lappend buckets([expr {int($x / $::bucket)}],[expr {int($y / $::bucket)}]) [list $x $y]
}

proc spare_near {table x y radius} {
    upvar #0 $table buckets
    set column [expr {int($x / $::bucket)}]
    set row [expr {int($y / $::bucket)}]
    set reach [expr {int(ceil($radius / $::bucket))}]
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
            if {![info exists buckets($i,$j)]} continue
            foreach point $buckets($i,$j) {
                if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $radius} { return 1 }
            }
        }
    }
    return 0
}

array unset cell_bucket
foreach point $cell_points {
    spare_bucket_add cell_bucket {*}$point
}

# --------------------------------------------------------------------------
# Grid points
# --------------------------------------------------------------------------
# Staggered points of radius R within R of a box, pulled onto the box, for
# the flop grid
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

# The plain and coarse classes share one lattice. In coordinates turned by
# 45 degrees (x + y, x - y) the lattice of radius r is a square grid of
# pitch 2r, so the coarse lattice (2R) takes every other point of the plain
# one in both directions. Dense tiles add points of a lattice of their own
# radius. Both stand a row closer than their radius, so that a group moved
# by a row onto free sites leaves no sliver of cells uncovered.
proc spare_reaches {x y radius class_list} {
    lassign [split [spare_tile $x $y] ,] column row
    set span [expr {int(ceil($radius / $::tile))}]
    for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
        for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
            if {![info exists ::tile_class($i,$j)] || $::tile_class($i,$j) ni $class_list} continue
            set x1 [expr {[lindex $::core_box 0] + $i * $::tile}]
            set y1 [expr {[lindex $::core_box 1] + $j * $::tile}]
            set dx [expr {max(0.0, max($x1 - $x, $x - $x1 - $::tile))}]
            set dy [expr {max(0.0, max($y1 - $y, $y - $y1 - $::tile))}]
            if {$dx + $dy < $radius} { return 1 }
        }
    }
    return 0
}

# Points of the turned square grid of radius r over the core, with the
# level of each: 0 where the point also lies on the grid of 2r
proc spare_turned {radius} {
    lassign $::core_box x1 y1 x2 y2
    set pitch [expr {2.0 * $radius}]
    set margin [expr {2.0 * $radius}]
    set points {}
    for {set a [expr {int(floor(($x1 + $y1 - $margin) / $pitch))}]} {$a * $pitch <= $x2 + $y2 + $margin} {incr a} {
        for {set b [expr {int(floor(($x1 - $y2 - $margin) / $pitch))}]} {$b * $pitch <= $x2 - $y1 + $margin} {incr b} {
            set x [expr {($a + $b) * $radius}]
            set y [expr {($a - $b) * $radius}]
            set level [expr {$a % 2 == 0 && $b % 2 == 0 ? 0 : 1}]
            set reach [expr {$level ? $radius : $margin}]
            if {$x < $x1 - $reach || $x > $x2 + $reach || $y < $y1 - $reach || $y > $y2 + $reach} continue
            lappend points [list [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}] $level]
        }
    }
    return $points
}

set row_um [spare_um $row_height]
set lattice_radius(dense)  [expr {$::spare_class(dense,radius) - $row_um}]
set lattice_radius(plain)  [expr {$::spare_class(plain,radius) - $row_um}]
set lattice_radius(coarse) [expr {2.0 * $lattice_radius(plain)}]

# The lattice points that the tile classes ask for, with the cells and row
# samples that each serves
proc spare_points {} {
    uplevel #0 {
        set candidates {}
        foreach point [spare_turned $lattice_radius(plain)] {
            lassign $point x y level
            if {$level == 0} {
                lappend candidates [list $x $y coarse]
            } elseif {[spare_reaches $x $y $lattice_radius(plain) {plain dense}]} {
                lappend candidates [list $x $y plain]
            }
        }
        foreach point [spare_turned $lattice_radius(dense)] {
            lassign $point x y
            if {[spare_reaches $x $y $lattice_radius(dense) {dense}]} { lappend candidates [list $x $y dense] }
        }

        # Each cell needs a point within the lattice radius of its tile's
        # class, and so does the row space outside the blockages, sampled
        # every 15 um in every fourth row, where repair and incremental
        # placement may still put cells. A point goes where every cell and
        # sample that it serves has another point, which removes the points
        # that a border doubles. Points of a coarser lattice in tiles of a
        # finer class are tried first, then points outside the tiles of their
        # own class, then the rest.
        set needs $cell_points
        set step [expr {int(round(15.0 * $units))}]
        set row_index 0
        foreach y [lsort -integer [array names free]] {
            if {[incr row_index] % 4} continue
            foreach span $free($y) {
                lassign $span a b
                for {set x [expr {$a + $step / 2}]} {$x < $b} {incr x $step} {
                    lappend needs [list [spare_um $x] [spare_um [expr {$y + $row_height / 2}]]]
                }
            }
        }
        array unset need_bucket
        set index 0
        foreach point $needs {
            lassign $point x y
            set radius $lattice_radius([spare_class_at $x $y])
            lappend need_bucket([expr {int($x / $bucket)}],[expr {int($y / $bucket)}]) [list $index $x $y $radius]
            incr index
        }
        array unset cover
        set span [expr {int(ceil($lattice_radius(coarse) / $bucket))}]
        set served_lists {}
        foreach point $candidates {
            lassign $point x y
            set served {}
            set column [expr {int($x / $bucket)}]
            set row [expr {int($y / $bucket)}]
            for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
                for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
                    if {![info exists need_bucket($i,$j)]} continue
                    foreach cell $need_bucket($i,$j) {
                        lassign $cell number cell_x cell_y radius
                        if {abs($cell_x - $x) + abs($cell_y - $y) <= $radius} {
                            lappend served $number
                            incr cover($number)
                        }
                    }
                }
            }
            lappend served_lists $served
        }

        set rank {dense 0 plain 1 coarse 2}
        set order {}
        set index 0
        foreach point $candidates {
            lassign $point x y class
            set own [spare_class_at $x $y]
            if {[dict get $rank $own] < [dict get $rank $class]} {
                set tier 0
            } elseif {$own ne $class} {
                set tier 1
            } else {
                set tier 2
            }
            lappend order [list $tier $index]
            incr index
        }
        array unset removed
        foreach entry [lsort -integer -index 0 $order] {
            set index [lindex $entry 1]
            set served [lindex $served_lists $index]
            set needed 0
            foreach number $served {
                if {$cover($number) < 2} { set needed 1; break }
            }
            if {$needed} continue
            set removed($index) 1
            foreach number $served { incr cover($number) -1 }
        }
        set points {}
        set index 0
        foreach point $candidates {
            if {![info exists removed($index)]} { lappend points $point }
            incr index
        }
    }
    return $::points
}
spare_points


# --------------------------------------------------------------------------
# Flop points
# --------------------------------------------------------------------------
# The receiving pairs take their share of the budget first. The rest sets
# how many clk_core flops the plain grid gets: the fewest plain groups per
# flop of the range that the budget allows.
set flop_uw $::design(spare_flop_uw)
set pair_uw 0.0
foreach point $crossing_points {
    foreach domain [dict get $spare_kinds [lindex $point 3]] { set pair_uw [expr {$pair_uw + [dict get $flop_uw $domain]}] }
}
set left_uw [expr {$::design(spare_power_uw) - $pair_uw}]
lassign $::design(spare_flop_groups) fewest most
set flop_points ""
for {set groups $fewest} {$groups <= $most} {incr groups} {
    set radius $::spare_flop_grid($groups,radius)
    set flop_candidates {}
    foreach point [spare_lattice $core_box $radius] {
        if {[spare_near cell_bucket {*}$point $radius]} { lappend flop_candidates $point }
    }
    if {[llength $flop_candidates] * [dict get $flop_uw clk_core] <= $left_uw} {
        set flop_points $flop_candidates
        set flop_groups $groups
        break
    }
}
if {$flop_points eq ""} {
    error "spares: $left_uw uW left after the receiving pairs holds no flop grid of $fewest to $most groups a flop"
}

# --------------------------------------------------------------------------
# Group layout
# --------------------------------------------------------------------------
# The gates stand in one row. Each input gets a tielo of its own in the row
# above (first input) or below (second input), at the gate's offset, so
# that every tie net has one load and a change that takes an input cuts no
# other tie. Each flop stands in a row of its own beyond the tie rows, with
# its tiehi and tielo to its left, where its RESET_B and D pins lie.
proc spare_inputs {master} {
    set pins {}
    foreach mterm [[$::db findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    }
    return $pins
}

proc spare_width {master} { spare_um [[$::db findMaster $master] getWidth] }

# Layout of a kind: rows from the bottom, each a list of
# {name master offset ?load pin?}, a tie naming the pin that it ties
proc spare_layout {kind} {
    set gates {}
    foreach {type master number} $::spare_gates {
        if {$type eq "dly" && $kind in $::design(spare_extra_delay)} { incr number }
        for {set index 0} {$index < $number} {incr index} { lappend gates [list ${type}_$index $master] }
    }

    set gate_row {}
    set upper {}
    set lower {}
    set offset 0.0
    set lows 0
    foreach gate $gates {
        lassign $gate member master
        lappend gate_row [list $member $master $offset]
        set pins [spare_inputs $master]
        if {[llength $pins] > 2} { error "spares: $master has more inputs than its two tie rows hold" }
        foreach pin $pins row {upper lower} {
            if {$pin eq ""} break
            lappend $row [list tielo_$lows sg13g2_tielo $offset $member $pin]
            incr lows
        }
        set offset [expr {$offset + [spare_width $master]}]
    }

    set flop_rows {}
    set serial [dict create]
    set highs 0
    set tie_width [spare_width sg13g2_tielo]
    foreach domain [dict get $::spare_kinds $kind] {
        dict incr serial $domain
        set member flop_${domain}_[expr {[dict get $serial $domain] - 1}]
        lappend flop_rows [list [list tiehi_$highs sg13g2_tiehi 0.0 $member RESET_B] \
            [list tielo_$lows sg13g2_tielo $tie_width $member D] [list $member $::spare_flop [expr {2.0 * $tie_width}]]]
        incr highs
        incr lows
    }

    set rows {}
    if {[llength $flop_rows]} { lappend rows [lindex $flop_rows 0] }
    if {[llength $lower]} { lappend rows $lower }
    lappend rows $gate_row
    lappend rows $upper
    if {[llength $flop_rows] > 1} { lappend rows [lindex $flop_rows 1] }
    if {[llength $flop_rows] > 2} { error "spares: kind $kind has more flops than its rows hold" }

    set widths {}
    foreach row $rows {
        set last [lindex $row end]
        lappend widths [expr {[lindex $last 2] + [spare_width [lindex $last 1]]}]
    }
    set widest [tcl::mathfunc::max {*}$widths]
    set site [spare_um $::site_width]
    set layout {}
    set index 0
    foreach row $rows width $widths {
        set shift [expr {floor(($widest - $width) / 2.0 / $site) * $site}]
        foreach cell $row {
            lassign $cell member master offset load pin
            lappend layout [list $member $master $index [expr {$shift + $offset}] $load $pin]
        }
        incr index
    }
    list [lrepeat [llength $rows] $widest] $layout
}

# --------------------------------------------------------------------------
# Area budget
# --------------------------------------------------------------------------
# The groups may take the target share of the final cell area, which the
# cell area here times the growth to the final layout estimates. Where the
# lattice asks for more, the dense tiles with the most slack take the plain
# class, as few as fit, and their cells count as under their tile's floor.
proc spare_group_area {kind} {
    set area 0.0
    foreach cell [lindex [spare_layout $kind] 1] {
        set master [$::db findMaster [lindex $cell 1]]
        set area [expr {$area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    }
    return $area
}

proc spare_plan_area {points} {
    set area [expr {$::design(spare_coverage_groups) * [spare_group_area plain]}]
    foreach point $::crossing_points { set area [expr {$area + [spare_group_area [lindex $point 3]]}] }
    foreach point $points { set area [expr {$area + [spare_group_area [spare_kind {*}[lrange $point 0 1]]]}] }
    set flop_extra [expr {[spare_group_area core] - [spare_group_area plain]}]
    expr {$area + [llength $::flop_points] * $flop_extra}
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}
set area_budget [expr {$::design(spare_area_share) * $::design(spare_area_growth) * $cell_area}]
set plan_area [spare_plan_area $points]
set dense_tiles [lsort -real -decreasing -index 1 [lmap key [array names tile_class] {
    if {$tile_class($key) ne "dense"} continue
    list $key $tile_quantile($key)
}]]
proc spare_demote {count} {
    set index 0
    foreach entry $::dense_tiles {
        set ::tile_class([lindex $entry 0]) [expr {[incr index] <= $count ? "plain" : "dense"}]
    }
}

# Fewest tiles that fit, by bisection over the dense tiles in order
set demoted 0
if {$plan_area > $area_budget} {
    set low 0
    set high [llength $dense_tiles]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        spare_demote $middle
        if {[spare_plan_area [spare_points]] > $area_budget} { set low [expr {$middle + 1}] } else { set high $middle }
    }
    set demoted $low
    spare_demote $demoted
    spare_points
}
puts [format "spares: cell area %.0f um2, budget %.0f um2 at %.2f%% of %.2f times it, lattice %.0f um2 before and\
    %.0f um2 after %d of %d dense tiles took the plain class" $cell_area $area_budget \
    [expr {100.0 * $::design(spare_area_share)}] $::design(spare_area_growth) $plan_area [spare_plan_area $points] \
    $demoted [llength $dense_tiles]]
spare_list_tiles $listing
puts "spares: [llength $candidates] lattice points, [array size removed] that no cell needs,\
    [join [lmap class $classes {format "%d %s" [llength [lsearch -all -index 2 $points $class]] $class}] {, }] kept"

# Each flop point takes the nearest grid point that is not yet taken
array unset flop_taken
foreach flop_point $flop_points {
    lassign $flop_point fx fy
    set best ""
    set best_distance 1e9
    set index 0
    foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance < $best_distance && ![info exists flop_taken($index)]} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best ne ""} { set flop_taken($best) 1 }
}
set flop_uw_total [expr {$pair_uw + [array size flop_taken] * [dict get $flop_uw clk_core]}]
puts "spares: [array size flop_taken] clk_core flops on a grid of [format %.1f $::spare_flop_grid($flop_groups,radius)] um,\
    one per $flop_groups plain groups, [llength $crossing_points] receiving pairs, [format %.0f $flop_uw_total] uW of\
    [format %.0f $::design(spare_power_uw)] uW"
puts $listing "flops $flop_groups [format %.2f $::spare_flop_grid($flop_groups,radius)]"
close $listing

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------
foreach name {clk_core clk_link clk_apb scan_en} {
    set port_net($name) [[$block findBTerm $name] getNet]
    if {$port_net($name) eq "NULL"} { error "spares: port $name has no net" }
}

proc spare_group {group site_x site_y layout} {
    set cells {}
    array set member_inst {}
    foreach item $layout {
        lassign $item member master row offset
        set inst [odb::dbInst_create $::block [$::db findMaster $master] ${group}_$member]
        set row_y [expr {$site_y + $row * $::row_height}]
        $inst setOrient $::row_orient($row_y)
        $inst setLocation [expr {$site_x + int(round($offset * $::units))}] $row_y
        $inst setPlacementStatus FIRM
        lappend cells $inst
        set member_inst($member) $inst
        if {[regexp {^flop_(clk_[a-z]+)_} $member -> domain]} {
            [$inst findITerm CLK] connect $::port_net($domain)
            [$inst findITerm SCE] connect $::port_net(scan_en)
        }
    }

    # Tie nets are named apart from their cells, so that a netlist can
    # hold both
    foreach item $layout {
        lassign $item member master row offset load pin
        if {![regexp {^tie(lo|hi)_([0-9]+)$} $member -> level index]} continue
        set net [odb::dbNet_create $::block ${group}_[expr {$level eq "lo" ? "low" : "high"}]_$index]
        [$member_inst($member) findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] connect $net
        [$member_inst($load) findITerm $pin] connect $net
    }
    return $cells
}

set groups {}
set skipped {}
set report [open $::flow(reports)/spares.rpt w]
puts $report [format "%-10s %-8s %-8s %9s %9s %9s %9s %6s" group kind place point_x point_y centre_x centre_y cells]

# Places a group near a point, its kind taken from where it lands unless
# one is given
proc spare_place {x y place limit {given ""} {flop 0}} {
    set kind [expr {$given eq "" ? [spare_kind $x $y $flop] : $given}]
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        set built $kind
        lassign [spare_layout $kind] widths layout
        set site [spare_site $x $y $widths $limit]
        if {$site eq ""} { return "" }
        lassign $site site_x site_y
        set centre_x [expr {[spare_um $site_x] + [tcl::mathfunc::max {*}$widths] / 2.0}]
        set centre_y [expr {[spare_um $site_y] + [llength $widths] * [spare_um $::row_height] / 2.0}]
        set landed [spare_kind $centre_x $centre_y $flop]
        if {$landed eq $kind || $given ne ""} break
        set kind $landed
    }
    # A group that lands on a border between places keeps the kind of its
    # last layout.
    set kind $built
    set group [format "spare_g%03d" [llength $::groups]]
    set cells [spare_group $group $site_x $site_y $layout]
    for {set row 0} {$row < [llength $widths]} {incr row} {
        spare_take [expr {$site_y + $row * $::row_height}] $site_x \
            [expr {$site_x + int(ceil([lindex $widths $row] * $::units / $::site_width)) * $::site_width}]
    }
    lappend ::groups [list $group $kind $centre_x $centre_y [llength $cells]]
    spare_bucket_add group_bucket $centre_x $centre_y
    puts $::report [format "%-10s %-8s %-8s %9.2f %9.2f %9.2f %9.2f %6d" $group $kind $place $x $y $centre_x $centre_y [llength $cells]]
    return $group
}

array unset group_bucket
foreach point $crossing_points {
    lassign $point x y place kind
    if {[spare_place $x $y crossing $::spare_class(dense,radius) $kind] eq ""} {
        error "spares: no room for the receiving pair of $place near ($x, $y)"
    }
}
set index 0
foreach point $points {
    lassign $point x y class
    set limit $lattice_radius($class)
    if {[spare_place $x $y $class $limit "" [info exists flop_taken($index)]] eq ""} { lappend skipped $point }
    incr index
}
set placed_on_grid [llength $groups]

# --------------------------------------------------------------------------
# Coverage
# --------------------------------------------------------------------------
# A cell whose nearest group centre lies beyond its tile's radius gets a
# group of its own near it. Groups moved off their points by an SRAM or a
# core edge leave such cells.
set cells {}
foreach point $cell_points {
    lassign $point x y
    set radius [spare_radius_at $x $y]
    if {![spare_near group_bucket $x $y $radius]} { lappend cells [list $x $y $radius] }
}
# Port buffers come later in placement, at the core edge beside their ports
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    lassign $core_box x1 y1 x2 y2
    set x [expr {min(max([spare_um $x], $x1 + 2.0), $x2 - 2.0)}]
    set y [expr {min(max([spare_um $y], $y1 + 2.0), $y2 - 2.0)}]
    set radius [spare_radius_at $x $y]
    if {![spare_near group_bucket $x $y $radius]} { lappend cells [list $x $y $radius] }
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
        if {[spare_near group_bucket $first_x $first_y $radius]} break
        spare_place $x $y fill $radius $kind
    }
    if {![spare_near group_bucket $first_x $first_y $radius]} { lappend uncovered [lindex $cells 0] }
    set rest {}
    foreach cell [lrange $cells 1 end] {
        lassign $cell x y radius
        if {![spare_near group_bucket $x $y $radius]} { lappend rest $cell }
    }
    set cells $rest
}
# --------------------------------------------------------------------------
# Flop coverage
# --------------------------------------------------------------------------
# Each cell and row sample needs a clk_core flop within the flop reach less
# the spread and legalization, because a flop's group stands off its grid
# point and repair still puts cells in the rows. Where none is, a group with
# a flop goes to the middle of the cells and samples that lack one, while
# the power budget lasts.
array unset flop_bucket
foreach entry $groups {
    lassign $entry group kind x y
    if {"clk_core" in [dict get $spare_kinds $kind]} { spare_bucket_add flop_bucket $x $y }
}
set flop_reach [expr {$::spare_flop_grid($flop_groups,reach) - $::design(spare_spread) - $legalization}]
set lacking {}
foreach point $needs {
    lassign $point x y
    if {![spare_near flop_bucket $x $y $flop_reach]} { lappend lacking [list $x $y] }
}
set lacking_at_start [llength $lacking]
set flops_added 0
set flop_left {}
set flop_uw_left [expr {$::design(spare_power_uw) - $flop_uw_total}]
while {[llength $lacking] && $flop_uw_left >= [dict get $flop_uw clk_core]} {
    lassign [lindex $lacking 0] first_x first_y
    set sum_x 0.0
    set sum_y 0.0
    set members 0
    foreach point $lacking {
        lassign $point x y
        if {abs($x - $first_x) + abs($y - $first_y) > $flop_reach} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr members
    }
    foreach {x y} [list [expr {$sum_x / $members}] [expr {$sum_y / $members}] $first_x $first_y] {
        if {[spare_near flop_bucket $first_x $first_y $flop_reach]} break
        if {[spare_place $x $y flop $lattice_radius(plain) "" 1] eq ""} continue
        spare_bucket_add flop_bucket {*}[lrange [lindex $groups end] 2 3]
        incr flops_added
        set flop_uw_left [expr {$flop_uw_left - [dict get $flop_uw clk_core]}]
    }
    set rest {}
    foreach point [lrange $lacking 1 end] {
        lassign $point x y
        if {![spare_near flop_bucket $x $y $flop_reach]} { lappend rest $point }
    }
    if {![spare_near flop_bucket $first_x $first_y $flop_reach]} { lappend flop_left [lindex $lacking 0] }
    set lacking $rest
}
set flop_left [concat $flop_left $lacking]
puts [format "spares: %d cells and row samples beyond %.1f um of a clk_core flop, %d groups with a flop added,\
    %d left" $lacking_at_start $flop_reach $flops_added [llength $flop_left]]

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

set kinds [dict create]
foreach entry $groups { dict incr kinds [lindex $entry 1] }
puts "spares: [llength $groups] groups ($placed_on_grid on the grid and crossings, [expr {[llength $groups] - $placed_on_grid}]\
    for $uncovered_at_start cells off it; [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]),\
    $spare_cells cells, [format %.0f $spare_area] um2"
puts "spares: [llength $skipped] grid points without room, [llength $uncovered] cells without a group near them"
puts "spares: flops [dict get $flops clk_core] clk_core, [dict get $flops clk_link] clk_link, [dict get $flops clk_apb] clk_apb"
