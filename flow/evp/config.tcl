# ==========================================================================
# config.tcl: evp block settings used by every stage
# ==========================================================================

set ::design(top)       evp_top
set ::design(sdc)       constraints/evp_func.sdc
set ::design(sdc_shift) constraints/evp_shift.sdc

# Case-analysis ports
set ::design(held_ports) {scan_mode 0}

# --------------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------------
# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::design(kit_tech_lef) $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set ::design(kit_liberty) [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

set ::design(lef) [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]

set ::design(corners) {slow fast}
set ::design(liberty,slow) [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set ::design(liberty,fast) [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
set ::design(liberty,typ) [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]

# Wire values and extraction
set ::design(wire_rc)   $platform/setRC.tcl
set ::design(rcx_rules) $platform/IHP_rcx_patterns.rules

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------
# Signal layers
set ::design(signal_layers) Metal2-Metal5
set ::design(top_signal_layer) Metal5
set ::design(clock_trunk_layers) Metal4-Metal5

# Leaves stay on Metal2 and Metal3, because leaf wire on Metal4 blocked the
# trunk's via stack at buffer pins (run r09).
set ::design(clock_leaf_layers) Metal2-Metal3

# --------------------------------------------------------------------------
# Repair margins
# --------------------------------------------------------------------------
# Repair 20% inside the limits, because sign-off adds 12% wire capacitance
# at the slow corner.
set ::design(slew_margin) 20

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Plain fillers only, because the kit's decap cells break rule M1.b.
set ::design(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# Scan chains per domain
set ::design(scan_chains) {clk_core 14 clk_link 1 clk_apb 1}
set ::design(scan_twins) {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set ::design(scan_out_gate) sg13g2_and2_1
