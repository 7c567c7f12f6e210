--- a/tb/ght_reset_tb.sv
+++ b/tb/ght_reset_tb.sv
@@ -211,13 +211,45 @@
     end
   end
 
+  // HANDSHAKE OUTPUTS IN RESET
+  // These must be known and low while their reset port is low, with no clock edge needed, so they are
+  // sampled just after the port falls and just after every edge of their clock.
+  localparam real SETTLE_NS = 0.01;
+  int core_gate_samples = 0;
+  int apb_gate_samples = 0;
+
+  always @(negedge rst_n or posedge clk or negedge clk) begin
+    #(SETTLE_NS);
+    if (rst_n === 1'b0) begin
+      core_gate_samples++;
+      if (link0_req_ready !== 1'b0) report($sformatf("link0_req_ready is %b with rst_n low", link0_req_ready));
+      if (link1_req_ready !== 1'b0) report($sformatf("link1_req_ready is %b with rst_n low", link1_req_ready));
+      if (mem_cpl_ready !== 1'b0) report($sformatf("mem_cpl_ready is %b with rst_n low", mem_cpl_ready));
+      if (link0_rsp_valid !== 1'b0) report($sformatf("link0_rsp_valid is %b with rst_n low", link0_rsp_valid));
+      if (link1_rsp_valid !== 1'b0) report($sformatf("link1_rsp_valid is %b with rst_n low", link1_rsp_valid));
+      if (mem_req_valid !== 1'b0) report($sformatf("mem_req_valid is %b with rst_n low", mem_req_valid));
+    end
+  end
+
+  always @(negedge presetn or posedge pclk or negedge pclk) begin
+    #(SETTLE_NS);
+    if (presetn === 1'b0) begin
+      apb_gate_samples++;
+      if (pready !== 1'b0) report($sformatf("pready is %b with presetn low", pready));
+    end
+  end
+
   // VERDICT
   initial begin
     #2400;
     $display("FIGURE checked_samples %0d", checked_samples);
+    $display("FIGURE gate_samples %0d", core_gate_samples + apb_gate_samples);
     if (!core_judged || !apb_judged || !tap_judged) begin
       report("a reset was never held for the grace cycles");
     end
+    if (core_gate_samples == 0 || apb_gate_samples == 0) begin
+      report("handshake outputs never sampled with a reset port low");
+    end
     if (errors > 0) begin
       $display("FIGURE x_errors %0d", errors);
       $display("BENCH FAIL");
