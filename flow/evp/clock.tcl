# ==========================================================================
# clock.tcl: evp clock trees and SRAM clock leaves
# ==========================================================================

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------
# The tree builder makes the leaves and the trees under the clock gates.
# Leaves take 7 sinks so that any leaf can take an SRAM clock pin as the
# eighth under the kit's fanout limit of 8. Their 0.30 ns slew target keeps
# 0.05 ns of the limit for routing.
set fanout_limit 8
set leaf_sinks   7
set leaf_slew    0.30
set tree_skew    0.30
clock_tree_synthesis -sink_clustering_size $leaf_sinks -max_slew $leaf_slew -max_skew $tree_skew \
    -apply_ndr none -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
report_cts -out_file $::flow(reports)/3_cts_tree.rpt

# --------------------------------------------------------------------------
# SRAM clock leaves
# --------------------------------------------------------------------------
# The tree builder clocks each SRAM 0.2 to 0.35 ns ahead of its registers,
# outside the 0.15 ns window, so each SRAM pin is moved onto its registers'
# tree.
set reach 150.0
set beside_masters {
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
    {sg13g2_buf_2 sg13g2_buf_2} {sg13g2_buf_4 sg13g2_buf_2}
}

proc clock_iterm {name} {
    set cut [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]]
    return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# Nearest gate or port above
proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver [clock_driver $net]
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [$inst getName] }
        set next "NULL"
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set next [$iterm getNet] } }
        set net $next
    }
    return ""
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    return $loads
}

# Dead branch removal
proc clock_prune {net} {
    set removed 0
    while {$net ne "NULL" && ![llength [clock_loads $net]] && ![llength [$net getBTerms]]} {
        set driver [clock_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set parent [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $parent
    }
    return $removed
}

proc clock_distance {iterm other} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x1 y1
    lassign [$other getAvgXY] found x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($units)}
}

proc clock_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# SRAM pin arrival and slew
proc clock_measure {clock_iterm} {
    estimate_parasitics -placement
    set pin [get_pins "[[$clock_iterm getInst] getName]/[[$clock_iterm getMTerm] getName]"]
    list [get_property $pin arrival_max_rise] [get_property $pin slew_max]
}

# SRAM leaf buffer, optional repeater
proc clock_beside {clock_iterm driver masters} {
    set block [ord::get_db_block]
    set leaf_buffer [$driver getInst]
    set source [[$leaf_buffer findITerm A] getNet]
    set location [$leaf_buffer getLocation]
    set created {}
    foreach master $masters {
        set name [$leaf_buffer getName]_sram[llength $created]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create $block [regsub {^clkbuf} $name clknet]]
        $net setSigType CLOCK
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        set source $net
        lassign [$clock_iterm getAvgXY] found x y
        set location [list $x $y]
        lappend created $buffer
    }
    $clock_iterm connect $source
    return $created
}

