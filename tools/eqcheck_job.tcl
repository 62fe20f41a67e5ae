# ==========================================================================
# eqcheck_job.tcl: eqcheck job for the placed netlist against the RTL
# ==========================================================================
# eqcheck refuses a path through a link and inputs in its own folder, so
# the work folder must be a real path with the inputs one level below it.

lassign $argv work netlist stages top
set libraries [lrange $argv 4 end]
if {[file normalize $work] ne $work} { error "eqcheck_job: $work is not the real path of a folder" }
set inputs $work/in

# --------------------------------------------------------------------------
# Netlist without the scan outputs
# --------------------------------------------------------------------------
# scan_out is not in the reference, so it leaves the port list.
set channel [open $netlist]
set text [read $channel]
close $channel
set head_end [string first ";" $text]
set head [string range $text 0 $head_end]
set body [string range $text [expr {$head_end + 1}] end]
set removed [regsub {,?\s*scan_out\s*(?=[,)])} $head {} head]
set declared [regsub {\n\s*output\s+\[15:0\]\s+scan_out\s*;} $body "\n wire \[15:0\] scan_out;" body]
if {$removed != 1 || $declared != 1} { error "eqcheck_job: scan_out not found once in $netlist" }
set channel [open $inputs/net.v w]
puts -nonewline $channel "$head$body"
close $channel

# --------------------------------------------------------------------------
# Libraries and hints
# --------------------------------------------------------------------------
file mkdir $inputs/lib
set names {}
foreach library $libraries {
    file copy -force [file normalize $library] $inputs/lib/[file tail $library]
    lappend names "'in/lib/[file tail $library]'"
}
file delete -force $inputs/stages
file copy $stages $inputs/stages

# --------------------------------------------------------------------------
# Job
# --------------------------------------------------------------------------
set threads [expr {[info exists ::env(EQ_THREADS)] ? $::env(EQ_THREADS) : 8}]

# The control rule is off because the three clocks are asynchronous, so
# crossings are left to the sign-off.
set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $names {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk_core', 'clk_link', 'clk_apb'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0, scan_mode: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 1800"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel
puts "eqcheck_job: $work/job.yaml"
