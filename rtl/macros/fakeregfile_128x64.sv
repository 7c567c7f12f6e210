// Simulation model of the kit's fakeregfile_128x64, with the pins of its LEF.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0] raddr_in,
  input  logic ren_in,
  input  logic rclk,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic wen_in,
  input  logic wclk
);

  // The planted fault compares simulation time in ns, whatever timescale the files around it set.
  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] mem [128];

  // PLANTED FAULT
  // A bench can make one word of one instance answer every read with one bit stuck, which March C-
  // sees as a stuck-at cell: +fault_path=INSTANCE +fault_address=N +fault_bit=B +fault_value=V.
  // Without +fault_path naming this instance the model reads as the kit's macro does. The fault
  // holds from time 0, or from +fault_from_ns=T on, so that one run can test the macro clean first.
  string fault_path;
  int fault_address;
  int fault_bit;
  int fault_value;
  real fault_from_ns;
  bit planted;

  initial begin
    planted = $value$plusargs("fault_path=%s", fault_path) && $sformatf("%m") == fault_path;
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    if (!$value$plusargs("fault_from_ns=%f", fault_from_ns)) fault_from_ns = 0.0;
  end

  function automatic logic [63:0] stuck(input logic [63:0] word, input int address);
    if (planted && address == fault_address && $realtime >= fault_from_ns) word[fault_bit] = fault_value[0];
    return word;
  endfunction

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word being written in the same cycle returns unknown data.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && (waddr_in == raddr_in)) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= stuck(mem[raddr_in], int'(raddr_in));
    end
  end

endmodule
