# ==========================================================================
# evp_func.sdc: functional mode at 140, 100 and 50 MHz
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk_core -period 7.142857 [get_ports clk_core]
create_clock -name clk_link -period 10.0     [get_ports clk_link]
create_clock -name clk_apb  -period 20.0     [get_ports clk_apb]

set_clock_uncertainty -setup 0.214286 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3      [get_clocks clk_link]
set_clock_uncertainty -setup 0.6      [get_clocks clk_apb]
set_clock_uncertainty -hold  0.05     [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan is off in the functional mode: scan_mode and scan_en are held low
set_case_analysis 0 [get_ports scan_mode]
# Scan enable stays low so the scan multiplexers and gate test enables rest
set_case_analysis 0 [get_ports scan_en]

source constraints/evp_common.sdc

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Counted from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# Digitizer on clk_core: 4.64 ns outside the block
set digitizer_in [get_ports {dig_valid dig_first dig_data[*] dig_timestamp[*]}]
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 4.64 $digitizer_in
set_input_delay  {*}$outside -min 0.0  $digitizer_in
set_output_delay {*}$outside -max 4.64 [get_ports dig_ready]
set_output_delay {*}$outside -min 0.0  [get_ports dig_ready]

# Serializer on clk_link: 4.0 ns outside the block
set outside [at_mean_arrival clk_link]
set_input_delay  {*}$outside -max 4.0 [get_ports ser_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports ser_ready]
set_output_delay {*}$outside -max 4.0 [get_ports {ser_valid ser_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ser_valid ser_data[*]}]

# APB on clk_apb: 10 ns outside the block
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set outside [at_mean_arrival clk_apb]
set_input_delay  {*}$outside -max 10.0 $apb_in
set_input_delay  {*}$outside -min 0.0  $apb_in
set_output_delay {*}$outside -max 10.0 $apb_out
set_output_delay {*}$outside -min 0.0  $apb_out

# Scan inputs: static here, but they still reach the first scan flop of
# their chain, so each carries half of its chain's period. Chains 0 to 13
# hold the core domain, chain 14 the link and chain 15 the APB domain.
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                          scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay  {*}[at_mean_arrival clk_core] -max 3.571 $scan_core
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0   $scan_core
set_input_delay  {*}[at_mean_arrival clk_link] -max 5.0   [get_ports {scan_in[14]}]
set_input_delay  {*}[at_mean_arrival clk_link] -min 0.0   [get_ports {scan_in[14]}]
set_input_delay  {*}[at_mean_arrival clk_apb]  -max 10.0  [get_ports {scan_in[15]}]
set_input_delay  {*}[at_mean_arrival clk_apb]  -min 0.0   [get_ports {scan_in[15]}]
