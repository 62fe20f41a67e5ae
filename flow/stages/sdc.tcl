# ==========================================================================
# sdc.tcl: constraints of one mode on the final layout
# ==========================================================================

source flow/lib.tcl

flow_read_libraries
flow_read_stage 6_final

# Reference pins by name
set mode $::env(FLOW_MODE)
set ::design(sdc) constraints/$::flow(block)_$mode.sdc
set ::clock_tree_built 1
flow_read_constraints
set sdc $::env(FLOW_VIEWS)/$::flow(block)_$mode.sdc
write_sdc -digits 6 $sdc.raw

# --------------------------------------------------------------------------
# Driving cells at every corner
# --------------------------------------------------------------------------
# The library name is dropped from set_driving_cell, so that the view reads
# at any corner.
set in [open $sdc.raw]
set text [read $in]
close $in
set dropped [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text]
set out [open $sdc w]
puts -nonewline $out $text
close $out
file delete $sdc.raw
puts "sdc: $sdc, $dropped driving cells without a library"
