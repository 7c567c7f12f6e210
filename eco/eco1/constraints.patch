diff -ru a/constraints/ght_top.sdc b/constraints/ght_top.sdc
--- a/constraints/ght_top.sdc
+++ b/constraints/ght_top.sdc
@@ -59,13 +59,29 @@
 
 # rst_n enters a two-stage core clock synchronizer. In test mode it bypasses it and drives the core
 # reset register and the BIST controller directly.
-set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
-set_false_path -hold -from [get_ports rst_n]
+set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n] -to [all_registers]
+set_false_path -hold -from [get_ports rst_n] -to [all_registers]
 
-# presetn enters a two-stage pclk synchronizer. In test mode it bypasses it, and then also reaches
-# pready and pslverr through their reset gating, which leaves half a pclk period after the output budget.
-set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
-set_false_path -hold -from [get_ports presetn]
+# rst_n also holds the six clk handshake outputs low through a gate at each. Its fall is asynchronous
+# to clk, so a neighbour may see the old value at the one clk edge that follows it closely, and every
+# later edge must see the outputs low: the arc is bounded by one core period less each output's budget
+# below. Release changes none of these outputs, because the registers behind the gates are low by then,
+# so the arc has no hold check.
+set core_reset_outputs [get_ports {link0_req_ready link1_req_ready mem_cpl_ready link0_rsp_valid
+                                   link1_rsp_valid mem_req_valid}]
+set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n] -to $core_reset_outputs
+set_false_path -hold -from [get_ports rst_n] -to $core_reset_outputs
+
+# presetn enters a two-stage pclk synchronizer. In test mode it bypasses it.
+set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn] -to [all_registers]
+set_false_path -hold -from [get_ports presetn] -to [all_registers]
+
+# presetn also holds pready low through a gate, and in test mode reaches pready and pslverr through the
+# synchronizer bypass as well. The arcs are bounded like those of rst_n, by one pclk period less the
+# output budget.
+set apb_reset_outputs [get_ports {pready pslverr}]
+set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn] -to $apb_reset_outputs
+set_false_path -hold -from [get_ports presetn] -to $apb_reset_outputs
 
 # trst_n clears the TAP asynchronously, as IEEE 1149.1 requires, and is released while tck is stopped.
 set_max_delay -ignore_clock_latency $tap_period -from [get_ports trst_n]
