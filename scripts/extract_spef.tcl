# ==========================================================================
# extract_spef.tcl: parasitics of the final layout at one corner
# ==========================================================================

set layout $::env(CHECK_LAYOUT)
set spef $::env(CHECK_SPEF)
lassign $::env(CHECK_RC_FACTORS) resistance coupling ground

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $::env(CHECK_LEFS) { read_lef $lef }
    read_def $layout
}

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------
# The kit's rules are nominal, so each corner scales them by its own
# factors. Via resistance stays as the LEF gives it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RULES)
adjust_rc -res_factor $resistance -cc_factor $coupling -gndc_factor $ground
write_spef $spef.raw

# --------------------------------------------------------------------------
# Flat names
# --------------------------------------------------------------------------
# A slash in a flat name would read as hierarchy, so another divider is
# used.
set in [open $spef.raw]
set text [read $in]
close $in
file delete $spef.raw

set first_net [string first "*D_NET" $text]
if {$first_net < 0} {
    error "extraction found no routed net in $layout"
}
if {[regexp -line {^\*\d+ \S*[^\\\s]/} [string range $text 0 $first_net]]} {
    regsub -line {^\*DIVIDER /} $text {*DIVIDER |} text
}
set out [open $spef w]
puts -nonewline $out $text
close $out
puts "extract_spef: [llength [regexp -all -inline -line {^\*D_NET} $text]] nets, R x$resistance, Cc x$coupling, Cg x$ground, in $spef"
