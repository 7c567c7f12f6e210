// Registers on every wide channel between the spine and one slice, with the link request arbiter.
module ght_slice_port (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,

  // LINK REQUESTS
  input  logic [1:0] link_valid,
  output logic [1:0] link_ready,
  output logic link_room,                          // the request register can take a request now
  input  ght_pkg::req_hdr_t [1:0] link_hdr,
  input  logic [1:0][ght_pkg::DATA_W-1:0] link_data,

  // REQUEST TO THE SLICE
  output logic req_valid,
  input  logic req_ready,
  output ght_pkg::req_hdr_t req_hdr,
  output logic [ght_pkg::DATA_W-1:0] req_data,
  output logic req_link,

  // MEMORY REQUEST FROM THE SLICE
  input  logic slice_mem_valid,
  output logic slice_mem_ready,
  input  ght_pkg::mem_hdr_t slice_mem_hdr,
  input  logic [ght_pkg::DATA_W-1:0] slice_mem_data,

  // MEMORY REQUEST TO THE ARBITER
  output logic mem_valid,
  input  logic mem_ready,
  output ght_pkg::mem_hdr_t mem_hdr,               // ptag.slice is filled in by the arbiter
  output logic [ght_pkg::DATA_W-1:0] mem_data,

  // COMPLETION FROM THE STEERING
  input  logic cpl_valid,
  output logic cpl_ready,
  input  ght_pkg::cpl_hdr_t cpl_hdr,
  input  logic [ght_pkg::DATA_W-1:0] cpl_data,

  // COMPLETION TO THE SLICE
  output logic slice_cpl_valid,
  input  logic slice_cpl_ready,
  output ght_pkg::cpl_hdr_t slice_cpl_hdr,
  output logic [ght_pkg::DATA_W-1:0] slice_cpl_data,

  // RESPONSE FROM THE SLICE
  input  logic slice_rsp_valid,
  output logic slice_rsp_ready,
  input  ght_pkg::rsp_hdr_t slice_rsp_hdr,
  input  logic [ght_pkg::DATA_W-1:0] slice_rsp_data,
  input  logic slice_rsp_link,

  // RESPONSE TO THE LINK ARBITERS
  output logic [1:0] rsp_valid,                    // one per link
  input  logic [1:0] rsp_ready,
  output ght_pkg::rsp_hdr_t rsp_hdr,
  output logic [ght_pkg::DATA_W-1:0] rsp_data
);

  import ght_pkg::*;

  // Reserved header fields are not registered. The slice drives them low, and the
  // memory request's slice number is written by the arbiter.
  localparam int MEM_FIELDS_W = LINE_W + INDEX_W + OPCODE_W;
  localparam int CPL_FIELDS_W = 2 + SLICE_W + INDEX_W;
  localparam int RSP_FIELDS_W = 1 + TOKEN_W + TAG_W + SOURCE_W + OPCODE_W + 2;

  // LINK ARBITER
  logic favor_link1;                               // link 1 wins the next tie
  logic [1:0] grant;
  logic request_in_valid;
  logic request_in_ready;
  req_hdr_t request_in_hdr;
  logic [DATA_W-1:0] request_in_data;

  assign grant[0] = link_valid[0] && (!link_valid[1] || !favor_link1);
  assign grant[1] = link_valid[1] && (!link_valid[0] || favor_link1);
  assign request_in_valid = |link_valid;
  assign request_in_hdr = grant[1] ? link_hdr[1] : link_hdr[0];
  assign request_in_data = grant[1] ? link_data[1] : link_data[0];
  assign link_ready = grant & {2{request_in_ready}};
  assign link_room = request_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_link1 <= 1'b0;
    end else if (|link_ready) begin
      favor_link1 <= grant[0];
    end
  end

  // REQUEST REGISTER
  ght_skid #(
    .WIDTH(REQ_HDR_W + DATA_W + 1)
  ) u_request_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(request_in_valid),
    .in_ready(request_in_ready),
    .in_data({request_in_hdr, request_in_data, grant[1]}),
    .out_valid(req_valid),
    .out_ready(req_ready),
    .out_data({req_hdr, req_data, req_link})
  );

  // MEMORY REQUEST REGISTER
  logic [LINE_W-1:0] mem_line;
  logic [INDEX_W-1:0] mem_index;
  logic [OPCODE_W-1:0] mem_opcode;

  ght_skid #(
    .WIDTH(MEM_FIELDS_W + DATA_W)
  ) u_mem_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(slice_mem_valid),
    .in_ready(slice_mem_ready),
    .in_data({slice_mem_hdr.line, slice_mem_hdr.ptag.index, slice_mem_hdr.opcode, slice_mem_data}),
    .out_valid(mem_valid),
    .out_ready(mem_ready),
    .out_data({mem_line, mem_index, mem_opcode, mem_data})
  );

  always_comb begin
    mem_hdr = '0;
    mem_hdr.line = mem_line;
    mem_hdr.ptag.index = mem_index;
    mem_hdr.opcode = mem_opcode;
  end

  // COMPLETION REGISTER
  logic [CPL_FIELDS_W-1:0] slice_cpl_fields;

  ght_skid #(
    .WIDTH(CPL_FIELDS_W + DATA_W)
  ) u_completion_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(cpl_valid),
    .in_ready(cpl_ready),
    .in_data({cpl_hdr.status, cpl_hdr.ptag, cpl_data}),
    .out_valid(slice_cpl_valid),
    .out_ready(slice_cpl_ready),
    .out_data({slice_cpl_fields, slice_cpl_data})
  );

  assign slice_cpl_hdr = {{(RSP_HDR_W - CPL_FIELDS_W){1'b0}}, slice_cpl_fields};

  // RESPONSE REGISTER
  logic response_valid;
  logic response_link;
  logic [RSP_FIELDS_W-1:0] response_fields;

  ght_skid #(
    .WIDTH(RSP_FIELDS_W + DATA_W + 1)
  ) u_response_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(slice_rsp_valid),
    .in_ready(slice_rsp_ready),
    .in_data({slice_rsp_hdr[RSP_FIELDS_W-1:0], slice_rsp_data, slice_rsp_link}),
    .out_valid(response_valid),
    .out_ready(rsp_ready[response_link]),
    .out_data({response_fields, rsp_data, response_link})
  );

  assign rsp_valid[0] = response_valid && !response_link;
  assign rsp_valid[1] = response_valid && response_link;
  assign rsp_hdr = {{(RSP_HDR_W - RSP_FIELDS_W){1'b0}}, response_fields};

endmodule
