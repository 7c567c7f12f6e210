`timescale 1ns/1ps

module ght_scan_tb;

  localparam int CHAINS = 42;
  localparam int MAX_LENGTH = 4096;
  localparam logic [3:0] IR_TEST_MODE = 4'h2;

  // RUN OPTIONS
  real shift_period_ns = 10.0;
  real tck_period_ns = 20.0;
  int extra_cycles = 200;
  string chain_file = "scan_chain_summary.tsv";
  int report_limit = 10;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Every functional input is held low.
  ght_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .link0_req_valid(1'b0),
    .link0_req_ready(),
    .link0_req_hdr(64'd0),
    .link0_req_data(128'd0),
    .link1_req_valid(1'b0),
    .link1_req_ready(),
    .link1_req_hdr(64'd0),
    .link1_req_data(128'd0),
    .link0_rsp_valid(),
    .link0_rsp_ready(1'b0),
    .link0_rsp_hdr(),
    .link0_rsp_data(),
    .link1_rsp_valid(),
    .link1_rsp_ready(1'b0),
    .link1_rsp_hdr(),
    .link1_rsp_data(),
    .mem_req_valid(),
    .mem_req_ready(1'b0),
    .mem_req_hdr(),
    .mem_req_data(),
    .mem_cpl_valid(1'b0),
    .mem_cpl_ready(),
    .mem_cpl_hdr(48'd0),
    .mem_cpl_data(128'd0),
    .pclk(pclk),
    .presetn(presetn),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'd0),
    .pwdata(32'd0),
    .prdata(),
    .pready(),
    .pslverr(),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // clk and pclk shift together, as the tester drives them. tck runs only while the TAP is loaded.
  bit shift_clocks = 1'b0;
  bit tap_clock_on = 1'b1;

  initial begin
    void'($value$plusargs("shift_period_ns=%f", shift_period_ns));
    forever begin
      #(shift_period_ns / 2.0);
      if (shift_clocks) begin
        clk = !clk;
        pclk = !pclk;
      end
    end
  end

  initial begin
    #(tck_period_ns / 4.0);
    forever begin
      #(tck_period_ns / 2.0);
      tck = tap_clock_on ? !tck : 1'b0;
    end
  end

  // TAP ACCESS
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

  task automatic tap_dr_bit(input bit data_in, output bit data_out);
    bit unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, data_in, data_out);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // PATTERNS
  // Each chain gets an alternating start in its own phase, then a single one at a place of its own,
  // then a sequence of its own, so that a chain that is swapped, shortened or lengthened mismatches.
  function automatic bit pattern(input int chain, input int cycle);
    int mixed;
    if (cycle < 32) return 1'((cycle + chain) % 2);
    if (cycle < 32 + 2 * CHAINS) return cycle == 32 + 2 * chain;
    mixed = cycle * 131 + chain * 977;
    return 1'((mixed ^ (mixed >> 3) ^ (mixed >> 7) ^ (mixed >> 11)) & 1);
  endfunction

  // CHAIN FIGURES
  int length [CHAINS];
  bit inverting [CHAINS];

  task automatic read_chains();
    int fd;
    int chain;
    int chain_length;
    int chain_inverting;
    int lockups;
    string header;
    fd = $fopen(chain_file, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", chain_file);
      $finish;
    end
    void'($fgets(header, fd));
    for (int i = 0; i < CHAINS; i++) length[i] = 0;
    while ($fscanf(fd, "%d %d %d %d", chain, chain_length, chain_inverting, lockups) == 4) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        inverting[chain] = chain_inverting[0];
      end
    end
    $fclose(fd);
  endtask

  // SEQUENCE
  bit failed = 1'b0;
  int errors = 0;
  logic [CHAINS-1:0] seen [MAX_LENGTH + 1024];

  initial begin
    bit readback;
    bit unused;
    int longest;
    int cycles;
    int chain_errors [CHAINS];
    int matched;

    void'($value$plusargs("chains=%s", chain_file));
    void'($value$plusargs("extra_cycles=%d", extra_cycles));
    void'($value$plusargs("report_limit=%d", report_limit));
    read_chains();
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] <= 0) begin
        $display("ERROR chain %0d has no length in %s", i, chain_file);
        failed = 1'b1;
      end
      if (length[i] > longest) longest = length[i];
    end
    cycles = longest + extra_cycles;
    if (cycles > MAX_LENGTH + 1024) begin
      $display("BENCH FAIL %0d shift cycles, the bench holds %0d", cycles, MAX_LENGTH + 1024);
      $finish;
    end

    // TEST MODE
    // The TAP is reset with its clock running, then TEST_MODE is written and read back.
    repeat (4) @(posedge tck);
    trst_n = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (5) tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_ir(IR_TEST_MODE);
    tap_dr_bit(1'b1, unused);
    tap_dr_bit(1'b1, readback);
    $display("TEST_MODE read back %b", readback);
    if (readback !== 1'b1) begin
      $display("ERROR TEST_MODE reads %b after it was written", readback);
      failed = 1'b1;
    end
    repeat (2) @(posedge tck);
    tap_clock_on = 1'b0;

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a period from the capture edges.
    scan_en = 1'b1;
    #(shift_period_ns);
    shift_clocks = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
    end
    @(negedge clk);
    shift_clocks = 1'b0;

    // COMPARE
    // After n rising edges scan_out shows the bit driven n - length cycles earlier, inverted where
    // the chain inverts.
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors[chain] = 0;
      matched = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        logic expected;
        expected = pattern(chain, cycle - length[chain]) ^ inverting[chain];
        if (seen[cycle][chain] !== expected) begin
          if (errors < report_limit) begin
            $display("ERROR chain %0d shift cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                     chain, cycle, seen[cycle][chain], expected, cycle - length[chain]);
          end
          errors++;
          chain_errors[chain]++;
        end else begin
          matched++;
        end
      end
      $display("CHAIN %0d length %0d inverting %0d checked %0d mismatches %0d", chain, length[chain],
               inverting[chain], cycles - length[chain], chain_errors[chain]);
      if (chain_errors[chain] != 0 || matched == 0) failed = 1'b1;
    end

    $display("FIGURE shift_cycles %0d", cycles);
    $display("FIGURE mismatches %0d", errors);
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
