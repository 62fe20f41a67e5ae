# ==========================================================================
# read_back.tcl: netlist view and optional SDC view in the timer
# ==========================================================================

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
puts "read_back: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

if {$::env(CHECK_SDC) ne ""} {
    read_sdc $::env(CHECK_SDC)
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    puts "read_back: [llength $clocks] clocks ([join $clocks {, }]) from $::env(CHECK_SDC)"
}
puts "read_back: done"