proc clock_undo_beside {clock_iterm buffers} {
    $clock_iterm disconnect
    foreach buffer $buffers {
        set net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# Run after setup repair, which still sizes the tree's buffers.
proc clock_sram_leaves {} {
    global fanout_limit leaf_slew reach beside_masters
    set block [ord::get_db_block]
    set srams {}
    foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend srams $inst } }
    set moved_to_leaf 0
    set moved_beside 0
    set removed 0
    foreach inst $srams {
        foreach clock_iterm [$inst getITerms] {
            if {[[$clock_iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
            set pin_name "[$inst getName]/[[$clock_iterm getMTerm] getName]"
            set neighbours [flow_sram_neighbours [get_pins $pin_name]]

            # Take leaves only under the SRAM's own clock gate. A leaf of
            # another gate clocks the SRAM when that gate opens (run r05).
            set own_root [clock_root [$clock_iterm getNet]]
            set neighbours [lmap name $neighbours {
                if {[clock_root [[clock_iterm $name] getNet]] ne $own_root} continue
                set name
            }]
            if {![llength $neighbours]} continue

            # Remove the old branch first, because its load on the gate
            # delays the registers.
            set own_net [$clock_iterm getNet]
            $clock_iterm disconnect
            incr removed [clock_prune $own_net]
            estimate_parasitics -placement

            # Leaves and middle arrival
            set leaves {}
            set arrivals {}
            foreach name $neighbours {
                set iterm [clock_iterm $name]
                lappend arrivals [clock_arrival $iterm]
                set net [$iterm getNet]
                if {[dict exists $leaves [$net getName]]} continue
                set driver [clock_driver $net]
                if {$driver eq ""} continue
                set sinks [clock_loads $net]
                set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {clock_arrival $sink}]] / [llength $sinks]}]
                dict set leaves [$net getName] [list $net $driver [clock_distance $driver $clock_iterm] $mean]
            }
            set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]

            # Candidate leaves
            set near {}
            foreach leaf [dict values $leaves] {
                lassign $leaf net driver distance mean
                if {$distance <= $reach} { lappend near [list [expr {abs($mean - $middle)}] {*}$leaf] }
            }
            if {[llength $near]} {
                set near [lmap item [lsort -real -index 0 $near] {lrange $item 1 end}]
            } else {
                set near [lsort -real -index 2 [dict values $leaves]]
            }

            # Time every way of wiring the pin. The chosen buffer is kept from
            # the repairs, which would otherwise size it for hold into the SRAM.
            set ways {}
            foreach leaf [lrange $near 0 3] {
                lassign $leaf net driver distance mean
                if {[llength [clock_loads $net]] < $fanout_limit} {
                    $clock_iterm connect $net
                    lassign [clock_measure $clock_iterm] arrival slew
                    lappend ways [list [expr {abs($arrival - $middle)}] $slew $arrival join $net $distance]
                    $clock_iterm disconnect
                }
                set parent [[$driver getInst] findITerm A]
                if {$parent eq "NULL" || [$parent getNet] eq "NULL"} continue
                if {[llength [clock_loads [$parent getNet]]] >= $fanout_limit} continue
                foreach masters $beside_masters {
                    set buffers [clock_beside $clock_iterm $driver $masters]
                    lassign [clock_measure $clock_iterm] arrival slew
                    lappend ways [list [expr {abs($arrival - $middle)}] $slew $arrival beside $driver $distance $masters]
                    clock_undo_beside $clock_iterm $buffers
                }
            }
            set fitting [lmap way $ways { if {[lindex $way 1] > $leaf_slew} continue; set way }]
            if {![llength $fitting]} { set fitting $ways }
            if {![llength $fitting]} { error "clock: $pin_name has no leaf of its registers to join" }
            lassign [lindex [lsort -real -index 0 $fitting] 0] gap slew arrival how target distance masters
            if {$how eq "join"} {
                $clock_iterm connect $target
                incr moved_to_leaf
                set label "joins [$target getName]"
            } else {
                set buffers [clock_beside $clock_iterm $target $masters]
                set_dont_touch [get_cells [lmap buffer $buffers {$buffer getName}]]
                incr moved_beside
                set label "gets [join $masters { and }] beside [[$target getNet] getName]"
            }
            set_dont_touch [get_cells [[[clock_driver [$clock_iterm getNet]] getInst] getName]]
            puts [format "clock: %s %s, %.0f um, at %.3f ns, middle %.3f ns, slew %.3f ns" \
                $pin_name $label $distance $arrival $middle $slew]
        }
    }
    puts "clock: $moved_to_leaf SRAM clock pins joined a register leaf, $moved_beside got a leaf buffer beside one, $removed buffers of their old branches removed"
}

# --------------------------------------------------------------------------
# Upper trees
# --------------------------------------------------------------------------
# Above its leaves and clock gates the tree builder chains repeaters, and
# each link is one more trunk with two pins to land on Metal4. That part is
# replaced by a planned tree. Each leaf buffer and gate gets a depth from
# the delay below it, so that a gate with a deep tree of its own is driven
# from nearer the root and an ungated leaf from farther down. The sinks of
# the deepest level are split by place into groups of at most 8, with a
# buffer at the middle of each group. These buffers join the sinks of the
# next level up, and so on to the root. A strong buffer 10 um inside the
# port drives the long wire to the root.
set level_delay  0.15
set plan_rounds  8
set plan_masters {sinks sg13g2_buf_8 buffers sg13g2_buf_16 port sg13g2_buf_16}

