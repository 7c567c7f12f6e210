--- a/tb/ght_tb.sv
+++ b/tb/ght_tb.sv
@@ -294,9 +294,12 @@
   event sampled;
   bit rst_n_target = 1'b0;
   longint reset_fall_cycle = -1;
-  longint reset_check_from = 6;  // the reset at start is judged only once a random start has settled
   longint reset_rise_cycle = -1;
   bit start_reset = 1'b1;          // the reset at start, until its release
+  longint clk_edges = 0;
+  longint pclk_edges = 0;
+  longint rst_n_fall_edge = 0;     // clk_edges when rst_n fell, 0 for the reset at start
+  longint presetn_fall_edge = 0;
   longint bist_hold_from = -1;
   longint bist_hold_seen = -1;
   int bist_quiet_run = 0;
@@ -307,7 +310,7 @@
   bit in_bist_hold = 1'b0;
   int quiet_cycles = 0;
   int hold_violations = 0;
-  int reset_edge_transfers = 0;    // transfers at the edges before the core follows rst_n
+  int reset_edge_offers = 0;       // requests and completions offered at the first edges of a reset
   longint window_start = -1;
   longint window_end = -1;
   int window_mem = 0;
@@ -664,10 +667,11 @@
   // Inputs change at the falling edge of clk and every port is sampled shortly after, so each
   // sample sees exactly the values of the next rising edge.
 
-  // The core follows rst_n after its third sampling edge in either direction. The ports are judged
-  // from the edge after that, and the transfers at the first three edges of a reset are discarded.
+  // rst_n takes the handshake outputs low at once, from time 0 and before any clk edge. The core
+  // follows rst_n after its third sampling edge in either direction, so on release the outputs stay
+  // low until the edge after that.
   function automatic bit core_in_reset();
-    return (!rst_n && cycle >= reset_check_from) || in_bist_hold ||
+    return !rst_n || in_bist_hold ||
            (rst_n && reset_rise_cycle >= 0 && cycle < reset_rise_cycle + CORE_RESET_EDGES);
   endfunction
 
@@ -693,7 +697,7 @@
       rst_n = rst_n_target;
       if (!rst_n) begin
         reset_fall_cycle = cycle;
-        reset_check_from = cycle + CORE_RESET_EDGES;
+        rst_n_fall_edge = clk_edges;
         trace("RESET core assert");
       end else begin
         reset_rise_cycle = cycle;
@@ -786,9 +790,56 @@
            !link_rsp_valid[1] && !mem_req_valid;
   endfunction
 
+  function automatic bit all_ports_high();
+    return link_req_ready[0] && link_req_ready[1] && mem_cpl_ready && link_rsp_valid[0] && link_rsp_valid[1] &&
+           mem_req_valid;
+  endfunction
+
+  // RESET GATING AT THE PORTS
+  function automatic string core_outputs_high();
+    string names;
+    names = "";
+    if (link_req_ready[0]) names = {names, " link0_req_ready"};
+    if (link_req_ready[1]) names = {names, " link1_req_ready"};
+    if (mem_cpl_ready) names = {names, " mem_cpl_ready"};
+    if (link_rsp_valid[0]) names = {names, " link0_rsp_valid"};
+    if (link_rsp_valid[1]) names = {names, " link1_rsp_valid"};
+    if (mem_req_valid) names = {names, " mem_req_valid"};
+    return names;
+  endfunction
+
+  function automatic string core_transfers();
+    string names;
+    names = "";
+    for (int link = 0; link < 2; link++) begin
+      if (link_req_valid[link] && link_req_ready[link]) names = {names, $sformatf(" link %0d request", link)};
+      if (link_rsp_valid[link] && link_rsp_ready[link]) names = {names, $sformatf(" link %0d response", link)};
+    end
+    if (mem_req_valid && mem_req_ready) names = {names, " memory request"};
+    if (mem_cpl_valid && mem_cpl_ready) names = {names, " completion"};
+    return names;
+  endfunction
+
+  function automatic void check_core_gate();
+    string names;
+    if (rst_n) return;
+    names = core_transfers();
+    if (names != "")
+      fail($sformatf("transfer with rst_n low, %0d clk edges after it fell:%s", clk_edges - rst_n_fall_edge, names));
+    names = core_outputs_high();
+    if (names != "")
+      fail($sformatf("high with rst_n low, %0d clk edges after it fell:%s", clk_edges - rst_n_fall_edge, names));
+  endfunction
+
+  function automatic void check_apb_gate();
+    if (!presetn && pready)
+      fail($sformatf("pready high with presetn low, %0d pclk edges after it fell", pclk_edges - presetn_fall_edge));
+  endfunction
+
   function automatic void core_sample();
     bit checked;
     if (failed) return;
