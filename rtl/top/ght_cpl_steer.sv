// Completion port register that sends each completion to the slice named in its pending tag.
module ght_cpl_steer (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,

  // COMPLETION PORT
  input  logic mem_cpl_valid,
  output logic mem_cpl_ready,
  input  ght_pkg::cpl_hdr_t mem_cpl_hdr,
  input  logic [ght_pkg::DATA_W-1:0] mem_cpl_data,

  // SLICE PORTS
  output logic [ght_pkg::SLICES-1:0] slice_valid,
  input  logic [ght_pkg::SLICES-1:0] slice_ready,
  output ght_pkg::cpl_hdr_t slice_hdr,             // same for every slice
  output logic [ght_pkg::DATA_W-1:0] slice_data
);

  import ght_pkg::*;

  // Only the status and pending tag are registered, the reserved bits are ignored.
  localparam int FIELDS_W = 2 + SLICE_W + INDEX_W;

  // PORT REGISTER
  logic out_valid;
  logic out_ready;
  logic [1:0] out_status;
  ptag_t out_ptag;

  ght_skid #(
    .WIDTH(FIELDS_W + DATA_W)
  ) u_port_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(mem_cpl_valid),
    .in_ready(mem_cpl_ready),
    .in_data({mem_cpl_hdr.status, mem_cpl_hdr.ptag, mem_cpl_data}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data({out_status, out_ptag, slice_data})
  );

  // STEERING
  always_comb begin
    slice_valid = '0;
    slice_valid[out_ptag.slice] = out_valid;
  end

  assign out_ready = slice_ready[out_ptag.slice];

  always_comb begin
    slice_hdr = '0;
    slice_hdr.status = out_status;
    slice_hdr.ptag = out_ptag;
  end

endmodule