proc clock_is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc clock_is_gate {inst} {
    string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc clock_drives_tree {net} {
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[clock_is_buffer $inst] || [clock_is_gate $inst]} { return 1 }
    }
    return 0
}

# Buffers of the upper tree below a net
proc clock_upper_buffers {net} {
    set found {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {![clock_is_buffer $inst]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || ![clock_drives_tree $output]} continue
        lappend found $inst {*}[clock_upper_buffers $output]
    }
    return $found
}

# Register and SRAM clock pins below an input pin of the tree
proc clock_registers {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || (![clock_is_buffer $inst] && ![clock_is_gate $inst])} { return [list $iterm] }
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [clock_loads [$output getNet]] { lappend found {*}[clock_registers $load] }
    }
    return $found
}

# Delay from a sink's input to the mean arrival at its registers
proc clock_delay_below {iterm} {
    set arrivals [lmap register [clock_registers $iterm] {
        set arrival [clock_arrival $register]
        if {$arrival eq ""} continue
        set arrival
    }]
    if {![llength $arrivals]} { return 0.0 }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [clock_arrival $iterm]}
}

# Groups of at most LIMIT items {x y iterm}, split at the median of the
# longer side
proc clock_groups {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {([llength $sorted] + 1) / 2}]
    concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [clock_groups [lrange $sorted $half end] $limit]
}

# One buffer at the middle of ITEMS, driving their pins
proc clock_plan_buffer {name items} {
    global plan_masters
    set block [ord::get_db_block]
    set master [dict get $plan_masters sinks]
    foreach item $items {
        if {[string match clkbuf_plan_* [[[lindex $item 2] getInst] getName]]} { set master [dict get $plan_masters buffers] }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / double([llength $items]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_plan_$name]
    set net [odb::dbNet_create $block clknet_plan_$name]
    $net setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm X] connect $net
    foreach item $items { [lindex $item 2] connect $net }
    return [list $x $y [$inst findITerm A]]
}

proc clock_at_depth {by_depth depth} {
    if {[dict exists $by_depth $depth]} { return [dict get $by_depth $depth] }
    return {}
}

# Tree from the root net down to SINKS {x y iterm depth}. A level that
# would hold one buffer alone is left out, so that no buffer drives a
# single buffer.
proc clock_plan_build {port root_net sinks} {
    global fanout_limit
    set by_depth {}
    foreach sink $sinks { dict lappend by_depth [lindex $sink 3] [lrange $sink 0 2] }
    set depth [tcl::mathfunc::max {*}[dict keys $by_depth]]
    set items {}
    set created {}
    while {$depth > 0} {
        set items [concat $items [clock_at_depth $by_depth $depth]]
        if {[llength $items] > 1} {
            set drivers {}
            foreach group [clock_groups $items $fanout_limit] {
                lappend drivers [clock_plan_buffer ${port}_${depth}_[llength $drivers] $group]
            }
            lappend created {*}[lmap driver $drivers {[lindex $driver 2] getInst}]
            set items $drivers
        }
        incr depth -1
    }
    set items [concat $items [clock_at_depth $by_depth 0]]
    while {[llength $items] > $fanout_limit} {
        set drivers {}
        foreach group [clock_groups $items $fanout_limit] {
            lappend drivers [clock_plan_buffer ${port}_top[llength $created]_[llength $drivers] $group]
        }
        lappend created {*}[lmap driver $drivers {[lindex $driver 2] getInst}]
        set items $drivers
    }
    set root [clock_plan_buffer ${port}_root $items]
    lappend created [[lindex $root 2] getInst]
    [lindex $root 2] connect $root_net
    return $created
}

