// Ordering decision and issue register of the slice.
module ght_issue
  import ght_pkg::*;
#(
  parameter int ENTRIES = TRACKED_LINES,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,

  // ARRIVAL
  input  logic arrival_valid,
  output logic arrival_ready,
  input  req_hdr_t arrival_hdr,
  input  logic [DATA_W-1:0] arrival_data,
  input  logic arrival_link,

  // TAG TABLE
  input  logic [ENTRIES-1:0] lookup_hit,
  input  logic lookup_in_order,
  input  logic lookup_stale,
  input  logic [ENTRIES-1:0] free_entry,
  input  logic entry_any_free,
  input  logic entry_early_free,
  output logic capture,
  output logic alloc_valid,
  output logic [TOKEN_W-1:0] alloc_next,
  output logic commit_valid,
  output logic [ENTRIES-1:0] commit_entry,
  output logic commit_last,
  output logic [TOKEN_W-1:0] commit_next,
  output logic [ENTRY_W-1:0] table_read_index,
  input  logic [TOKEN_W-1:0] table_read_next,

  // REORDER STORE
  input  logic slot_free,
  output logic park_valid,
  output logic [ENTRY_W-1:0] park_entry,
  output logic [TOKEN_W-1:0] park_token,
  output logic park_last,
  output logic park_ready,
  output logic [REQ_HDR_W-1:0] park_header,
  output logic [DATA_W-1:0] park_data,
  output logic wake_valid,
  output logic [ENTRY_W-1:0] wake_entry,
  output logic [TOKEN_W-1:0] wake_token,
  input  logic replay_valid,
  input  logic [ENTRY_W-1:0] replay_entry,
  input  logic [TOKEN_W-1:0] replay_next,
  input  logic replay_last,
  input  logic [REQ_HDR_W-1:0] replay_header,
  input  logic [DATA_W-1:0] replay_data,
  output logic replay_take,

  // PENDING TABLE
  input  logic pending_free,
  input  logic [INDEX_W-1:0] pending_index,
  output logic pending_alloc,
  output logic [63:0] pending_word,

  // RESPONSES
  output logic response_valid,
  input  logic response_take,
  output rsp_hdr_t response_hdr,
  output logic response_link,

  // MEMORY REQUESTS
  output logic mem_valid,
  input  logic mem_ready,
  output logic [REQ_HDR_W-1:0] mem_hdr,
  output logic [DATA_W-1:0] mem_data,

  // EVENTS
  output logic [2:0] events                 // stale, no entry, no slot
);

  localparam int ISSUE_W = OPCODE_W + INDEX_W + LINE_W + DATA_W;

  typedef enum logic [1:0] {
    KIND_ISSUE,
    KIND_PARK,
    KIND_RESPOND
  } kind_t;

  // DECISION REGISTER
  logic decision_valid;
  kind_t decision_kind;
  logic [1:0] decision_status;
  logic decision_tracked;
  logic [ENTRIES-1:0] decision_onehot;
  logic [ENTRY_W-1:0] decision_entry;
  logic [ENTRIES-1:0] decision_forward;      // entry whose next token this in-order request sets
  logic [TOKEN_W-1:0] decision_next;
  req_hdr_t decision_hdr;
  logic [DATA_W-1:0] decision_data;
  logic decision_link;

  logic hit_any;
  logic forward;
  logic forward_equal;
  logic forward_behind;
  logic in_order;
  logic stale;
  logic token_zero;
  logic miss_issue;
  logic miss_alloc;
  logic early_hit;
  logic early_miss;
  logic retry_entry;
  logic retry_slot;
  kind_t kind;
  logic [1:0] status;
  logic tracked;
  logic [ENTRIES-1:0] entry_onehot;
  logic [ENTRY_W-1:0] entry_index;
  logic [ENTRY_W-1:0] hit_index;
  logic [ENTRY_W-1:0] free_index;
  logic [TOKEN_W-1:0] forward_ahead;
  logic decision_load;
  logic decision_leave;
  logic decision_issue;
  logic decision_take;
  logic accept;

  logic issue_candidate;
  logic replay_first;                       // no decision lost at the last issue
  logic replay_select;
  logic issue_ready;
  logic issue_take;
  logic [ISSUE_W-1:0] issue_in;
  logic [ISSUE_W-1:0] issue_out;
  req_hdr_t replay_request;
  logic replay_link;
  rsp_hdr_t pending_hdr;
  logic pending_link;
  logic unused_fields;

  // LOOKUP
  // A request decided in order in the decision register has not reached the tag
  // table yet, so its next token is forwarded to the lookup behind it.
  assign hit_any = |lookup_hit;
  assign forward = |(lookup_hit & decision_forward);
  assign forward_ahead = arrival_hdr.token - decision_next;
  assign forward_equal = (forward_ahead == '0);
  assign forward_behind = forward_ahead[TOKEN_W-1];
  assign in_order = forward ? forward_equal : lookup_in_order;
  assign stale = forward ? forward_behind : lookup_stale;
  assign token_zero = (arrival_hdr.token == '0);

  always_comb begin
    hit_index = '0;
    free_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit_index = hit_index | ({ENTRY_W{lookup_hit[entry]}} & ENTRY_W'(entry));
      free_index = free_index | ({ENTRY_W{free_entry[entry]}} & ENTRY_W'(entry));
    end
  end

  // OUTCOME
  // A token 0 without last may take a reserved entry. An early miss needs more
  // than the reserve free, and a slot.
  assign miss_issue = !hit_any && token_zero && (arrival_hdr.last || entry_any_free);
  assign miss_alloc = !hit_any && token_zero && !arrival_hdr.last && entry_any_free;
  assign early_hit = hit_any && !in_order && !stale;
  assign early_miss = !hit_any && !token_zero;
  assign retry_entry = !hit_any && !(token_zero ? entry_any_free || arrival_hdr.last : entry_early_free);
  assign retry_slot = !slot_free && (early_hit || (early_miss && entry_early_free));

  always_comb begin
    if ((hit_any && in_order) || miss_issue) begin
      kind = KIND_ISSUE;
    end else if (retry_entry || retry_slot || (hit_any && stale)) begin
      kind = KIND_RESPOND;
    end else begin
      kind = KIND_PARK;
    end
  end

  assign status = (hit_any && stale) ? STATUS_ERROR : STATUS_RETRY;
  assign tracked = hit_any || miss_alloc;
  assign entry_onehot = hit_any ? lookup_hit : free_entry;
  assign entry_index = hit_any ? hit_index : free_index;

  // ALLOCATION
  assign accept = decision_load && arrival_valid;
  assign capture = accept;
  assign alloc_valid = accept && !hit_any && (miss_alloc || (early_miss && entry_early_free && slot_free));
  assign alloc_next = token_zero ? TOKEN_W'(1) : '0;

  // DECISION STAGE CONTROL
  // A parked request always leaves in the cycle after its decision. Its decision
  // counted the write in progress, so the store has a free slot for it.
  assign decision_issue = decision_valid && (decision_kind == KIND_ISSUE);
  assign decision_take = issue_take && !replay_select;

  always_comb begin
    case (decision_kind)
      KIND_ISSUE: decision_leave = decision_take;
      KIND_PARK: decision_leave = 1'b1;
      default: decision_leave = response_take;
    endcase
  end

  assign decision_load = !decision_valid || decision_leave;
  assign arrival_ready = decision_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_forward <= '0;
    end else if (decision_load) begin
      decision_valid <= arrival_valid;
      decision_forward <= (arrival_valid && (kind == KIND_ISSUE) && tracked) ? entry_onehot : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_load) begin
      decision_kind <= kind;
      decision_status <= status;
      decision_tracked <= tracked;
      decision_onehot <= entry_onehot;
      decision_entry <= entry_index;
      decision_next <= arrival_hdr.token + 1'b1;
      decision_hdr <= arrival_hdr;
      decision_data <= arrival_data;
      decision_link <= arrival_link;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[0] <= accept && hit_any && stale;
      events[1] <= accept && retry_entry;
      events[2] <= accept && !retry_entry && retry_slot;
    end
  end

  // PARK
  // The slot is written ready when its entry already expects it, counting an
  // issue of its predecessor at this same edge.
  assign park_valid = decision_valid && (decision_kind == KIND_PARK);
  assign park_entry = decision_entry;
  assign park_token = decision_hdr.token;
  assign park_last = decision_hdr.last;
  assign park_header = {decision_link, decision_hdr[REQ_HDR_W-2:0]};
  assign park_data = decision_data;
  assign table_read_index = decision_entry;

  always_comb begin
    if (replay_take && (replay_entry == decision_entry)) begin
      park_ready = (decision_hdr.token == replay_next);
    end else begin
      park_ready = (decision_hdr.token == table_read_next);
    end
  end

  // RESPONSES
  assign response_valid = decision_valid && (decision_kind == KIND_RESPOND);
  assign response_link = decision_link;

  always_comb begin
    response_hdr = '0;
    response_hdr.status = decision_status;
    response_hdr.opcode = decision_hdr.opcode;
    response_hdr.source = decision_hdr.source;
    response_hdr.tag = decision_hdr.tag;
    response_hdr.token = decision_hdr.token;
    response_hdr.last = decision_hdr.last;
  end

  // ISSUE SELECT
  // A replay wins over an in-order decision, except that a decision which lost at the last issue
  // goes next. A decision that always lost to replays would hold the slice input and with it both
  // links' requests for the other slices. Entry into the issue register is the commit point of the
  // request, and it needs a free pending entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_first <= 1'b1;
    end else if (issue_take) begin
      replay_first <= !(replay_select && decision_issue);
    end
  end

  assign replay_select = replay_valid && (replay_first || !decision_issue);
  assign replay_request = req_hdr_t'({1'b0, replay_header[REQ_HDR_W-2:0]});
  assign replay_link = replay_header[REQ_HDR_W-1];
  assign unused_fields = ^{decision_hdr.reserved, replay_request.reserved};
  assign issue_candidate = replay_valid || decision_issue;
  assign issue_take = issue_candidate && issue_ready && pending_free;
  assign replay_take = issue_take && replay_select;

  always_comb begin
    if (replay_select) begin
      issue_in = {replay_data, replay_request.line, pending_index, replay_request.opcode};
    end else begin
      issue_in = {decision_data, decision_hdr.line, pending_index, decision_hdr.opcode};
    end
  end

  // PENDING ENTRY
  always_comb begin
    pending_hdr = '0;
    if (replay_select) begin
      pending_hdr.opcode = replay_request.opcode;
      pending_hdr.source = replay_request.source;
      pending_hdr.tag = replay_request.tag;
      pending_hdr.token = replay_request.token;
      pending_hdr.last = replay_request.last;
      pending_link = replay_link;
    end else begin
      pending_hdr.opcode = decision_hdr.opcode;
      pending_hdr.source = decision_hdr.source;
      pending_hdr.tag = decision_hdr.tag;
      pending_hdr.token = decision_hdr.token;
      pending_hdr.last = decision_hdr.last;
      pending_link = decision_link;
    end
  end

  assign pending_alloc = issue_take;
  assign pending_word = {15'b0, pending_link, pending_hdr};

  // COMMIT
  assign commit_valid = replay_take || (decision_take && decision_tracked);
  assign commit_entry = replay_select ? (ENTRIES'(1) << replay_entry) : decision_onehot;
  assign commit_last = replay_select ? replay_last : decision_hdr.last;
  assign commit_next = replay_select ? replay_next : decision_next;

  // WAKE
  // The successor of a request that carries last cannot exist, so none is woken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid <= 1'b0;
    end else begin
      wake_valid <= commit_valid && !commit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      wake_entry <= replay_select ? replay_entry : decision_entry;
      wake_token <= commit_next;
    end
  end

  // ISSUE REGISTER
  ght_skid #(
    .WIDTH(ISSUE_W)
  ) u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(issue_candidate && pending_free),
    .in_ready(issue_ready),
    .in_data(issue_in),
    .out_valid(mem_valid),
    .out_ready(mem_ready),
    .out_data(issue_out)
  );

  always_comb begin
    mem_hdr_t header;
    header = '0;
    header.opcode = issue_out[OPCODE_W-1:0];
    header.ptag.index = issue_out[OPCODE_W +: INDEX_W];
    header.line = issue_out[OPCODE_W + INDEX_W +: LINE_W];
    mem_hdr = header;
  end

  assign mem_data = issue_out[ISSUE_W-1 -: DATA_W];

endmodule
