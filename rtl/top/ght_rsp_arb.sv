// Round-robin arbiter of the slices' responses onto one link's response port.
module ght_rsp_arb (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,

  // SLICE PORTS
  input  logic [ght_pkg::SLICES-1:0] slice_valid,
  output logic [ght_pkg::SLICES-1:0] slice_ready,
  input  ght_pkg::rsp_hdr_t [ght_pkg::SLICES-1:0] slice_hdr,
  input  logic [ght_pkg::SLICES-1:0][ght_pkg::DATA_W-1:0] slice_data,

  // LINK RESPONSE PORT
  output logic rsp_valid,
  input  logic rsp_ready,
  output ght_pkg::rsp_hdr_t rsp_hdr,
  output logic [ght_pkg::DATA_W-1:0] rsp_data
);

  import ght_pkg::*;

  // Reserved header bits are driven low by the slices and are not registered.
  localparam int FIELDS_W = 1 + TOKEN_W + TAG_W + SOURCE_W + OPCODE_W + 2;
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
      chosen_payload = chosen_payload | ({PAYLOAD_W{grant[k]}} & {slice_hdr[k][FIELDS_W-1:0], slice_data[k]});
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
    .out_ready(rsp_ready),
    .out_data({out_fields, rsp_data})
  );

  assign rsp_valid = out_valid && rst_n;
  assign rsp_hdr = {{(RSP_HDR_W - FIELDS_W){1'b0}}, out_fields};

endmodule
