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

# Downsizing leaves 0.954 ns of setup slack on every path it touches, the
# plain spare class's floor: the metal-only stage's margin of 0.42 ns and a
# repeater hop's own delay and detour (physical specification, section 11.2).
set ::design(downsize_floor) 0.954

# --------------------------------------------------------------------------
# Trunk stage
# --------------------------------------------------------------------------
# Nets that the trunk stage routes again are repaired for slew and load,
# because it lengthens about 2,100 nets, u_correct.g_plane[0].g_row[0].row_q[2]
# from 416 um to 946 um (0.99 ns of slew at sign-off, run r30).
set ::design(trunk_repair) 1

# --------------------------------------------------------------------------
# Register-file region
# --------------------------------------------------------------------------
# Registers of the APB crossing, the write decode and the counters. The
# command data (u_regs.command_wdata) stays free, because it loads the tables
# across the core. The command address and the answer register
# (u_regs.command_addr, u_regs.cdc_regs_rdata) stay free too, because every
# table read runs from the one through a table's read multiplexer to the
# other. With both in the region, such a path ran about 1.2 mm east to the
# calibration table and back and missed setup by 0.15 ns.
#
# With this list the region holds 229 registers and 606 gates (20,160 um2) in
# a 200.8 um square at (30.24, 511.93). Its layout met setup (+0.436 ns) and
# hold (+0.106 ns) at sign-off, and global route left 117 gcell edges over
# the adjusted capacity by 118 tracks against 211 edges and 281 tracks
# without the region. It still failed the data slew limit at 9 pins (1.094
# ns) in the correction unit, where the trunk stage rerouted the net of
# u_correct.g_plane[1].g_row[0].row_q[13] from 354 um to 984 um and nothing
# repaired it, so the region stays off until that stage repairs its detours.
set ::design(region_registers) {
    u_apb.*
    u_regs.cdc_regs_ready* u_regs.cdc_regs_ack*  u_regs.cdc_regs_error*
    u_regs.u_sync_*        u_regs.state*         u_regs.command_write*
    u_regs.gain_write*     u_regs.cal_write*     u_regs.grid_req*
    u_regs.enable*         u_regs.dropped*
    u_regs.events_*        u_regs.records_*      u_regs.frame_*
}

# Tables whose read multiplexers stay out of the region
set ::design(region_tables) {
    g_lane*.u_lane.g_entry*.entry*
    u_depth.g_breakpoint*_q*
    u_correct.g_bank*.capture_q*
}

set ::design(region_density) 0.50
set ::design(region_halo)    10.0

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

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# Metal-only setup margin, measured sg13g2_buf_2 repeater hop, farthest gate
# from its group centre, what legalization moves a cell, and the share of a
# tile's cells that may have less slack than its grid class assumes
# (physical specification, section 11)
set ::design(spare_margin)         0.42
set ::design(spare_hop)            130.0
set ::design(spare_spread)         6.0
set ::design(spare_legalization)   5.0
set ::design(spare_slack_quantile) 0.10

# Area budget: the target share of the final cell area less 0.05 points for
# the cells that only spares load, the growth of the cell area from the
# spare step to the final layout (1.086 in release 1.5), and the groups that
# the coverage step adds (10 in release 1.5)
set ::design(spare_area_share)      0.0295
set ::design(spare_area_growth)     1.08
set ::design(spare_coverage_groups) 10

# Type, cell and count of the gates in every group, in placement order
set ::design(spare_gates) {
    buf   sg13g2_buf_2         2
    nand2 sg13g2_nand2_1       1
    dly   sg13g2_dlygate4sd3_1 0
}
set ::design(spare_flop) sg13g2_sdfrbp_1

# Flops by kind of group. Channel groups get a delay cell, because hold
# fixes into the banks need 0.49 ns there.
set ::design(spare_kinds) {
    plain        {}
    channel      {}
    core         {clk_core}
    channel_core {clk_core}
    apb          {clk_core clk_core}
    control      {clk_link clk_link}
}
set ::design(spare_extra_delay) {channel channel_core}

# Loads on each spare tie cell, and the farthest pin that it may tie. One
# load a tie keeps every other tie whole when a change takes an input. The
# flop's tiehi stands two cells from its RESET_B, which sets the distance.
set ::design(spare_tie_fanout)   1
set ::design(spare_tie_distance) 12.0

# Spare flop power with its leaf share at the workload, the budget, and the
# range of plain groups per clk_core flop
set ::design(spare_flop_uw)     {clk_core 7.6 clk_link 5.5 clk_apb 2.7}
set ::design(spare_power_uw)    600.0
set ::design(spare_flop_groups) {6 8}

# Crossing tiles by the registers that mark them, and the kind of their
# receiving pair
set ::design(spare_crossings) {
    apb_crossing {apb     {u_apb.* u_regs.cdc_* u_regs.u_sync_*}}
    fifo_control {control {u_out_fifo.*pointer* u_out_fifo.u_sync_* u_out_fifo.cdc_* u_out_fifo.*_state*
                           u_out_fifo.fifo_fill* u_out_fifo.*_pending* u_out_fifo.occupied*}}
}
