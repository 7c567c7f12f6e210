// Two-entry skid buffer with registered valid, ready and data.
module ght_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic out_free;
  logic take;
  logic control_enable;
  logic out_enable;
  logic spare_enable;
  logic control_clk;
  logic out_clk;
  logic spare_clk;

  // Ready is the inverted spare flag, gated by reset so that nothing is taken while the buffer is held.
  assign in_ready = !spare_valid && rst_n;
  assign out_free = !out_valid || out_ready;
  assign take = in_valid && in_ready;

  // CLOCK GATES
  assign control_enable = !rst_n || out_valid || spare_valid || in_valid;
  assign out_enable = out_free && (spare_valid || take);
  assign spare_enable = !out_free && take;

  ght_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  ght_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_enable),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  ght_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_enable),
    .scan_en(scan_en),
    .gclk(spare_clk)
  );

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  // DATA
  always_ff @(posedge out_clk) begin
    if (spare_valid) begin
      out_data <= spare_data;
    end else begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
