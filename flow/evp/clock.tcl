# ==========================================================================
# clock.tcl: evp clock trees and SRAM clock leaves
# ==========================================================================

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------
# Leaves take 7 sinks so that any leaf can take an SRAM clock pin as the
# eighth under the kit's fanout limit of 8. Their 0.30 ns slew target keeps
# 0.05 ns of the limit for routing.
set fanout_limit 8
set leaf_sinks   7
set leaf_slew    0.30
set tree_skew    0.30
set tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Where the configuration names the cells above the leaf buffers, the tree
# is balanced with them rather than sized up to them afterwards.
set tree_options {}
if {[info exists ::design(clock_trunk_buffers)]} {
    lappend tree_options -tree_buf $::design(clock_trunk_buffers) -sink_clustering_buffer $tree_buffers
}
clock_tree_synthesis -sink_clustering_size $leaf_sinks -max_slew $leaf_slew -max_skew $tree_skew \
    -apply_ndr none -buf_list $tree_buffers {*}$tree_options
report_cts -out_file $::flow(reports)/3_cts_tree.rpt

# A one-level tree can leave its port over the fanout limit (clk_apb, 13),
# so such a net is split by place into groups of 8.
proc clock_split_wide_nets {limit} {
    foreach item [flow_clock_nets] {
        lassign $item net trunk
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $y $x "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        if {[llength $loads] <= $limit} continue
        set loads [lsort -real -index 0 $loads]
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [lmap member $members {lindex $member 2}]] \
                -buffer_name clkbuf_split_[$net getName]_$group -net_name clknet_split_[$net getName]_$group
        }
        puts "clock: [$net getName] with [llength $loads] loads split into $groups groups"
    }
}
clock_split_wide_nets $fanout_limit

# The root buffer lands near the middle of the sinks, so a strong buffer is
# put 10 um inside each clock port to drive the long wire from the edge.
proc clock_port_buffers {} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach clock [all_clocks] {
        set port [get_full_name [get_property $clock sources]]
        set bterm [[ord::get_db_block] findBTerm $port]
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        set x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($units) + 10.0}]
        set y [expr {$pin_y / double($units)}]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [get_ports $port]] \
            -location [list $x $y] -buffer_name clkbuf_port_$port -net_name clknet_port_$port
    }
}
clock_port_buffers

# A clock gate is a weak driver. Where the tree builder hangs several
# buffers on one gate, they spread over 200 um and its output slew passed
# 0.35 ns, so one strong buffer beside the gate drives them all.
proc clock_gate_root_buffers {limit} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set inserted 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
        if {$loads <= $limit} continue
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name clkbuf_gate_$inserted -net_name clknet_gate_$inserted
        incr inserted
    }
    puts "clock: $inserted clock gates with more than $limit buffers get one root buffer"
}
clock_gate_root_buffers 1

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
# Spare flops
# --------------------------------------------------------------------------
# Domain of a leaf net reached from its port through buffers and inverters
# alone, or nothing where a clock gate drives it
proc clock_ungated_domain {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [clock_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# The tree builder gives spare flops far from other registers leaves of
# their own. Each spare flop moves to the nearest ungated leaf of its domain
# that has room under the fanout limit, where that leaf's buffer is at
# least 10 um nearer and within the reach of a leaf, and emptied branches
# are removed. A longer branch broke the clock-path slew (run r20).
proc clock_spare_leaves {limit reach} {
    set leaves {}
    foreach item [flow_clock_nets] {
        lassign $item net trunk
        if {$trunk} continue
        set driver [clock_driver $net]
        if {$driver eq ""} continue
        set domain [clock_ungated_domain $net]
        if {$domain ne ""} { lappend leaves [list $net $driver $domain] }
    }
    set moved 0
    set emptied {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_.*_flop_(clk_[a-z]+)_} [$inst getName] -> domain]} continue
        set clock_pin [$inst findITerm CLK]
        set current [$clock_pin getNet]
        set current_driver [clock_driver $current]
        set best ""
        set best_distance [expr {$current_driver eq "" ? 1e9 : [clock_distance $clock_pin $current_driver] - 10.0}]
        foreach leaf $leaves {
            lassign $leaf net driver leaf_domain
            if {$leaf_domain ne $domain || $net eq $current || [llength [clock_loads $net]] >= $limit} continue
            set distance [clock_distance $clock_pin $driver]
            if {$distance < $best_distance && $distance <= $reach} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} continue
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
        if {![llength [clock_loads $current]]} { lappend emptied $current }
    }
    set removed 0
    foreach net $emptied { incr removed [clock_prune $net] }
    puts "clock: $moved spare flops moved to a nearer ungated leaf, $removed buffers of emptied branches removed"
}