+    check_core_gate();
     checked = core_in_reset();
     if (checked && !all_ports_quiet()) begin
       if (hold_violations < 12)
@@ -818,23 +869,18 @@
     end
 
     check_stable();
-    if (!rst_n && cycle < reset_check_from &&
-        ((link_req_valid[0] && link_req_ready[0]) || (link_req_valid[1] && link_req_ready[1]) ||
-         (link_rsp_valid[0] && link_rsp_ready[0]) || (link_rsp_valid[1] && link_rsp_ready[1]) ||
-         (mem_req_valid && mem_req_ready) || (mem_cpl_valid && mem_cpl_ready)))
-      reset_edge_transfers++;
-    // Before the core has followed the power-on reset its state is arbitrary, so its handshakes there
-    // carry no traffic: they are counted above and not checked. In a later reset the queued traffic
-    // meets these edges and is checked.
-    if (!(start_reset && !rst_n && cycle < reset_check_from)) begin
-      for (int link = 0; link < 2; link++) begin
-        if (link_rsp_valid[link] && link_rsp_ready[link]) on_response(link);
-      end
-      if (mem_req_valid && mem_req_ready) on_mem();
-      if (mem_cpl_valid && mem_cpl_ready) on_cpl();
-      for (int link = 0; link < 2; link++) begin
-        if (link_req_valid[link] && link_req_ready[link]) on_accept(link);
-      end
+    // Inside the tracker, handshakes can still complete at the first edges of a reset, so queued
+    // traffic is offered there to show that none reaches the ports.
+    if (!rst_n && !start_reset && cycle < reset_fall_cycle + CORE_RESET_EDGES &&
+        (link_req_valid[0] || link_req_valid[1] || mem_cpl_valid))
+      reset_edge_offers++;
+    for (int link = 0; link < 2; link++) begin
+      if (link_rsp_valid[link] && link_rsp_ready[link]) on_response(link);
+    end
+    if (mem_req_valid && mem_req_ready) on_mem();
+    if (mem_cpl_valid && mem_cpl_ready) on_cpl();
+    for (int link = 0; link < 2; link++) begin
+      if (link_req_valid[link] && link_req_ready[link]) on_accept(link);
     end
 
     // readies in the first cycle after a release
@@ -949,7 +995,8 @@
     if ((data & mask) != (expected & mask)) fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
   endtask
 
-  // pready must stay low while the APB logic is in reset, which it enters and leaves two edges late
+  // pready must be low while presetn is low, and after release until the APB logic, which follows
+  // presetn two edges late, has left its reset
   task automatic apb_reset_monitor();
     int low_edges;
     int high_edges;
@@ -967,9 +1014,8 @@
         low_edges = 0;
         if (++high_edges > APB_RESET_EDGES) in_reset = 1'b0;
       end
-      if (in_reset && pready)
-        fail($sformatf("pready high %s", presetn ? $sformatf("at edge %0d after presetn release", high_edges)
-                                                 : $sformatf("at edge %0d of presetn", low_edges)));
+      check_apb_gate();
+      if (presetn && in_reset && pready) fail($sformatf("pready high at edge %0d after presetn release", high_edges));
     end
   endtask
 
