# ==========================================================================
# model.tcl: Liberty timing model of one corner
# ==========================================================================

source flow/lib.tcl

# This corner's libraries only
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
define_corners $corner
foreach file $::design(liberty,$corner) { read_liberty -corner $corner $file }
flow_read_stage 6_final

set sdc $views/$::flow(block)_func_model.sdc
read_sdc $sdc
read_spef -corner $corner $views/$::flow(block)_$corner.spef
set lib $views/$::flow(block)_$corner.lib
write_timing_model -corner $corner -library_name $::flow(block)_$corner -cell_name $::design(top) $lib.raw

# --------------------------------------------------------------------------
# Header
# --------------------------------------------------------------------------
# The writer leaves the derates off the clock-to-output arcs only, so the
# header tells the chip to derate the delays and not the checks.
set in [open $sdc]
set derates {}
foreach line [split [read $in] \n] {
    if {[regexp {^set_timing_derate\s+(.*)$} $line -> options]} { lappend derates $options }
}
close $in
if {![llength $derates]} { error "model: $sdc sets no derate" }
set libraries [lmap file $::design(liberty,$corner) { file rootname [file tail $file] }]
set comment "evp_top, functional mode, corner $corner ([join $libraries {, }]), parasitics\
    [file tail $views/$::flow(block)_$corner.spef], derates (set_timing_derate [join $derates {; set_timing_derate }])\
    held in the setup and hold arcs, not in the clock-to-output arcs, no driving cell on the inputs"

set in [open $lib.raw]
set text [read $in]
close $in
if {![regsub {\n  comment : "[^"]*";} $text "\n  comment : \"$comment\";" text]} {
    error "model: no comment attribute in the header of $lib.raw"
}
set out [open $lib w]
puts -nonewline $out $text
close $out
file delete $lib.raw
puts "model: $lib, $comment"
