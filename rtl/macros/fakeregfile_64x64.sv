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

  logic [63:0] mem [64];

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
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
