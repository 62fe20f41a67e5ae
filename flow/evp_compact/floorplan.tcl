# ==========================================================================
# floorplan.tcl: evp_compact outline, macros, pins and keep-outs
# ==========================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set site_name CoreSite
foreach lib [$db getLibs] { if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] } }
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]
proc microns {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }

# --------------------------------------------------------------------------
# Macros by master and instance name
# --------------------------------------------------------------------------
set bank_master RM_IHPSG13_1P_256x32_c2_bm_bist
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
array unset bank
array unset fifo
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $bank_master && [regexp {g_bank\\?\[([0-7])\\?\]} $name -> number]} {
        set bank($number) $inst
    } elseif {$master eq $fifo_master && [regexp {sram_(low|high)} $name -> half]} {
        set fifo($half) $inst
    }
}
if {[array size bank] != 8 || [array size fifo] != 2} {
    error "floorplan: found banks [lsort [array names bank]] and FIFO halves [array names fifo], expected 0..7 and low, high"
}

# --------------------------------------------------------------------------
# Frozen outline
# --------------------------------------------------------------------------
# The outline, band heights, macro origins and pin rows were derived at 60%
# from the release netlist (make outline) and are fixed values. The
# floorplan stops when the netlist would start above 60% of the frozen core,
# to the nearest percent.
source flow/evp_compact/outline.tcl
set ring_margin  30.0

# Plan sizes that the fixed origins keep, read by the floorplan check
set aspect       1.6
set bank_gap     30.0

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $::design(scan_twins) [$master getName]]} {
        set twin [$db findMaster [dict get $::design(scan_twins) [$master getName]]]
        set scan_growth [expr {$scan_growth + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
        incr flops
    }
}
set sites       $frozen_sites
set rows        $frozen_rows
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set needed      [expr {$cell_area + $scan_growth + $macro_area}]
set start_utilization [expr {100.0 * $needed / ($core_width * $core_height)}]

puts "floorplan: standard cells          [format %10.0f $cell_area] um2"
puts "floorplan: scan swap of $flops flops [format %10.0f $scan_growth] um2"
puts "floorplan: macros                  [format %10.0f $macro_area] um2"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um ($sites sites x $rows rows, frozen)"
puts "floorplan: starting utilization    [format %10.2f $start_utilization] %"
if {round($start_utilization) > round(100.0 * $utilization)} {
    error "floorplan: the netlist needs [format %.2f $start_utilization]% of the frozen core, over [expr {round(100.0 * $utilization)}]%"
}

# --------------------------------------------------------------------------
# Keep-out size
# --------------------------------------------------------------------------
set halo 10.0

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $ring_margin

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks

set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
foreach found $die_box frozen $frozen_die {
    if {abs($found - $frozen) > 0.001} { error "floorplan: die $die_box, frozen $frozen_die" }
}

# --------------------------------------------------------------------------
# Macro placement
# --------------------------------------------------------------------------
# Manufacturing grid
proc on_grid {value step} { expr {round($value / $step) * $step} }
proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [on_grid $x 0.005] [on_grid $y 0.005]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Fixed origins: FIFO memories in the north corners, banks in two rows by z
# parity under them, the lower row flipped to face its pins south
foreach {kind key x y orient} $macro_origins {
    place_at [set ${kind}($key)] $x $y $orient
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------
# Rows stop 2.5 um short of an SRAM pin edge, because rule NW.b1 needs
# 2.42 um there (run r03). Row pieces under 20 um are dropped.
set pin_edge_gap 2.5
cut_rows -halo_width_x $halo -halo_width_y $pin_edge_gap -row_min_width 20.0

proc keep_out {x1 y1 x2 y2} {
    set core [[ord::get_db_block] getCoreArea]
    set x1 [expr {max($x1, [microns [$core xMin]])}]
    set y1 [expr {max($y1, [microns [$core yMin]])}]
    set x2 [expr {min($x2, [microns [$core xMax]])}]
    set y2 [expr {min($y2, [microns [$core yMax]])}]
    if {$x2 > $x1 && $y2 > $y1} { create_blockage -region [list $x1 $y1 $x2 $y2] }
}

foreach inst [concat [lmap number {0 1 2 3 4 5 6 7} {set bank($number)}] $fifo(low) $fifo(high)] {
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set y1 [microns [$box yMin]]
    set x2 [microns [$box xMax]]
    set y2 [microns [$box yMax]]
    keep_out [expr {$x1 - $halo}] $y1 $x1 $y2
    keep_out $x2 $y1 [expr {$x2 + $halo}] $y2
    if {[$inst getOrient] eq "MX"} {
        keep_out [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] $y1
    } else {
        keep_out [expr {$x1 - $halo}] $y2 [expr {$x2 + $halo}] [expr {$y2 + $halo}]
    }
}

puts "floorplan: [llength [$block getRows]] row pieces after the cuts"

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
proc place_row {ports layer edge from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set count [llength $ports]
    set pitch [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        if {$port eq "-"} {
            incr index
            continue
        }
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            south { set location [list $along [microns [$die yMin]]] }
            north { set location [list $along [microns [$die yMax]]] }
            west  { set location [list [microns [$die xMin]] $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
proc bits {name first last} {
    set step [expr {$first <= $last ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$name\[$bit\]" }
    return $names
}

# Pin rows as fixed

# Digitizer, south edge
set digitizer [concat [bits dig_data 0 95] [bits dig_timestamp 0 23] \
    dig_first dig_valid dig_ready [bits dig_data 96 191]]
place_row $digitizer Metal2 south {*}$south_row

# Serializer, north edge
set serializer [concat ser_ready ser_valid [bits ser_data 0 63]]
place_row $serializer Metal2 north {*}$north_row

# West edge, south to north. Each clock port has an empty slot on both
# sides, so that its trunk keeps the rule's spacing from the next port.
set west [concat [bits scan_in 0 15] [bits scan_out 0 15] scan_en scan_mode \
    rst_core_n rst_link_n rst_apb_n - clk_core - clk_link - clk_apb - \
    apb_psel apb_penable apb_pwrite [bits apb_paddr 0 13] [bits apb_pwdata 0 31] \
    [bits apb_prdata 0 31] apb_pready apb_pslverr]
place_row $west Metal3 west {*}$west_row

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no place" }
    incr placed
}
puts "floorplan: $placed ports placed"
