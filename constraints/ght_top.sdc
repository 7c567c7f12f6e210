set_units -time ps -capacitance fF

# CLOCKS
# A mode file read ahead of this one sets the scan shift period.
if {![info exists clk_period]} {
  set clk_period 1111
}
set apb_period 10000
set tap_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
create_clock -name tck -period $tap_period [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The ingress register files have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLOCK CROSSINGS
# Every crossing keeps a bound of one core period from register to register, without clock latency,
# and no hold check. Each receiving side waits for a two-stage synchronizer before it reads held data,
# so a bus that settles within one core period is stable when it is used.

# APB requests enter the core through the request toggle synchronizer. The index and write data are
# loaded with the toggle and held until the acknowledge returns.
# The hold cut starts at the APB flops alone. In shift the five top chains that start in the APB
# domain cross into clk through a lockup latch, with no synchronizer, so the latch's hold into its
# clk flop stays checked.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -edge_triggered -clock pclk] -to [get_clocks clk]

# APB responses return through the acknowledge and core-up synchronizers. The read data is loaded in
# the core before the acknowledge toggles and is sampled once the synchronized acknowledge is seen.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The TAP starts BIST with a one-cycle tck pulse that the controller synchronizes in two stages.
# Test mode is static once the TAP has written it.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST done and running reach the TAP through synchronizers. Fail, macro and address stop changing
# when done rises and are captured only once the synchronized done is high.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# ASYNCHRONOUS INPUTS
# Each reset port is bounded by one period of the clock that it resets, without a hold check.

# rst_n enters a two-stage core clock synchronizer. In test mode it bypasses it and drives the core
# reset register and the BIST controller directly.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n] -to [all_registers]
set_false_path -hold -from [get_ports rst_n] -to [all_registers]

# rst_n also holds the six clk handshake outputs low through a gate at each. Its fall is asynchronous
# to clk, so a neighbour may see the old value at the one clk edge that follows it closely, and every
# later edge must see the outputs low: the arc is bounded by one core period less each output's budget
# below. Release changes none of these outputs, because the registers behind the gates are low by then,
# so the arc has no hold check.
set core_reset_outputs [get_ports {link0_req_ready link1_req_ready mem_cpl_ready link0_rsp_valid
                                   link1_rsp_valid mem_req_valid}]
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n] -to $core_reset_outputs
set_false_path -hold -from [get_ports rst_n] -to $core_reset_outputs

# presetn enters a two-stage pclk synchronizer. In test mode it bypasses it.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn] -to [all_registers]
set_false_path -hold -from [get_ports presetn] -to [all_registers]

# presetn also holds pready low through a gate, and in test mode reaches pready and pslverr through the
# synchronizer bypass as well. The arcs are bounded like those of rst_n, by one pclk period less the
# output budget.
set apb_reset_outputs [get_ports {pready pslverr}]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn] -to $apb_reset_outputs
set_false_path -hold -from [get_ports presetn] -to $apb_reset_outputs

# trst_n clears the TAP asynchronously, as IEEE 1149.1 requires, and is released while tck is stopped.
set_max_delay -ignore_clock_latency $tap_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers, so they follow the clock tree.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set tap [at_mean_arrival tck]

# Die links
set link_inputs [get_ports {link0_req_valid link0_req_hdr link0_req_data link0_rsp_ready
                            link1_req_valid link1_req_hdr link1_req_data link1_rsp_ready}]
set link_outputs [get_ports {link0_req_ready link0_rsp_valid link0_rsp_hdr link0_rsp_data
                             link1_req_ready link1_rsp_valid link1_rsp_hdr link1_rsp_data}]
set_input_delay {*}$core -max 445 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 445 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Channel controller
set memory_inputs [get_ports {mem_req_ready mem_cpl_valid mem_cpl_hdr mem_cpl_data}]
set memory_outputs [get_ports {mem_req_valid mem_req_hdr mem_req_data mem_cpl_ready}]
set_input_delay {*}$core -max 555 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 555 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr pwdata}]
set apb_outputs [get_ports {prdata pready pslverr}]
set_input_delay {*}$apb -max [expr {0.5 * $apb_period}] $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max [expr {0.5 * $apb_period}] $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TAP
set_input_delay {*}$tap -max [expr {0.5 * $tap_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]

# tdo is launched on the falling edge of tck and timed against the next rising edge, at which the
# next device samples it. With half the period outside, the path inside has no time left.
set_output_delay {*}$tap -max [expr {0.5 * $tap_period}] [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Scan
# The tester has 30% of the core period at the scan ports, in shift too.
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# Five top chains start in the APB domain, so their scan inputs reach pclk flops, and scan_en reaches
# the scan enables and clock gates of the APB domain. The tester shifts every chain on one shift clock
# and changes scan_en at that clock, so these inputs are bounded by the core period of the mode (the
# shift period in shift) rather than by the 1111 ps of the functional clk to pclk crossing. Outside
# shift scan_en is held low and no path from scan_in reaches a flop. Scan flops replace the plain ones
# after the floorplan, so the synthesized netlist has no path from scan_in and that bound waits for them.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_en] -to [get_clocks pclk]
if { [llength [get_pins -quiet */SI]] > 0 } {
  set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_in*] -to [get_clocks pclk]
}
