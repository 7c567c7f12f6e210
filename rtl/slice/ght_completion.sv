// Completion path that turns pending entries into responses and merges the slice's own answers.
module ght_completion
  import ght_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,

  // COMPLETIONS
  input  logic cpl_valid,
  output logic cpl_ready,
  input  logic [RSP_HDR_W-1:0] cpl_hdr,
  input  logic [DATA_W-1:0] cpl_data,

  // PENDING TABLE
  output logic [INDEX_W-1:0] pending_index,
  input  logic pending_busy,
  output logic pending_release,
  input  logic [63:0] pending_word,

  // DECISION RESPONSES
  input  logic decision_valid,
  output logic decision_take,
  input  rsp_hdr_t decision_hdr,
  input  logic decision_link,

  // RESPONSES
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [RSP_HDR_W-1:0] rsp_hdr,
  output logic [DATA_W-1:0] rsp_data,
  output logic rsp_link,

  // EVENTS
  output logic drop_event
);

  localparam int INPUT_W = INDEX_W + 2 + DATA_W;
  localparam int OUTPUT_W = 1 + RSP_HDR_W + DATA_W;

  cpl_hdr_t header;
  logic [INPUT_W-1:0] input_data;
  logic arrived_valid;
  logic arrived_ready;
  logic [INPUT_W-1:0] arrived_data;
  logic [1:0] arrived_status;
  logic [DATA_W-1:0] arrived_payload;

  logic reply_valid;
  logic [1:0] reply_status;
  logic [DATA_W-1:0] reply_data;
  rsp_hdr_t reply_hdr;
  logic reply_link;
  logic reply_take;
  logic reply_free;
  logic arrived_read;

  logic merge_ready;
  logic merge_reply;
  logic prefer_decision;
  logic [OUTPUT_W-1:0] merge_data;
  logic [OUTPUT_W-1:0] output_data;
  logic unused_fields;

  // INPUT REGISTER
  assign header = cpl_hdr_t'(cpl_hdr);
  assign input_data = {cpl_data, header.status, header.ptag.index};
  assign unused_fields = ^{header.reserved, header.ptag.slice, pending_word[63:RSP_HDR_W+1]};

  ght_skid #(
    .WIDTH(INPUT_W)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(cpl_valid),
    .in_ready(cpl_ready),
    .in_data(input_data),
    .out_valid(arrived_valid),
    .out_ready(arrived_ready),
    .out_data(arrived_data)
  );

  assign pending_index = arrived_data[INDEX_W-1:0];
  assign arrived_status = arrived_data[INDEX_W +: 2];
  assign arrived_payload = arrived_data[INPUT_W-1 -: DATA_W];

  // PENDING READ
  // A completion whose entry is free is dropped at once. Otherwise the entry is read
  // and released together, and the macro output is held while the reply waits.
  assign reply_free = !reply_valid || reply_take;
  assign arrived_read = arrived_valid && pending_busy && reply_free;
  assign arrived_ready = !pending_busy || reply_free;
  assign pending_release = arrived_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= arrived_valid && !pending_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else if (reply_free) begin
      reply_valid <= arrived_read;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived_read) begin
      reply_status <= arrived_status;
      reply_data <= arrived_payload;
    end
  end

  always_comb begin
    reply_hdr = rsp_hdr_t'(pending_word[RSP_HDR_W-1:0]);
    reply_hdr.status = reply_status;
  end

  assign reply_link = pending_word[RSP_HDR_W];

  // MERGE
  // Completions and the decision's RETRY and ERROR answers take turns when both wait.
  assign merge_reply = reply_valid && !(decision_valid && prefer_decision);
  assign reply_take = merge_ready && merge_reply;
  assign decision_take = merge_ready && decision_valid && !merge_reply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_decision <= 1'b0;
    end else if (reply_take || decision_take) begin
      prefer_decision <= reply_take;
    end
  end

  always_comb begin
    if (merge_reply) begin
      merge_data = {reply_link, reply_data, reply_hdr};
    end else begin
      merge_data = {decision_link, {DATA_W{1'b0}}, decision_hdr};
    end
  end

  // OUTPUT REGISTER
  ght_skid #(
    .WIDTH(OUTPUT_W)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(reply_valid || decision_valid),
    .in_ready(merge_ready),
    .in_data(merge_data),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data(output_data)
  );

  assign rsp_hdr = output_data[RSP_HDR_W-1:0];
  assign rsp_data = output_data[RSP_HDR_W +: DATA_W];
  assign rsp_link = output_data[OUTPUT_W-1];

endmodule
