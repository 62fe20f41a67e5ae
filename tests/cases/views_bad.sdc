# ==========================================================================
# views_bad.sdc: SDC view that the read-back must reject
# ==========================================================================
# It sources a file, calls a procedure that the timer lacks, and names a
# port that the block does not have.

create_clock -name clk_core -period 7.142857 [get_ports clk_core]
source constraints/evp_grade.tcl
set_load 0.020 [get_ports dig_ready_missing]
set_input_delay {*}[at_mean_arrival clk_core] -max 4.64 [get_ports dig_valid]
