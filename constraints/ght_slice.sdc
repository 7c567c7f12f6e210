set_units -time ps -capacitance fF

# CLOCK
# A mode file read ahead of this one sets the scan shift period.
if {![info exists clk_period]} {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port is registered on the top's side. The slice keeps 30% of the period for its side of
# each port path and gives 70% to the top.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside [expr {0.7 * $clk_period}]

# Request, memory, completion and response channels
set inputs [get_ports {req_valid req_hdr req_data req_link cpl_valid cpl_hdr cpl_data mem_ready rsp_ready}]
set outputs [get_ports {req_ready cpl_ready mem_valid mem_hdr mem_data rsp_valid rsp_hdr rsp_data rsp_link}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0 $outputs

# Reset, status and BIST
# rst_n comes from the top's core reset register, so it is an ordinary synchronous input.
set control_inputs [get_ports {rst_n bist_active bist_write bist_read bist_addr bist_data}]
set control_outputs [get_ports {stat_entries stat_slots stat_pending stat_events bist_fail}]
set_input_delay {*}$core -max $outside $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max $outside $control_outputs
set_output_delay {*}$core -min 0 $control_outputs

# Scan
set_input_delay {*}$core -max $outside [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max $outside [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
