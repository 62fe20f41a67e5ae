# ==========================================================================
# scan.tcl: scan flop swap and chain stitching by location
# ==========================================================================

proc scan_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: the design has no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------
# Scan flop swap
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $::design(scan_twins) $name]} continue
        set twin [$db findMaster [dict get $::design(scan_twins) $name]]
        set instance_name [$inst getName]
        set scan [odb::dbInst_create $block $twin "scan_swap_$swapped"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            set target [$scan findITerm $pin]
            if {$target eq "NULL"} { error "scan: $twin has no pin $pin" }
            $target connect $net
        }
        [$scan findITerm SCE] connect $enable
        lassign [$inst getLocation] x y
        $scan setOrient [$inst getOrient]
        $scan setLocation $x $y
        odb::dbInst_destroy $inst
        $scan rename $instance_name
        incr swapped
    }
    set plain 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr plain }
    }
    if {$plain} { error "scan: $plain flops have no scan twin" }
    puts "scan: $swapped flops swapped to scan flops"
}

# --------------------------------------------------------------------------
# Clock domain of a register
# --------------------------------------------------------------------------
# Follows the clock net back through clock gates, buffers and inverters to
# the clock port, whose name is the domain.
proc scan_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        set next ""
        foreach iterm [$source getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK A}} { set next [$iterm getNet] }
        }
        set net $next
    }
    return ""
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------
# A register feeding only one register of its domain stays directly ahead
# of it, so no chain ends on a synchronizer's first stage.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
    }

    # Domains
    array unset domain
    array unset members
    foreach inst $flops {
        set clock [scan_domain $inst]
        if {![dict exists $::design(scan_chains) $clock]} { error "scan: [$inst getName] is clocked from '$clock'" }
        set domain([$inst getName]) $clock
        lappend members($clock) $inst
    }

    # Groups
    array unset next
    array unset taken
    foreach inst $flops {
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set target [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || ![info exists domain([$target getName])]} continue
        if {$domain([$target getName]) ne $domain([$inst getName]) || [info exists taken([$target getName])]} continue
        if {$target eq $inst} continue
        set next([$inst getName]) $target
        set taken([$target getName]) 1
    }

    # Chains per domain
    set share $::design(scan_chains)
    foreach clock [array names members] {
        if {![dict exists $share $clock] || ![dict get $share $clock]} { error "scan: $clock has registers but no chain" }
    }

    set stripe [expr {50.0 * $units}]
    set chain 0
    set report [open $::flow(reports)/scan_chains.rpt w]
    set listing [open $::flow(build)/scan_chains.txt w]
    puts $listing "# chain, domain, registers from scan_in to scan_out"
    puts $report [format "%-6s %-9s %7s  %s" chain domain length "first .. last"]
    set scan_mode [scan_port_net scan_mode]
    set gate_master [[ord::get_db] findMaster $::design(scan_out_gate)]
    foreach clock [dict keys $share] {
        if {![info exists members($clock)]} { error "scan: $clock has a chain but no registers" }

        # Groups of this domain, keyed by the place of their head
        set groups {}
        set seen 0
        foreach inst $members($clock) {
            if {[info exists taken([$inst getName])]} continue
            set group [list $inst]
            while {[info exists next([[lindex $group end] getName])]} { lappend group $next([[lindex $group end] getName]) }
            lassign [$inst getLocation] x y
            set band [expr {int($y / $stripe)}]
            set along [expr {$band % 2 ? -$x : $x}]
            lappend groups [list $band $along $group]
            incr seen [llength $group]
        }
        if {$seen != [llength $members($clock)]} {
            error "scan: [expr {[llength $members($clock)] - $seen}] registers of $clock form a loop of single loads"
        }
        set groups [lsort -integer -index 0 [lsort -real -index 1 $groups]]

        # Cut into chains at group borders
        set count [dict get $share $clock]
        set length [expr {double([llength $members($clock)]) / $count}]
        set order {}
        set filled 0
        set part 0
        foreach item $groups {
            set group [lindex $item 2]
            if {$filled >= ($part + 1) * $length && $part < $count - 1} {
                lappend order $part
                incr part
            }
            lappend order $group
            incr filled [llength $group]
        }
        set cuts {}
        set current {}
        foreach item $order {
            if {[string is integer -strict $item]} { lappend cuts $current; set current {}; continue }
            lappend current {*}$item
        }
        lappend cuts $current

        foreach members_of_chain $cuts {
            set previous [scan_port_net "scan_in\[$chain\]"]
            foreach inst $members_of_chain {
                [$inst findITerm SCD] connect $previous
                set q [$inst findITerm Q]
                if {[$q getNet] eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_q_[incr ::scan_net_count]"]
                    $q connect $net
                }
                set previous [$q getNet]
            }
            set out [scan_port_net "scan_out\[$chain\]"]
            foreach iterm [$out getITerms] {
                if {![$iterm isOutputSignal]} continue
                set old [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach other [$old getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 } }
                if {!$used} { odb::dbInst_destroy $old }
            }
            set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
            [$gate findITerm A] connect $previous
            [$gate findITerm B] connect $scan_mode
            [$gate findITerm X] connect $out
            puts $listing "$chain $clock [join [lmap inst $members_of_chain {$inst getName}] { }]"
            puts $report [format "%-6d %-9s %7d  %s .. %s" $chain $clock [llength $members_of_chain] \
                [[lindex $members_of_chain 0] getName] [[lindex $members_of_chain end] getName]]
            incr chain
        }
    }
    close $report
    close $listing
    puts "scan: [llength $flops] registers in $chain chains, see $::flow(reports)/scan_chains.rpt"
}
