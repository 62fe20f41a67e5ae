# ==========================================================================
# synth.tcl: gatesyn synthesis of evp_top
# ==========================================================================

lassign $argv out_dir lanes
set sources [lrange $argv 2 end]
set units_only [expr {[lindex $sources 0] eq "-units"}]
if {$units_only} { set sources [lrange $sources 1 end] }
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

set_thread_count 8

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# Slow cells first to set units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Cells kept from mapping
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dl* sg13g2_sighold sg13g2_antennanp sg13g2_ebufn*}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
read_rtl -top evp_top -parameter LANES=$lanes {*}$sources

# Registers kept for equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$units_only} { set_keep_hierarchy -all }

read_sdc -read_dir /opt/signoff constraints/evp_func.sdc

# Instantiated clock gates kept
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

# Reset bypass muxes kept
set_dont_touch [get_cells -filter "ref_name == sg13g2_mux2_1" *]

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
if {$units_only} {
    synthesize
    report_cell_usage > $out_dir/units.rpt

    # Cell counts per unit
    set channel [open $out_dir/units.rpt]
    set module ""
    array set cells {}
    array set registers {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^=== (\S+) ===} $line -> name]} {
            regsub -all {__[0-9a-f]+|\$v?[0-9]+} $name {} module
            if {![info exists cells($module)]} { set cells($module) 0; set registers($module) 0 }
            continue
        }
        if {$module eq "" || ![regexp {^\s+([0-9]+)\s+[0-9.]+\s+(sg13g2_\S+)} $line -> count cell]} continue
        if {[regexp {^sg13g2_(buf|tie)} $cell]} continue
        incr cells($module) $count
        if {[regexp {^sg13g2_s?df} $cell]} { incr registers($module) $count }
    }
    close $channel
    set out [open $out_dir/units.tsv w]
    puts $out "module\tcells\tregisters"
    foreach module [lsort [array names cells]] { puts $out "$module\t$cells($module)\t$registers($module)" }
    close $out
} else {
    synthesize -stages $out_dir/stages

    report_results > $out_dir/results.rpt
    report_cell_usage > $out_dir/cells.rpt
    write_register_record $out_dir/registers.tsv
    write_netlist $out_dir/evp.v
}
