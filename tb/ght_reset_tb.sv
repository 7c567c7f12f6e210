`timescale 1ns/1ps

module ght_reset_tb;

  localparam int GRACE_CYCLES = 3;              // domain clock cycles of reset before outputs are judged
  localparam int HOLD_CYCLES = 8;
  localparam int PULSE_CYCLES = 6;

  // RUN OPTIONS
  real period_ns = 1.111;
  real pclk_period_ns = 10.0;
  real tck_period_ns = 20.0;
  int report_limit = 10;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic presetn;
  logic trst_n;
  logic link0_req_ready;
  logic link1_req_ready;
  logic link0_rsp_valid;
  logic link1_rsp_valid;
  logic [47:0] link0_rsp_hdr;
  logic [47:0] link1_rsp_hdr;
  logic [127:0] link0_rsp_data;
  logic [127:0] link1_rsp_data;
  logic mem_req_valid;
  logic [63:0] mem_req_hdr;
  logic [127:0] mem_req_data;
  logic mem_cpl_ready;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic tdo;

  ght_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .link0_req_valid(1'b0),
    .link0_req_ready(link0_req_ready),
    .link0_req_hdr(64'd0),
    .link0_req_data(128'd0),
    .link1_req_valid(1'b0),
    .link1_req_ready(link1_req_ready),
    .link1_req_hdr(64'd0),
    .link1_req_data(128'd0),
    .link0_rsp_valid(link0_rsp_valid),
    .link0_rsp_ready(1'b1),
    .link0_rsp_hdr(link0_rsp_hdr),
    .link0_rsp_data(link0_rsp_data),
    .link1_rsp_valid(link1_rsp_valid),
    .link1_rsp_ready(1'b1),
    .link1_rsp_hdr(link1_rsp_hdr),
    .link1_rsp_data(link1_rsp_data),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(1'b1),
    .mem_req_hdr(mem_req_hdr),
    .mem_req_data(mem_req_data),
    .mem_cpl_valid(1'b0),
    .mem_cpl_ready(mem_cpl_ready),
    .mem_cpl_hdr(48'd0),
    .mem_cpl_data(128'd0),
    .pclk(pclk),
    .presetn(presetn),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'd0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("report_limit=%d", report_limit));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial forever #(pclk_period_ns / 2.0) pclk = !pclk;
  initial forever #(tck_period_ns / 2.0) tck = !tck;

  // RESET SEQUENCE
  // The resets leave X shortly after time zero, so that the asynchronous TAP reset sees a falling
  // edge as at power-up. Each is released after a few cycles of its own clock, then pulsed once more
  // on its own while the other domains run.
  initial begin
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
  end

  initial begin
    repeat (HOLD_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    #1000;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (PULSE_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    repeat (HOLD_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
    #1200;
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (PULSE_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
  end

  initial begin
    repeat (HOLD_CYCLES) @(posedge tck);
    trst_n <= 1'b1;
    #1400;
    @(posedge tck);
    trst_n <= 1'b0;
    repeat (PULSE_CYCLES) @(posedge tck);
    trst_n <= 1'b1;
  end

  // CHECKS
  int errors = 0;
  int checked_samples = 0;

  function automatic void report(input string message);
    errors++;
    if (errors <= report_limit) begin
      $display("ERROR %.3f ns %s", $realtime, message);
    end
  endfunction

  // core domain
  int core_reset_cycles = 0;
  bit core_judged = 1'b0;

  always @(posedge clk) begin
    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
    if (!rst_n && core_reset_cycles + 1 >= GRACE_CYCLES) begin
      core_judged <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (core_judged) begin
      checked_samples++;
      if ($isunknown(link0_req_ready)) report($sformatf("link0_req_ready is %b", link0_req_ready));
      if ($isunknown(link1_req_ready)) report($sformatf("link1_req_ready is %b", link1_req_ready));
      if ($isunknown(mem_cpl_ready)) report($sformatf("mem_cpl_ready is %b", mem_cpl_ready));
      if ($isunknown(link0_rsp_valid)) report($sformatf("link0_rsp_valid is %b", link0_rsp_valid));
      if ($isunknown(link1_rsp_valid)) report($sformatf("link1_rsp_valid is %b", link1_rsp_valid));
      if ($isunknown(mem_req_valid)) report($sformatf("mem_req_valid is %b", mem_req_valid));
      if (!rst_n && core_reset_cycles >= GRACE_CYCLES) begin
        if (link0_req_ready !== 1'b0) report($sformatf("link0_req_ready is %b in reset", link0_req_ready));
        if (link1_req_ready !== 1'b0) report($sformatf("link1_req_ready is %b in reset", link1_req_ready));
        if (mem_cpl_ready !== 1'b0) report($sformatf("mem_cpl_ready is %b in reset", mem_cpl_ready));
      end
    end
  end

  // APB domain
  int apb_reset_cycles = 0;
  bit apb_judged = 1'b0;

  always @(posedge pclk) begin
    apb_reset_cycles <= presetn ? 0 : apb_reset_cycles + 1;
    if (!presetn && apb_reset_cycles + 1 >= GRACE_CYCLES) begin
      apb_judged <= 1'b1;
    end
  end

  always @(negedge pclk) begin
    if (apb_judged) begin
      checked_samples++;
      if ($isunknown(pready)) report($sformatf("pready is %b", pready));
      if ($isunknown(pslverr)) report($sformatf("pslverr is %b", pslverr));
      if (!presetn && apb_reset_cycles >= GRACE_CYCLES && pready !== 1'b0) begin
        report($sformatf("pready is %b in reset", pready));
      end
    end
  end

  // TAP domain
  // tdo changes on the falling edge, so it is judged at the rising one.
  int tap_reset_cycles = 0;
  bit tap_judged = 1'b0;

  always @(posedge tck) begin
    if (tap_judged) begin
      checked_samples++;
      if ($isunknown(tdo)) report($sformatf("tdo is %b", tdo));
    end
    tap_reset_cycles <= trst_n ? 0 : tap_reset_cycles + 1;
    if (!trst_n && tap_reset_cycles + 1 >= GRACE_CYCLES) begin
      tap_judged <= 1'b1;
    end
  end

  // HANDSHAKE OUTPUTS IN RESET
  // These must be known and low while their reset port is low, with no clock edge needed, so they are
  // sampled just after the port falls and just after every edge of their clock.
  localparam real SETTLE_NS = 0.01;
  int core_gate_samples = 0;
  int apb_gate_samples = 0;

  always @(negedge rst_n or posedge clk or negedge clk) begin
    #(SETTLE_NS);
    if (rst_n === 1'b0) begin
      core_gate_samples++;
      if (link0_req_ready !== 1'b0) report($sformatf("link0_req_ready is %b with rst_n low", link0_req_ready));
      if (link1_req_ready !== 1'b0) report($sformatf("link1_req_ready is %b with rst_n low", link1_req_ready));
      if (mem_cpl_ready !== 1'b0) report($sformatf("mem_cpl_ready is %b with rst_n low", mem_cpl_ready));
      if (link0_rsp_valid !== 1'b0) report($sformatf("link0_rsp_valid is %b with rst_n low", link0_rsp_valid));
      if (link1_rsp_valid !== 1'b0) report($sformatf("link1_rsp_valid is %b with rst_n low", link1_rsp_valid));
      if (mem_req_valid !== 1'b0) report($sformatf("mem_req_valid is %b with rst_n low", mem_req_valid));
    end
  end

  always @(negedge presetn or posedge pclk or negedge pclk) begin
    #(SETTLE_NS);
    if (presetn === 1'b0) begin
      apb_gate_samples++;
      if (pready !== 1'b0) report($sformatf("pready is %b with presetn low", pready));
    end
  end

  // VERDICT
  initial begin
    #2400;
    $display("FIGURE checked_samples %0d", checked_samples);
    $display("FIGURE gate_samples %0d", core_gate_samples + apb_gate_samples);
    if (!core_judged || !apb_judged || !tap_judged) begin
      report("a reset was never held for the grace cycles");
    end
    if (core_gate_samples == 0 || apb_gate_samples == 0) begin
      report("handshake outputs never sampled with a reset port low");
    end
    if (errors > 0) begin
      $display("FIGURE x_errors %0d", errors);
      $display("BENCH FAIL");
      $error("%0d reset check errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
