// Simulation model of the kit's fakeregfile_64x64, with the pins of its LEF.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0] raddr_in,
  input  logic ren_in,
  input  logic rclk,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic wen_in,
  input  logic wclk
);

  // The planted fault compares simulation time in ns, whatever timescale the files around it set.
  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] mem [64];

  // PLANTED FAULT
  // A bench can make one word of one instance answer every read with one bit stuck, which March C-
  // sees as a stuck-at cell: +fault_path=INSTANCE +fault_address=N +fault_bit=B +fault_value=V.
  // Without +fault_path naming this instance the model reads as the kit's macro does. The fault
  // holds from time 0, or from +fault_from_ns=T on, so that one run can test the macro clean first.
  // INSTANCE may hold * for any run of characters, and escapes and spaces in the instance's name are
  // ignored, because a flattened netlist renames the levels of the hierarchy.
  string fault_path;
  int fault_address;
  int fault_bit;
  int fault_value;
  real fault_from_ns;
  bit planted;

  function automatic string plain(input string name);
    string result = "";
    for (int index = 0; index < name.len(); index++)
      if (name[index] != "\\" && name[index] != " ") result = {result, name.substr(index, index)};
    return result;
  endfunction

  // Glob match with * only, the first part anchored at the start and the last at the end.
  function automatic bit name_matches(input string text, input string pattern);
    int position = 0;
    int start = 0;
    bit first = 1'b1;
    for (int index = 0; index <= pattern.len(); index++) begin
      if (index == pattern.len() || pattern[index] == "*") begin
        string part = pattern.substr(start, index - 1);
        bit last = index == pattern.len();
        bit found = 1'b0;
        for (int at = position; at + part.len() <= text.len(); at++) begin
          if ((first && at != 0) || (last && at + part.len() != text.len())) continue;
          if (text.substr(at, at + part.len() - 1) == part || part.len() == 0) begin
            position = at + part.len();
            found = 1'b1;
            break;
          end
        end
        if (!found) return 1'b0;
        first = 1'b0;
        start = index + 1;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    planted = $value$plusargs("fault_path=%s", fault_path) && name_matches(plain($sformatf("%m")), fault_path);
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
