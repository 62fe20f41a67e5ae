# ==========================================================================
# pdn.tcl: evp power grid on Metal1, Metal5 and TopMetal1
# ==========================================================================

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
flow_global_connections
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Strap pitch
# --------------------------------------------------------------------------
# The SRAMs set the strap pitch, not the drop: each needs four straps of
# each net above its Metal5 grid.
set supply_v        1.08
set power_mw        250.0
set hot_spot        4.0
set rail_width      0.44
set row_height      3.78
set strap_pitch     98.4
set strap_width     2.2
set budget_share    0.5
set straps_per_sram 4

# Sheet resistance as the kit's technology LEF gives it
set channel [open $::design(kit_tech_lef)]
set tech_text [read $channel]
close $channel
set metal1_sheet ""
set layer ""
foreach line [split $tech_text \n] {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$layer eq "Metal1" && $metal1_sheet eq ""} { regexp {RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> metal1_sheet }
}
if {$metal1_sheet eq ""} { error "grid: no Metal1 sheet resistance in $::design(kit_tech_lef)" }

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set rail_ohm_per_um [expr {$metal1_sheet / $rail_width}]
set amps_per_um [expr {$hot_spot * $power_mw * 1e-3 / $supply_v / $core_area * $row_height}]
set rail_drop [expr {$amps_per_um * $rail_ohm_per_um * $strap_pitch * $strap_pitch / 8.0}]
set allowed [expr {$budget_share * 0.02 * $supply_v}]
puts [format "grid: Metal1 %.4f ohm/um, %.3e A/um of rail, TopMetal1 pitch %.1f um: rail drop %.3f mV of %.1f mV allowed" \
    $rail_ohm_per_um $amps_per_um $strap_pitch [expr {$rail_drop * 1e3}] [expr {$allowed * 1e3}]]
if {$rail_drop > $allowed} { error "grid: the strap pitch of $strap_pitch um exceeds the drop budget" }

set narrowest ""
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ($narrowest eq "" || [$master getWidth] < $narrowest)} { set narrowest [$master getWidth] }
}
set landing [expr {int($narrowest / double($units) / $strap_pitch)}]
puts "grid: [format %.2f [expr {$narrowest / double($units)}]] um of the narrowest SRAM holds $landing straps of each net"
if {$landing < $straps_per_sram} { error "grid: the narrowest SRAM gets $landing TopMetal1 straps of a net, under $straps_per_sram" }

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# Core grid, nothing on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# No Metal5 straps in the core, because a via along a rail would close
# every signal track across it.
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# Memory grids
# --------------------------------------------------------------------------
# SRAM grids on Metal5
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE -halo {10 0 10 0}
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