@@ -2289,18 +2335,60 @@
     cpl_latency_max = 80;
   endtask
 
+  // In the drained tracker a request on each link is answered and its response held, and a third
+  // request is held at mem_req with no completion on offer. Every clk handshake output is then high,
+  // so the gating by rst_n alone must take each one low.
+  localparam int OUTPUTS_HIGH_LIMIT = 400;
+
+  task automatic hold_outputs_high();
+    int waited;
+    wait_idle(20000, "before the reset with every output high");
+    rsp_ready_pct = 0;
+    void'(send(0, 4'd10, rand_line(), 0, 1'b1));
+    void'(send(1, 4'd10, rand_line(), 0, 1'b1));
+    waited = 0;
+    while (!link_rsp_valid[0] || !link_rsp_valid[1]) begin
+      if (waited++ >= OUTPUTS_HIGH_LIMIT)
+        fail($sformatf("no response held on both links after %0d cycles", OUTPUTS_HIGH_LIMIT));
+      wait_cycles(1);
+    end
+    mem_ready_mode = 3;
+    cpl_hold = 1'b1;
+    void'(send(0, 4'd10, rand_line(), 0, 1'b1));
+    while (cpl_busy || !all_ports_high()) begin
+      if (waited++ >= 2 * OUTPUTS_HIGH_LIMIT)
+        fail($sformatf("clk handshake outputs not all high before rst_n fell, high:%s", core_outputs_high()));
+      wait_cycles(1);
+    end
+    $display("every clk handshake output high %0d cycles after the hold began", waited);
+  endtask
+
   // Link 0 offers a request through the reset and link 1 offers one from the first cycle after it.
   // Both must be taken at that cycle.
-  task automatic reset_in_traffic(int run_cycles, int length, bit with_apb);
+  task automatic reset_in_traffic(int run_cycles, int length, bit with_apb, bit all_high);
     int held;
     int fresh;
     int valid_pct;
+    int rsp_pct;
+    int mem_mode;
     logic [31:0] value;
     gen_on = 1'b1;
     wait_cycles(run_cycles);
     gen_on = 1'b0;
+    rsp_pct = rsp_ready_pct;
+    mem_mode = mem_ready_mode;
+    if (all_high) begin
+      hold_outputs_high();
+      // two requests meet the first edges of the reset
+      void'(send(0, 4'd10, rand_line(), 0, 1'b1));
+      void'(send(1, 4'd10, rand_line(), 0, 1'b1));
+    end
     rst_n_target = 1'b0;
-    wait_cycles(CORE_RESET_EDGES);
+    wait_cycles(1);
+    rsp_ready_pct = rsp_pct;
+    mem_ready_mode = mem_mode;
+    cpl_hold = 1'b0;
+    wait_cycles(CORE_RESET_EDGES - 1);
     valid_pct = req_valid_pct;
     req_valid_pct = 100;
     held = send(0, 4'd9, rand_line(), 0, 1'b1);
@@ -2320,9 +2408,8 @@
       fail($sformatf("requests after rst_n release taken at edges %0d and %0d, expected both at %0d",
                      reqs[held].accept_cycle - reset_rise_cycle + 1, reqs[fresh].accept_cycle - reset_rise_cycle + 1,
                      CORE_RESET_EDGES + 1));
-    $display("reset of %0d cycles: requests taken at edge %0d after release, %0d cycles with transfers discarded",
-             reset_rise_cycle - reset_fall_cycle, reqs[fresh].accept_cycle - reset_rise_cycle + 1,
-             reset_edge_transfers);
+    $display("reset of %0d cycles: requests taken at edge %0d after release, %0d cycles with offers refused",
+             reset_rise_cycle - reset_fall_cycle, reqs[fresh].accept_cycle - reset_rise_cycle + 1, reset_edge_offers);
     wait_idle(500, "after core reset");
     check_empty("after core reset");
   endtask