proc clock_plan_remove {created} {
    foreach inst $created {
        set output [[$inst findITerm X] getNet]
        foreach iterm [clock_loads $output] { $iterm disconnect }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

# Mean register arrival below each sink, and their spread
proc clock_plan_arrivals {sinks} {
    estimate_parasitics -placement
    set means [lmap sink $sinks {
        set arrivals [lmap register [clock_registers [lindex $sink 2]] {
            set arrival [clock_arrival $register]
            if {$arrival eq ""} continue
            set arrival
        }]
        expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : ""}
    }]
    set known [lsort -real [lmap mean $means {if {$mean eq ""} continue; set mean}]]
    list $means [lindex $known [expr {[llength $known] / 2}]] [expr {[lindex $known end] - [lindex $known 0]}]
}

proc clock_plan_tree {port} {
    global level_delay plan_masters plan_rounds
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]

    # Sinks of the upper tree with the delay below each, and the builder's
    # buffers above them
    set upper [clock_upper_buffers $port_net]
    set nets [concat [list $port_net] [lmap inst $upper {[$inst findITerm X] getNet}]]
    set sinks {}
    set dummies {}
    estimate_parasitics -placement
    foreach net $nets {
        foreach iterm [clock_loads $net] {
            set inst [$iterm getInst]
            if {$inst in $upper} continue
            if {[clock_is_buffer $inst] && ([[$inst findITerm X] getNet] eq "NULL"
                    || ![llength [clock_loads [[$inst findITerm X] getNet]]])} {
                lappend dummies $inst
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y $iterm [clock_delay_below $iterm]]
        }
    }
    set deepest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 3}]]
    foreach item $sinks { [lindex $item 2] disconnect }
    foreach inst [concat $upper $dummies] {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }

    # Port buffer
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {[[$block getCoreArea] xMin] + round(10.0 * $units)}]
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $plan_masters port]] clkbuf_port_$port]
    set root_net [odb::dbNet_create $block clknet_port_$port]
    $root_net setSigType CLOCK
    $port_buffer setLocation $x $pin_y
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm X] connect $root_net

    # A first depth from the delay below each sink, then rounds that move
    # each early sink one depth down and each late one up, keeping the
    # round with the least spread
    set sinks [lmap sink $sinks {
        lreplace $sink 3 3 [expr {round(($deepest - [lindex $sink 3]) / $level_delay)}]
    }]
    set best {}
    for {set round 0} {$round < $plan_rounds} {incr round} {
        set created [clock_plan_build $port $root_net $sinks]
        lassign [clock_plan_arrivals $sinks] means middle spread
        puts [format "clock: %s round %d, %d buffers, spread %.3f ns over the sinks' registers" $port $round \
            [llength $created] $spread]
        if {![llength $best] || $spread < [lindex $best 1]} { set best [list $sinks $spread] }
        clock_plan_remove $created
        set sinks [lmap sink $sinks mean $means {
            if {$mean eq "" || abs($mean - $middle) < 0.75 * $level_delay} { set sink } else {
                lreplace $sink 3 3 [expr {max(0, [lindex $sink 3] + ($mean < $middle ? 1 : -1))}]
            }
        }]
    }
    set created [clock_plan_build $port $root_net [lindex $best 0]]
    puts [format "clock: %s planned tree of %d buffers for %d leaf buffers and gates, spread %.3f ns,\
        %d buffers of the builder and %d dummy loads removed" $port [llength $created] [llength $sinks] \
        [lindex $best 1] [llength $upper] [llength $dummies]]
}

# --------------------------------------------------------------------------
# Buffers between two trunks
# --------------------------------------------------------------------------
# A buffer whose input and output are both trunks needs two rule-width
# landings on Metal4. The input and output pins of sg13g2_buf_1 and
# sg13g2_buf_2 lie under 1 um apart, so such buffers become sg13g2_buf_4.
proc clock_size_trunk_buffers {} {
    set trunks {}
    foreach item [flow_clock_nets] {
        lassign $item net trunk
        if {$trunk} { dict set trunks [$net getName] 1 }
    }
    set sized 0
    foreach inst [flow_trunk_cells] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_buf_1 sg13g2_buf_2} || [$inst isDoNotTouch]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL"} continue
        if {![dict exists $trunks [$input getName]] || ![dict exists $trunks [$output getName]]} continue
        replace_cell [get_cells [$inst getName]] sg13g2_buf_4
        incr sized
    }
    puts "clock: $sized buffers between two trunks sized up to sg13g2_buf_4"
}

# --------------------------------------------------------------------------
# Upper trees of every clock
# --------------------------------------------------------------------------
# Arrivals below the sinks need the built trees' delays.
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    clock_plan_tree [get_full_name [get_property $clock sources]]
}
unset_propagated_clock [all_clocks]
