deliberate test bug: link1_rsp_valid is left ungated, so it follows its register while rst_n is low
and the testbench must fail. Apply on top of rtl.patch, never in a release.

--- a/rtl/top/ght_top.sv
+++ b/rtl/top/ght_top.sv
@@ -124,7 +124,7 @@
   assign link1_req_ready = link1_req_ready_ungated && rst_n;
   assign mem_cpl_ready = mem_cpl_ready_ungated && rst_n;
   assign link0_rsp_valid = link0_rsp_valid_ungated && rst_n;
-  assign link1_rsp_valid = link1_rsp_valid_ungated && rst_n;
+  assign link1_rsp_valid = link1_rsp_valid_ungated;
   assign mem_req_valid = mem_req_valid_ungated && rst_n;
   assign pready = pready_ungated && presetn;
 
