`timescale 1ns/1ps

module ght_bist_tap_tb;

  // TAP CODES
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_START = 4'h3;
  localparam logic [3:0] IR_BIST_STATUS = 4'h4;

  // RUN OPTIONS
  real period_ns = 1.111;
  real tck_period_ns = 20.0;
  logic [31:0] expect_idcode = 32'h1475_4001;
  int expect_fail = 0;
  int expect_macro = 0;
  int expect_addr = 0;
  longint cycle_limit = 50000;
  int poll_limit = 40;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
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

  // Every input that the bench does not drive is held low.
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
    .link0_rsp_ready(1'b0),
    .link0_rsp_hdr(link0_rsp_hdr),
    .link0_rsp_data(link0_rsp_data),
    .link1_rsp_valid(link1_rsp_valid),
    .link1_rsp_ready(1'b0),
    .link1_rsp_hdr(link1_rsp_hdr),
    .link1_rsp_data(link1_rsp_data),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(1'b0),
    .mem_req_hdr(mem_req_hdr),
    .mem_req_data(mem_req_data),
    .mem_cpl_valid(1'b0),
    .mem_cpl_ready(mem_cpl_ready),
    .mem_cpl_hdr(48'd0),
    .mem_cpl_data(128'd0),
    .pclk(1'b0),
    .presetn(1'b0),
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
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // CLOCKS
  longint cycle = 0;
  bit failed = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("tck_period_ns=%f", tck_period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    #(tck_period_ns / 4.0);
    forever #(tck_period_ns / 2.0) tck = !tck;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= cycle_limit) begin
      $display("BENCH FAIL watchdog: %0d core cycles without a result", cycle);
      $finish;
    end
  end

  // TAP ACCESS
  // Inputs change on the falling edge of tck and tdo is sampled on the rising one.
  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_ir(input logic [3:0] code);
    bit unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], unused);
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit unused;
    bit out_bit;
    data_out = '0;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %s", message);
      failed = 1'b1;
    end
  endfunction

  // SEQUENCE
  initial begin
    logic [31:0] idcode;
    logic [31:0] status;
    longint start_cycle;
    longint done_cycle;
    int polls;
    bit done;
    bit unused;

    void'($value$plusargs("expect_idcode=%h", expect_idcode));
    void'($value$plusargs("expect_fail=%d", expect_fail));
    void'($value$plusargs("expect_macro=%d", expect_macro));
    void'($value$plusargs("expect_addr=%d", expect_addr));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));

    // RESET
    repeat (8) @(posedge clk);
    trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    repeat (5) tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);

    // IDCODE
    // The instruction register resets to IDCODE, so the data register is read without an IR scan.
    tap_dr(32, 32'd0, idcode);
    $display("IDCODE 0x%08h", idcode);
    check(idcode === expect_idcode, $sformatf("IDCODE 0x%08h, expected 0x%08h", idcode, expect_idcode));

    // START
    tap_ir(IR_BIST_START);
    tap_dr(1, 32'd1, status);
    start_cycle = cycle;

    // POLL
    tap_ir(IR_BIST_STATUS);
    done = 1'b0;
    polls = 0;
    while (!done && polls < poll_limit) begin
      tap_dr(16, 32'd0, status);
      polls++;
      done = status[0] === 1'b1;
    end
    done_cycle = cycle;

    $display("BIST_STATUS 0x%04h done %0d fail %0d running %0d macro %0d address %0d after %0d polls",
             status[15:0], status[0], status[1], status[2], status[7:3], status[14:8], polls);
    $display("FIGURE bist_poll_cycles %0d", done_cycle - start_cycle);
    check(done, "BIST did not report done");
    check(!$isunknown(status[15:0]), "BIST_STATUS has unknown bits");
    check(status[15] === 1'b0, "BIST_STATUS bit 15 is set");
    if (expect_fail) begin
      check(status[1] === 1'b1, "BIST passed, a failure was expected");
      check(status[7:3] === 5'(expect_macro),
            $sformatf("failing macro %0d, expected %0d", status[7:3], expect_macro));
      check(status[14:8] === 7'(expect_addr),
            $sformatf("failing address %0d, expected %0d", status[14:8], expect_addr));
    end else begin
      check(status[1] === 1'b0, $sformatf("BIST failed at macro %0d address %0d", status[7:3], status[14:8]));
    end

    $display("FIGURE cycles %0d", cycle);
    check(cycle < cycle_limit, $sformatf("%0d core cycles, limit %0d", cycle, cycle_limit));
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
