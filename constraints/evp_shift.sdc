# ==========================================================================
# evp_shift.sdc: scan shift mode at 25 MHz on every clock
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
create_clock -name clk_apb  -period 40.0 [get_ports clk_apb]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan mode is held high in shift; scan_en stays free so that its buffer
# tree and the capture paths are timed at the tester clock
set_case_analysis 1 [get_ports scan_mode]

source constraints/evp_common.sdc

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Half the tester period outside the block, from the mean clock arrival.
source /opt/signoff/sdc.tcl

# Core domain: the digitizer, scan chains 0 to 13 and scan_en. The three
# shift clocks share one waveform, so scan_en, timed against clk_core,
# reaches the link and APB registers within the same 40 ns.
set core_inputs [get_ports {dig_valid dig_first dig_data[*] dig_timestamp[*] scan_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {dig_ready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 20.0 $core_inputs
set_input_delay  {*}$outside -min 0.0  $core_inputs
set_output_delay {*}$outside -max 20.0 $core_outputs
set_output_delay {*}$outside -min 0.0  $core_outputs

# Link domain: the serializer and scan chain 14
set outside [at_mean_arrival clk_link]
set_input_delay  {*}$outside -max 20.0 [get_ports {ser_ready scan_in[14]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {ser_ready scan_in[14]}]
set_output_delay {*}$outside -max 20.0 [get_ports {ser_valid ser_data[*] scan_out[14]}]
set_output_delay {*}$outside -min 0.0  [get_ports {ser_valid ser_data[*] scan_out[14]}]

# APB domain: the APB and scan chain 15
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set outside [at_mean_arrival clk_apb]
set_input_delay  {*}$outside -max 20.0 $apb_in
set_input_delay  {*}$outside -min 0.0  $apb_in
set_output_delay {*}$outside -max 20.0 $apb_out
set_output_delay {*}$outside -min 0.0  $apb_out
