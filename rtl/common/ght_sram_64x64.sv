// 64-word by 64-bit register file with its March C- collar.
module ght_sram_64x64 (
  input  logic clk,
  input  logic wen,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  logic ren,
  input  logic [5:0] raddr,
  output logic [63:0] rdata,
  input  logic bist_active,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [6:0] bist_addr,
  input  logic bist_data,
  output logic bist_fail
);

  logic in_range;
  logic mem_wen;
  logic mem_ren;
  logic [5:0] mem_waddr;
  logic [5:0] mem_raddr;
  logic [63:0] mem_wdata;
  logic compare_pending;
  logic expect_bit;

  // BIST MUX
  // Addresses 64 to 127 of the shared BIST sweep do not exist in this macro and are skipped.
  assign in_range = !bist_addr[6];
  assign mem_wen = bist_active ? (bist_write && in_range) : wen;
  assign mem_ren = bist_active ? (bist_read && in_range) : ren;
  assign mem_waddr = bist_active ? bist_addr[5:0] : waddr;
  assign mem_raddr = bist_active ? bist_addr[5:0] : raddr;
  assign mem_wdata = bist_active ? {64{bist_data}} : wdata;

  fakeregfile_64x64 u_mem (
    .rdata_out(rdata),
    .raddr_in(mem_raddr),
    .ren_in(mem_ren),
    .rclk(clk),
    .waddr_in(mem_waddr),
    .wdata_in(mem_wdata),
    .wmask_in({64{1'b1}}),
    .wen_in(mem_wen),
    .wclk(clk)
  );

  // COMPARE
  always_ff @(posedge clk) begin
    if (!bist_active) begin
      compare_pending <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare_pending <= mem_ren;
      bist_fail <= compare_pending && (rdata != {64{expect_bit}});
    end
  end

  always_ff @(posedge clk) begin
    if (mem_ren) begin
      expect_bit <= bist_data;
    end
  end

endmodule
