# ==========================================================================
# netlist.tcl: final netlist with and without supply pins
# ==========================================================================

source flow/lib.tcl

flow_read_libraries
flow_read_stage 6_final

# Fillers left out
set views $::env(FLOW_VIEWS)
write_verilog -remove_cells $::design(fill_cells) $views/$::flow(block).v
write_verilog -include_pwr_gnd -remove_cells $::design(fill_cells) $views/$::flow(block)_pg.v
puts "netlist: $views/$::flow(block).v and $views/$::flow(block)_pg.v"