@@ -2333,21 +2420,41 @@
     fork
       tap_expect_idcode("across a core reset");
     join_none
-    reset_in_traffic(urange(300, 600), 120, 1'b1);
+    reset_in_traffic(urange(300, 600), 120, 1'b1, 1'b0);
     apb_expect(ADDR_HASH, 32'h0, '1, "HASH after core reset");
     check_counters("after core reset");
     traffic_mix(100, 60, 50);
-    reset_in_traffic(urange(200, 400), 10, 1'b0);
-    if (reset_edge_transfers == 0) fail("no transfer met the first edges of a reset");
+    reset_in_traffic(urange(200, 400), 10, 1'b0, 1'b1);
+    if (reset_edge_offers == 0) fail("no request or completion was offered at the first edges of a reset");
     gen_on = 1'b1;
     wait_cycles(500);
   endtask
 
   // APB RESET
+  // The setup phase falls on the third edge with presetn high, the first after the reset.
+  task automatic apb_first_access(input string when);
+    logic [31:0] value;
+    bit error;
+    bit aborted;
+    repeat (APB_RESET_EDGES - 1) @(negedge pclk);
+    apb_access(1'b0, ADDR_ID, '0, value, error, aborted);
+    if (error || value != ID_VALUE) begin
+      int failing;
+      failing = 1;
+      do begin
+        apb_access(1'b0, ADDR_ID, '0, value, error, aborted);
+        failing += error;
+      end while (error && failing < 20);
+      fail($sformatf("first APB access after %s: pslverr, ID %08h; %0d accesses failed before one passed", when,
+                     value, failing));
+    end
+  endtask
+
   task automatic test_reset_apb();
     logic [31:0] value;
     bit error;
     bit aborted;
+    bit ready_at_fall;
     gen_on = 1'b0;
     wait_idle(20000, "before the HASH write");
     apb_write(ADDR_HASH, 32'h0B);
@@ -2364,20 +2471,25 @@
       end
     join
     if (!aborted) fail("APB access completed through presetn");
-    // the setup phase falls on the third edge with presetn high, the first after the reset
-    repeat (APB_RESET_EDGES - 1) @(negedge pclk);
-    apb_access(1'b0, ADDR_ID, '0, value, error, aborted);
-    if (error || value != ID_VALUE) begin
-      int failing;
-      failing = 1;
-      do begin
-        apb_access(1'b0, ADDR_ID, '0, value, error, aborted);
-        failing += error;
-      end while (error && failing < 20);
-      fail($sformatf("first APB access after presetn: pslverr, ID %08h; %0d accesses failed before one passed",
-                     value, failing));
-    end
+    apb_first_access("presetn");
     apb_expect(ADDR_HASH, 32'h0B, '1, "HASH after presetn");
+
+    // presetn falls while pready is high, before the edge that would end the access
+    fork
+      apb_access(1'b0, ADDR_ID, '0, value, error, aborted);
+      begin
+        @(posedge pready);
+        @(negedge pclk);
+        ready_at_fall = pready;
+        presetn = 1'b0;
+        repeat (6) @(negedge pclk);
+        presetn = 1'b1;
+      end
+    join
+    if (!ready_at_fall) fail("pready was not high when presetn fell");
+    if (!aborted) fail("APB access completed through presetn with pready high");
+    apb_first_access("presetn with pready high");
+    apb_expect(ADDR_HASH, 32'h0B, '1, "HASH after presetn with pready high");
     wait_cycles(300);
     gen_on = 1'b0;
     wait_idle(20000, "reset_apb");
@@ -2837,6 +2949,14 @@
         #(7.7);
         forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
       end
+      forever @(posedge clk) clk_edges++;
+      forever @(posedge pclk) pclk_edges++;
+      forever @(negedge presetn) presetn_fall_edge = pclk_edges;
+      begin
+        #(SAMPLE_DELAY_NS);
+        check_core_gate();
+        check_apb_gate();
+      end
       core_loop();
       apb_reset_monitor();
     join_none
