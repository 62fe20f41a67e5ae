# ==========================================================================
# floorplan.tcl: evp outline, macros, pins and keep-outs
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
set bank_width  [microns [[$bank(0) getMaster] getWidth]]
set bank_height [microns [[$bank(0) getMaster] getHeight]]
set fifo_width  [microns [[$fifo(low) getMaster] getWidth]]
set fifo_height [microns [[$fifo(low) getMaster] getHeight]]

# --------------------------------------------------------------------------
# Core size from the synthesized area
# --------------------------------------------------------------------------
# 52% utilization, 1.6:1 core
set utilization 0.52
set aspect      1.6
set ring_margin 30.0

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
set core_area   [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set sites       [expr {int(round(sqrt($core_area * $aspect) / $site_width))}]
set rows        [expr {int(round($core_area / ($sites * $site_width) / $row_height))}]

# A netlist that derives another outline is reported and still gets the
# outline frozen with the RTL.
set frozen_sites 4522
set frozen_rows  359
if {$sites != $frozen_sites || $rows != $frozen_rows} {
    puts "floorplan: derived $sites sites x $rows rows, frozen $frozen_sites x $frozen_rows kept"
}
set sites       $frozen_sites
set rows        $frozen_rows
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

puts "floorplan: standard cells          [format %10.0f $cell_area] um2"
puts "floorplan: scan swap of $flops flops [format %10.0f $scan_growth] um2"
puts "floorplan: macros                  [format %10.0f $macro_area] um2"
puts "floorplan: core at [expr {int($utilization * 100)}]%            [format %10.0f $core_area] um2"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um ($sites sites x $rows rows, aspect [format %.3f [expr {$core_width / $core_height}]])"

# --------------------------------------------------------------------------
# Band and bank geometry
# --------------------------------------------------------------------------
set halo           10.0
set bank_gap       30.0
set bank_channel   200.0
set fifo_channel   80.0
set bank_row_width [expr {4 * $bank_width + 3 * $bank_gap}]

# Bands from the north edge down
set fifo_band       [expr {$fifo_height + $fifo_channel}]
set correction_band [expr {$halo + 2 * $bank_height + $bank_channel + $halo}]
set logic_bands     [expr {$core_height - $fifo_band - $correction_band}]
set lanes_band      [expr {$logic_bands * 250.0 / 570.0}]
set moments_band    [expr {$logic_bands - $lanes_band}]

if {$bank_row_width + 2 * $halo > $core_width} {
    error "floorplan: a bank row needs [format %.2f [expr {$bank_row_width + 2 * $halo}]] um, the core is [format %.2f $core_width] um wide"
}
if {2 * $fifo_width + 2 * $halo > $core_width} {
    error "floorplan: the FIFO memories do not fit side by side"
}
if {$lanes_band < 150.0 || $moments_band < 190.0} {
    error "floorplan: logic bands of [format %.0f $lanes_band] and [format %.0f $moments_band] um are too low"
}
puts "floorplan: bands south to north [format %.1f $lanes_band], [format %.1f $moments_band], [format %.1f $correction_band], [format %.1f $fifo_band] um"
puts "floorplan: bank row [format %.2f $bank_row_width] um, FIFO gap [format %.2f [expr {$core_width - 2 * $fifo_width}]] um"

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

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_right [microns [$core xMax]]

# --------------------------------------------------------------------------
# Macro placement
# --------------------------------------------------------------------------
# Manufacturing grid
proc on_grid {value step} { expr {round($value / $step) * $step} }
proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [on_grid $x 0.005] [on_grid $y 0.005]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# FIFO memories, north corners
set fifo_y  [expr {$core_top - $fifo_height}]
set upper_y [expr {$fifo_y - $fifo_channel - $halo - $bank_height}]
set lower_y [expr {$upper_y - $bank_channel - $bank_height}]
place_at $fifo(low)  $core_x $fifo_y R0
place_at $fifo(high) [expr {$core_right - $fifo_width}] $fifo_y R0

# Bank rows by z parity, lower row flipped
set row_x [expr {$core_x + ($core_width - $bank_row_width) / 2.0}]
for {set number 0} {$number < 8} {incr number} {
    set column [expr {$number & 3}]
    set x [expr {$row_x + $column * ($bank_width + $bank_gap)}]
    if {$number < 4} {
        place_at $bank($number) $x $lower_y MX
    } else {
        place_at $bank($number) $x $upper_y R0
    }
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

# Digitizer, south edge
set digitizer [concat [bits dig_data 0 95] [bits dig_timestamp 0 23] \
    dig_first dig_valid dig_ready [bits dig_data 96 191]]
place_row $digitizer Metal2 south $core_x $core_right

# Serializer, north edge
set serializer [concat ser_ready ser_valid [bits ser_data 0 63]]
place_row $serializer Metal2 north [expr {$core_x + $fifo_width + $halo}] [expr {$core_right - $fifo_width - $halo}]

# West edge, south to north. Each clock port has an empty slot on both
# sides, so that its trunk keeps the rule's spacing from the next port.
set west [concat [bits scan_in 0 15] [bits scan_out 0 15] scan_en scan_mode \
    rst_core_n rst_link_n rst_apb_n - clk_core - clk_link - clk_apb - \
    apb_psel apb_penable apb_pwrite [bits apb_paddr 0 13] [bits apb_pwdata 0 31] \
    [bits apb_prdata 0 31] apb_pready apb_pslverr]
place_row $west Metal3 west [expr {$core_y + 20.0}] [expr {$fifo_y - $fifo_channel}]

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no place" }
    incr placed
}
puts "floorplan: $placed ports placed"
