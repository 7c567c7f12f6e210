// One tracker slice: tag table, reorder store, pending table and their pipeline.
module ght_slice #(parameter int TRACKED_LINES = ght_pkg::TRACKED_LINES) (
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,  output logic req_ready,  input  logic [63:0] req_hdr,  input  logic [127:0] req_data,  input logic req_link,
  output logic mem_valid,  input  logic mem_ready,  output logic [63:0] mem_hdr,  output logic [127:0] mem_data,
  input  logic cpl_valid,  output logic cpl_ready,  input  logic [47:0] cpl_hdr,  input  logic [127:0] cpl_data,
  output logic rsp_valid,  input  logic rsp_ready,  output logic [47:0] rsp_hdr,  output logic [127:0] rsp_data, output logic rsp_link,
  output logic [5:0] stat_entries,
  output logic [6:0] stat_slots,
  output logic [7:0] stat_pending,
  output logic [3:0] stat_events,
  input  logic bist_active, input logic bist_write, input logic bist_read, input logic [6:0] bist_addr, input logic bist_data,
  output logic [3:0] bist_fail,
  input  logic scan_en,
  input  logic [ght_pkg::SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [ght_pkg::SLICE_SCAN_CHAINS-1:0] scan_out
);

  import ght_pkg::*;

  // LOCAL RESET
  // The core reset is registered once more at the slice edge, so that no slice output
  // depends on the rst_n port within the cycle. The register is clocked while either value is low,
  // which also loads it from an unknown start.
  logic local_rst_n;
  logic reset_clk;

  ght_clock_gate u_reset_gate (
    .clk(clk),
    .enable(!(rst_n && local_rst_n)),
    .scan_en(scan_en),
    .gclk(reset_clk)
  );

  always_ff @(posedge reset_clk) begin
    local_rst_n <= rst_n;
  end


  localparam int ENTRY_W = $clog2(TRACKED_LINES);
  localparam int ARRIVAL_W = 1 + DATA_W + REQ_HDR_W;

  // ARRIVAL
  logic arrival_valid;
  logic arrival_ready;
  logic [ARRIVAL_W-1:0] arrival;
  req_hdr_t arrival_hdr;

  // TAG TABLE
  logic [TRACKED_LINES-1:0] lookup_hit;
  logic lookup_in_order;
  logic lookup_stale;
  logic [TRACKED_LINES-1:0] free_entry;
  logic entry_any_free;
  logic entry_early_free;
  logic capture;
  logic alloc_valid;
  logic [TOKEN_W-1:0] alloc_next;
  logic commit_valid;
  logic [TRACKED_LINES-1:0] commit_entry;
  logic commit_last;
  logic [TOKEN_W-1:0] commit_next;
  logic [ENTRY_W-1:0] table_read_index;
  logic [TOKEN_W-1:0] table_read_next;

  // REORDER STORE
  logic slot_free;
  logic park_valid;
  logic [ENTRY_W-1:0] park_entry;
  logic [TOKEN_W-1:0] park_token;
  logic park_last;
  logic park_ready;
  logic [REQ_HDR_W-1:0] park_header;
  logic [DATA_W-1:0] park_data;
  logic wake_valid;
  logic [ENTRY_W-1:0] wake_entry;
  logic [TOKEN_W-1:0] wake_token;
  logic replay_valid;
  logic [ENTRY_W-1:0] replay_entry;
  logic [TOKEN_W-1:0] replay_next;
  logic replay_last;
  logic [REQ_HDR_W-1:0] replay_header;
  logic [DATA_W-1:0] replay_data;
  logic replay_take;

  // PENDING TABLE
  logic pending_free;
  logic [INDEX_W-1:0] pending_free_index;
  logic pending_alloc;
  logic [63:0] pending_alloc_word;
  logic [INDEX_W-1:0] pending_lookup_index;
  logic pending_busy;
  logic pending_release;
  logic [63:0] pending_release_word;

  // RESPONSES
  logic response_valid;
  logic response_take;
  rsp_hdr_t response_hdr;
  logic response_link;
  logic [2:0] decision_events;
  logic drop_event;

  // BIST BUS
  logic bist_load;
  logic bist_active_q;
  logic bist_write_q;
  logic bist_read_q;
  logic [6:0] bist_addr_q;
  logic bist_data_q;

  logic unused_inputs;

  // INPUT REGISTER
  ght_skid #(
    .WIDTH(ARRIVAL_W)
  ) u_input (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .in_valid(req_valid),
    .in_ready(req_ready),
    .in_data({req_link, req_data, req_hdr}),
    .out_valid(arrival_valid),
    .out_ready(arrival_ready),
    .out_data(arrival)
  );

  assign arrival_hdr = req_hdr_t'(arrival[REQ_HDR_W-1:0]);

  // TAG TABLE
  ght_tag_table #(
    .ENTRIES(TRACKED_LINES)
  ) u_tags (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .lookup_source(arrival_hdr.source),
    .lookup_line(arrival_hdr.line),
    .lookup_token(arrival_hdr.token),
    .lookup_hit(lookup_hit),
    .lookup_in_order(lookup_in_order),
    .lookup_stale(lookup_stale),
    .free_entry(free_entry),
    .any_free(entry_any_free),
    .early_free(entry_early_free),
    .capture(capture),
    .alloc_valid(alloc_valid),
    .alloc_next(alloc_next),
    .commit_valid(commit_valid),
    .commit_entry(commit_entry),
    .commit_last(commit_last),
    .commit_next(commit_next),
    .read_index(table_read_index),
    .read_next(table_read_next),
    .used(stat_entries)
  );

  // DECISION AND ISSUE
  ght_issue #(
    .ENTRIES(TRACKED_LINES)
  ) u_issue (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(local_rst_n),
    .arrival_valid(arrival_valid),
    .arrival_ready(arrival_ready),
    .arrival_hdr(arrival_hdr),
    .arrival_data(arrival[REQ_HDR_W +: DATA_W]),
    .arrival_link(arrival[ARRIVAL_W-1]),
    .lookup_hit(lookup_hit),
    .lookup_in_order(lookup_in_order),
    .lookup_stale(lookup_stale),
    .free_entry(free_entry),
    .entry_any_free(entry_any_free),
    .entry_early_free(entry_early_free),
    .capture(capture),
    .alloc_valid(alloc_valid),
    .alloc_next(alloc_next),
    .commit_valid(commit_valid),
    .commit_entry(commit_entry),
    .commit_last(commit_last),
    .commit_next(commit_next),
    .table_read_index(table_read_index),
    .table_read_next(table_read_next),
    .slot_free(slot_free),
    .park_valid(park_valid),
    .park_entry(park_entry),
    .park_token(park_token),
    .park_last(park_last),
    .park_ready(park_ready),
    .park_header(park_header),
    .park_data(park_data),
    .wake_valid(wake_valid),
    .wake_entry(wake_entry),
    .wake_token(wake_token),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_next(replay_next),
    .replay_last(replay_last),
    .replay_header(replay_header),
    .replay_data(replay_data),
    .replay_take(replay_take),
    .pending_free(pending_free),
    .pending_index(pending_free_index),
    .pending_alloc(pending_alloc),
    .pending_word(pending_alloc_word),
    .response_valid(response_valid),
    .response_take(response_take),
    .response_hdr(response_hdr),
    .response_link(response_link),
    .mem_valid(mem_valid),
    .mem_ready(mem_ready),
    .mem_hdr(mem_hdr),
    .mem_data(mem_data),
    .events(decision_events)
  );

  // REORDER STORE
  ght_reorder_store #(
    .ENTRIES(TRACKED_LINES)
  ) u_store (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .slot_free(slot_free),
    .write_valid(park_valid),
    .write_entry(park_entry),
    .write_token(park_token),
    .write_last(park_last),
    .write_ready(park_ready),
    .write_header(park_header),
    .write_data(park_data),
    .wake_valid(wake_valid),
    .wake_entry(wake_entry),
    .wake_token(wake_token),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_next(replay_next),
    .replay_last(replay_last),
    .replay_header(replay_header),
    .replay_data(replay_data),
    .replay_take(replay_take),
    .used(stat_slots),
    .bist_active(bist_active_q),
    .bist_write(bist_write_q),
    .bist_read(bist_read_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_fail(bist_fail[2:0])
  );

  // PENDING TABLE
  ght_pending_table u_pending (
    .clk(clk),
    .rst_n(local_rst_n),
    .free_valid(pending_free),
    .free_index(pending_free_index),
    .alloc(pending_alloc),
    .alloc_word(pending_alloc_word),
    .lookup_index(pending_lookup_index),
    .lookup_busy(pending_busy),
    .release_valid(pending_release),
    .release_word(pending_release_word),
    .used(stat_pending),
    .bist_active(bist_active_q),
    .bist_write(bist_write_q),
    .bist_read(bist_read_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_fail(bist_fail[3])
  );

  // COMPLETIONS AND RESPONSES
  ght_completion u_completion (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(local_rst_n),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_hdr(cpl_hdr),
    .cpl_data(cpl_data),
    .pending_index(pending_lookup_index),
    .pending_busy(pending_busy),
    .pending_release(pending_release),
    .pending_word(pending_release_word),
    .decision_valid(response_valid),
    .decision_take(response_take),
    .decision_hdr(response_hdr),
    .decision_link(response_link),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_hdr(rsp_hdr),
    .rsp_data(rsp_data),
    .rsp_link(rsp_link),
    .drop_event(drop_event)
  );

  assign stat_events = {drop_event, decision_events};

  // BIST BUS REGISTER
  // The bus is not reset by local_rst_n, which is held low for the whole run. It loads
  // while the core is in reset, so it is settled before any functional cycle.
  assign bist_load = !local_rst_n || bist_active;

  always_ff @(posedge clk) begin
    if (bist_load) begin
      bist_active_q <= bist_active;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
    end
  end

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;
  assign unused_inputs = ^scan_in;

endmodule
