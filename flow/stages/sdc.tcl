# ==========================================================================
# sdc.tcl: constraints of one mode on the final layout
# ==========================================================================

source flow/lib.tcl

flow_read_libraries
flow_read_stage 6_final

# Port budgets are written against the final tree's mean arrival, so the
# view holds each reference pin by name and needs no helper to be read.
set mode $::env(FLOW_MODE)
set ::design(sdc) constraints/$::flow(block)_$mode.sdc
set ::clock_tree_built 1
flow_read_constraints
set sdc $::env(FLOW_VIEWS)/$::flow(block)_$mode.sdc
write_sdc -digits 6 $sdc.raw

# --------------------------------------------------------------------------
# Driving cells at every corner
# --------------------------------------------------------------------------
# The writer names the slow library in each set_driving_cell, which a
# session of another corner lacks. The option is dropped so that the cell is
# found in whichever library is loaded.
set in [open $sdc.raw]
set text [read $in]
close $in
set dropped [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text]
set out [open $sdc w]
puts -nonewline $out $text
close $out
file delete $sdc.raw
puts "sdc: $sdc, $dropped driving cells without a library"
