# ==========================================================================
# abstract.tcl: LEF abstract of the final layout
# ==========================================================================

source flow/lib.tcl

flow_read_libraries
flow_read_stage 6_final

# Used layers closed over the die
set lef $::env(FLOW_VIEWS)/$::flow(block).lef
write_abstract_lef -bloat_occupied_layers $lef.raw

# --------------------------------------------------------------------------
# Origin at the die corner
# --------------------------------------------------------------------------
# The writer keeps layout coordinates, but the die starts at (0.24, 0.24) um,
# so every shape is moved by that offset, as the GDS view is.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set dx [expr {[$die xMin] / double($units)}]
set dy [expr {[$die yMin] / double($units)}]
set width [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]

set in [open $lef.raw]
set out [open $lef.part w]
set sizes 0
while {[gets $in line] >= 0} {
    if {[regexp {^(\s*)SIZE\s+\S+\s+BY\s+\S+\s*;} $line -> indent]} {
        set line [format "%sSIZE %.3f BY %.3f ;" $indent $width $height]
        incr sizes
    } elseif {[regexp {^(\s*)(RECT|POLYGON)\s+((?:MASK\s+\d+\s+)?)(.*?)\s*;\s*$} $line -> indent shape mask points]} {
        set moved {}
        foreach {x y} $points {
            lappend moved [format %.3f [expr {$x - $dx}]] [format %.3f [expr {$y - $dy}]]
        }
        set line "$indent$shape $mask[join $moved] ;"
    }
    puts $out $line
}
close $in
close $out
if {$sizes != 1} { error "abstract: expected one SIZE line in $lef.raw, found $sizes" }
file rename -force $lef.part $lef
file delete $lef.raw
puts [format "abstract: %s, %.3f x %.3f um, shapes moved by (%.3f, %.3f) um" $lef $width $height [expr {-$dx}] [expr {-$dy}]]
