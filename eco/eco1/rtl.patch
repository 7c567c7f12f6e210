diff -ru a/rtl/top/ght_top.sv b/rtl/top/ght_top.sv
--- a/rtl/top/ght_top.sv
+++ b/rtl/top/ght_top.sv
@@ -108,6 +108,26 @@
     .sync_reset_n(apb_rst_n)
   );
 
+  // HANDSHAKE OUTPUTS IN RESET
+  // Each clk handshake output is low while rst_n is low, and pready while presetn is low, from the
+  // port's falling edge and without a clock edge. The registers behind these outputs are reset before
+  // a reset of at least three clock edges ends, so the gates open onto low registers at release.
+  logic link0_req_ready_ungated;
+  logic link1_req_ready_ungated;
+  logic mem_cpl_ready_ungated;
+  logic link0_rsp_valid_ungated;
+  logic link1_rsp_valid_ungated;
+  logic mem_req_valid_ungated;
+  logic pready_ungated;
+
+  assign link0_req_ready = link0_req_ready_ungated && rst_n;
+  assign link1_req_ready = link1_req_ready_ungated && rst_n;
+  assign mem_cpl_ready = mem_cpl_ready_ungated && rst_n;
+  assign link0_rsp_valid = link0_rsp_valid_ungated && rst_n;
+  assign link1_rsp_valid = link1_rsp_valid_ungated && rst_n;
+  assign mem_req_valid = mem_req_valid_ungated && rst_n;
+  assign pready = pready_ungated && presetn;
+
   // SPINE SIGNALS
   logic [4:0] hash_shift;
 
@@ -194,7 +214,7 @@
     .scan_en(scan_en),
     .hash_shift(hash_shift),
     .req_valid(link0_req_valid),
-    .req_ready(link0_req_ready),
+    .req_ready(link0_req_ready_ungated),
     .req_hdr(link0_req_hdr),
     .req_data(link0_req_data),
     .dec_valid(dec_valid[0]),
@@ -215,7 +235,7 @@
     .scan_en(scan_en),
     .hash_shift(hash_shift),
     .req_valid(link1_req_valid),
-    .req_ready(link1_req_ready),
+    .req_ready(link1_req_ready_ungated),
     .req_hdr(link1_req_hdr),
     .req_data(link1_req_data),
     .dec_valid(dec_valid[1]),
@@ -549,7 +569,7 @@
     .slice_ready(port_mem_ready),
     .slice_hdr(port_mem_hdr),
     .slice_data(port_mem_data),
-    .mem_req_valid(mem_req_valid),
+    .mem_req_valid(mem_req_valid_ungated),
     .mem_req_ready(mem_req_ready),
     .mem_req_hdr(mem_req_hdr),
     .mem_req_data(mem_req_data)
@@ -561,7 +581,7 @@
     .scan_en(scan_en),
     .rst_n(core_rst_n),
     .mem_cpl_valid(mem_cpl_valid),
-    .mem_cpl_ready(mem_cpl_ready),
+    .mem_cpl_ready(mem_cpl_ready_ungated),
     .mem_cpl_hdr(mem_cpl_hdr),
     .mem_cpl_data(mem_cpl_data),
     .slice_valid(steer_cpl_valid),
@@ -579,7 +599,7 @@
     .slice_ready(arb_rsp_ready[0]),
     .slice_hdr(port_rsp_hdr),
     .slice_data(port_rsp_data),
-    .rsp_valid(link0_rsp_valid),
+    .rsp_valid(link0_rsp_valid_ungated),
     .rsp_ready(link0_rsp_ready),
     .rsp_hdr(link0_rsp_hdr),
     .rsp_data(link0_rsp_data)
@@ -593,7 +613,7 @@
     .slice_ready(arb_rsp_ready[1]),
     .slice_hdr(port_rsp_hdr),
     .slice_data(port_rsp_data),
-    .rsp_valid(link1_rsp_valid),
+    .rsp_valid(link1_rsp_valid_ungated),
     .rsp_ready(link1_rsp_ready),
     .rsp_hdr(link1_rsp_hdr),
     .rsp_data(link1_rsp_data)
@@ -609,7 +629,7 @@
     .paddr(paddr),
     .pwdata(pwdata),
     .prdata(prdata),
-    .pready(pready),
+    .pready(pready_ungated),
     .pslverr(pslverr),
     .clk(clk),
     .core_rst_n(core_rst_n),
