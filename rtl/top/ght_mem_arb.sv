// Round-robin arbiter of the slices' memory requests onto the memory request port.
module ght_mem_arb (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,

  // SLICE PORTS
  input  logic [ght_pkg::SLICES-1:0] slice_valid,
  output logic [ght_pkg::SLICES-1:0] slice_ready,
  input  ght_pkg::mem_hdr_t [ght_pkg::SLICES-1:0] slice_hdr,
  input  logic [ght_pkg::SLICES-1:0][ght_pkg::DATA_W-1:0] slice_data,

  // MEMORY REQUEST PORT
  output logic mem_req_valid,
  input  logic mem_req_ready,
  output ght_pkg::mem_hdr_t mem_req_hdr,
  output logic [ght_pkg::DATA_W-1:0] mem_req_data
);

  import ght_pkg::*;

  localparam int FIELDS_W = LINE_W + SLICE_W + INDEX_W + OPCODE_W;
  localparam int PAYLOAD_W = FIELDS_W + DATA_W;

  // ROUND ROBIN
  logic [SLICE_W-1:0] last_slice;                  // most recent winner, lowest priority next
  logic [SLICES-1:0] grant;
  logic [SLICE_W-1:0] grant_slice;
  logic [SLICE_W-1:0] candidate;
  logic in_ready;

  always_comb begin
    grant = '0;
    grant_slice = '0;
    for (int step = 1; step <= SLICES; step++) begin
      candidate = last_slice + SLICE_W'(step);
      if (grant == '0 && slice_valid[candidate]) begin
        grant[candidate] = 1'b1;
        grant_slice = candidate;
      end
    end
  end

  assign slice_ready = grant & {SLICES{in_ready}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice <= SLICE_W'(SLICES - 1);
    end else if (|slice_ready) begin
      last_slice <= grant_slice;
    end
  end

  // PAYLOAD SELECT
  logic [PAYLOAD_W-1:0] chosen_payload;

  always_comb begin
    chosen_payload = '0;
    for (int k = 0; k < SLICES; k++) begin
      chosen_payload = chosen_payload | ({PAYLOAD_W{grant[k]}} & {slice_hdr[k].line, SLICE_W'(k), slice_hdr[k].ptag.index, slice_hdr[k].opcode, slice_data[k]});
    end
  end

  // PORT REGISTER
  logic out_valid;
  logic [FIELDS_W-1:0] out_fields;

  ght_skid #(
    .WIDTH(PAYLOAD_W)
  ) u_port_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(|slice_valid),
    .in_ready(in_ready),
    .in_data(chosen_payload),
    .out_valid(out_valid),
    .out_ready(mem_req_ready),
    .out_data({out_fields, mem_req_data})
  );

  assign mem_req_valid = out_valid && rst_n;
  assign mem_req_hdr = {{(REQ_HDR_W - FIELDS_W){1'b0}}, out_fields};

endmodule
