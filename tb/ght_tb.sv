`timescale 1ns/1ps

module ght_tb;
  import ght_pkg::*;

  // REGISTER MAP AND TAP CODES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CAPACITY = 12'h004;
  localparam logic [11:0] ADDR_HASH = 12'h008;
  localparam logic [11:0] ADDR_STALE = 12'h010;
  localparam logic [11:0] ADDR_RETRY_ENTRY = 12'h014;
  localparam logic [11:0] ADDR_RETRY_SLOT = 12'h018;
  localparam logic [11:0] ADDR_CPL_DROP = 12'h01C;
  localparam logic [11:0] ADDR_SLICE_STATUS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4754_0100;
  localparam logic [31:0] CAPACITY_VALUE = 32'h0480_4026;
  localparam logic [31:0] IDCODE_VALUE = 32'h1475_4001;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_TEST_MODE = 4'h2;
  localparam logic [3:0] IR_BIST_START = 4'h3;
  localparam logic [3:0] IR_BIST_STATUS = 4'h4;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // BENCH CONSTANTS
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real SAMPLE_DELAY_NS = 0.1;
  localparam int LATENCY_LIMIT = 13;
  localparam int BIST_CYCLE_LIMIT = 1400;
  localparam int BIST_HOLD_LIMIT = 16;   // core cycles from Update-DR to the hold of every port
  localparam int CORE_RESET_EDGES = 3;   // clk edges with rst_n sampled low or high before the core follows
  localparam int APB_RESET_EDGES = 2;    // pclk edges with presetn sampled low or high before the APB logic follows
  localparam int BIST_DONE_CROSSING = 3; // tck edges from done in the core to the captured status

  localparam int ST_QUEUED = 0;
  localparam int ST_ACCEPTED = 1;
  localparam int ST_ISSUED = 2;
  localparam int ST_ANSWERED = 3;
  localparam int ST_DISCARDED = 4;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_req_valid [2];
  logic link_req_ready [2];
  logic [63:0] link_req_hdr [2];
  logic [127:0] link_req_data [2];
  logic link_rsp_valid [2];
  logic link_rsp_ready [2];
  logic [47:0] link_rsp_hdr [2];
  logic [127:0] link_rsp_data [2];
  logic mem_req_valid;
  logic mem_req_ready;
  logic [63:0] mem_req_hdr;
  logic [127:0] mem_req_data;
  logic mem_cpl_valid;
  logic mem_cpl_ready;
  logic [47:0] mem_cpl_hdr;
  logic [127:0] mem_cpl_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  ght_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .link0_req_valid(link_req_valid[0]),
    .link0_req_ready(link_req_ready[0]),
    .link0_req_hdr(link_req_hdr[0]),
    .link0_req_data(link_req_data[0]),
    .link1_req_valid(link_req_valid[1]),
    .link1_req_ready(link_req_ready[1]),
    .link1_req_hdr(link_req_hdr[1]),
    .link1_req_data(link_req_data[1]),
    .link0_rsp_valid(link_rsp_valid[0]),
    .link0_rsp_ready(link_rsp_ready[0]),
    .link0_rsp_hdr(link_rsp_hdr[0]),
    .link0_rsp_data(link_rsp_data[0]),
    .link1_rsp_valid(link_rsp_valid[1]),
    .link1_rsp_ready(link_rsp_ready[1]),
    .link1_rsp_hdr(link_rsp_hdr[1]),
    .link1_rsp_data(link_rsp_data[1]),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_hdr(mem_req_hdr),
    .mem_req_data(mem_req_data),
    .mem_cpl_valid(mem_cpl_valid),
    .mem_cpl_ready(mem_cpl_ready),
    .mem_cpl_hdr(mem_cpl_hdr),
    .mem_cpl_data(mem_cpl_data),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN OPTIONS
  string test_name = "workload";
  int seed = 1;
  bit trace_on = 1'b0;
  real period_ns = 1.111;
  longint max_cycles = 200000;

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable whatever the simulator does with $urandom.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic logic [LINE_W-1:0] rand_line();
    logic [63:0] wide;
    wide = {rand32(), rand32()};
    return wide[LINE_W-1:0];
  endfunction

  // Flipping the lowest folded pair moves the line to the wanted slice.
  function automatic logic [LINE_W-1:0] line_in_slice(int slice, logic [4:0] shift);
    logic [LINE_W-1:0] line;
    logic [1:0] delta;
    line = rand_line();
    delta = slice_of(line, shift) ^ 2'(slice);
    line = line ^ (LINE_W'(delta) << shift);
    return line;
  endfunction

  // SCOREBOARD STATE
  typedef struct {
    int link;
    logic [3:0] opcode;
    logic [3:0] source;
    logic [11:0] tag;
    logic [LINE_W-1:0] line;
    logic [7:0] token;
    bit last;
    logic [127:0] data;
    int seq;             // generator sequence, -1 for directed requests
    int expect_status;   // -1 for any legal outcome
    bit stale;           // sent as a stale or duplicate token
    bit resend;          // send again on RETRY
    bit retry_ok;        // may be retried even when in order (no credit held)
    int state;
    longint accept_cycle;
    longint issue_cycle;
    logic [8:0] ptag;
    bit cpl_seen;
    logic [1:0] cpl_status;
    logic [127:0] cpl_data;
    bit pred_issued;
    logic [1:0] rsp_status;
  } request_t;

  request_t reqs[int];
  int next_id = 0;
  int by_tag[bit [15:0]];
  int by_serial[int];
  int exp_next[bit [37:0]];
  int unsigned next_serial = 1;
  logic [4:0] hash_shadow = '0;

  // RUN TOTALS
  int accepted_count = 0;
  int answered_count = 0;
  int okay_count = 0;
  int retry_count = 0;
  int error_count = 0;
  int mem_count = 0;
  int cpl_count = 0;
  int drop_count = 0;
  int discarded_count = 0;
  int inorder_retry_count = 0;
  int early_retry_count = 0;

  // counts since the last write clear of each register
  int stale_since_clear = 0;
  int retry_since_clear = 0;
  int drop_since_clear = 0;

  int max_latency = 0;
  int max_inorder_latency = 0;

  // LINK REQUESTERS
  localparam int LINK_GAP = -1;   // queue entry that leaves the link idle for one cycle
  int link_queue[2][$];
  int link_current[2];
  bit link_busy[2];
  int req_valid_pct = 100;

  // GENERATOR
  typedef struct {
    logic [3:0] source;
    logic [LINE_W-1:0] line;
    int slice;
    int length;
    bit multi;
  } sequence_t;

  sequence_t seqs[int];
  int next_seq = 0;
  int active_line[bit [37:0]];
  int credits[16][SLICES];
  bit tag_busy[bit [15:0]];
  int next_tag[16];
  int entries_cap = TRACKED_LINES;

  bit gen_on = 1'b0;
  int gen_depth = 16;
  int gen_sources = 4;
  int gen_single_pct = 50;
  int gen_max_len = 6;
  int gen_split_pct = 70;
  int gen_swap_pct = 30;
  int gen_pool = 0;            // 0 for fresh random lines, else a pool of this many lines
  bit gen_spread = 1'b0;       // new sequences deal their lines to the slices in turn
  int gen_reverse_pct = 0;     // sequences sent last token first on one link
  int gen_defer = 0;           // token 0 of reversed sequences held back until this many wait
  int gen_slice = -1;          // all new lines in this slice
  int deferred[$];
  logic [LINE_W-1:0] line_pool[$];

  // CHANNEL CONTROLLER
  typedef struct {
    logic [8:0] ptag;
    longint due;
    logic [1:0] status;
    logic [127:0] data;
    bit drop;
  } completion_t;

  completion_t cpl_list[$];
  completion_t cpl_current;
  bit cpl_busy = 1'b0;
  int ptag_owner[int];
  int cpl_latency_min = 20;
  int cpl_latency_max = 60;
  int cpl_valid_pct = 100;
  int cpl_status_pct = 3;
  bit cpl_reorder = 1'b1;
  bit cpl_hold = 1'b0;
  int cpl_hold_slice = -1;     // completions of this slice are held back, -1 for none

  // READY CONTROL
  int rsp_ready_pct = 100;
  int mem_ready_mode = 0;      // 0 always, 1 one cycle in four, 2 random, 3 never
  int mem_ready_pct = 100;

  // RESET AND HOLD CONTROL
  longint cycle = 0;
  event sampled;
  bit rst_n_target = 1'b0;
  longint reset_fall_cycle = -1;
  longint reset_rise_cycle = -1;
  bit start_reset = 1'b1;          // the reset at start, until its release
  longint clk_edges = 0;
  longint pclk_edges = 0;
  longint rst_n_fall_edge = 0;     // clk_edges when rst_n fell, 0 for the reset at start
  longint presetn_fall_edge = 0;
  longint bist_hold_from = -1;
  longint bist_hold_seen = -1;
  int bist_quiet_run = 0;
  longint bist_start_cycle = -1;
  real bist_start_time = 0.0;
  real bist_hold_time = 0.0;
  bit bist_armed = 1'b0;
  bit in_bist_hold = 1'b0;
  int quiet_cycles = 0;
  int hold_violations = 0;
  int reset_edge_offers = 0;       // requests and completions offered at the first edges of a reset
  localparam int WORKLOAD_WINDOWS = 4;
  longint window_start = -1;
  longint window_end = -1;
  int window_length = 1;
  int window_mem[WORKLOAD_WINDOWS];

  // REPORTING
  // $finish ends the run only at the end of the time step, so later checks are silenced here.
  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed) $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic string req_text(int id);
    return $sformatf("id %0d link %0d src %0d tag %03h line %09h token %0d last %0d", id, reqs[id].link,
                     reqs[id].source, reqs[id].tag, reqs[id].line, reqs[id].token, reqs[id].last);
  endfunction

  function automatic void trace(input string text);
    if (trace_on) $display("TRACE %0d %s", cycle, text);
  endfunction

  // REQUEST CREATION
  function automatic logic [11:0] alloc_tag(logic [3:0] source);
    logic [11:0] tag;
    for (int tries = 0; tries < 4096; tries++) begin
      tag = 12'(next_tag[source]);
      next_tag[source] = (next_tag[source] + 1) % 4096;
      if (!tag_busy.exists({source, tag})) begin
        tag_busy[{source, tag}] = 1'b1;
        return tag;
      end
    end
    fail($sformatf("no free tag for source %0d", source));
    return '0;
  endfunction

  function automatic int new_request(int link, logic [3:0] source, logic [LINE_W-1:0] line, int token, bit last,
                                     int seq = -1, int expect_status = -1);
    request_t r;
    int id;
    r = '{default: 0};
    r.link = link;
    r.opcode = 4'(rand32());
    r.source = source;
    r.tag = alloc_tag(source);
    r.line = line;
    r.token = 8'(token);
    r.last = last;
    r.data = {rand32(), rand32(), rand32(), next_serial};
    next_serial++;
    r.seq = seq;
    r.expect_status = expect_status;
    r.resend = 1'b1;
    r.state = ST_QUEUED;
    r.accept_cycle = -1;
    r.issue_cycle = -1;
    id = next_id++;
    reqs[id] = r;
    return id;
  endfunction

  function automatic int send(int link, logic [3:0] source, logic [LINE_W-1:0] line, int token, bit last,
                              int expect_status = -1);
    int id;
    id = new_request(link, source, line, token, last, -1, expect_status);
    link_queue[link].push_back(id);
    return id;
  endfunction

  // A retried request goes out again unchanged, as a new transfer with the same tag and data.
  function automatic int resend_copy(int id);
    int copy;
    copy = next_id++;
    reqs[copy] = reqs[id];
    reqs[copy].state = ST_QUEUED;
    reqs[copy].accept_cycle = -1;
    reqs[copy].issue_cycle = -1;
    reqs[copy].cpl_seen = 1'b0;
    reqs[copy].expect_status = -1;
    tag_busy[{reqs[copy].source, reqs[copy].tag}] = 1'b1;
    link_queue[reqs[copy].link].push_back(copy);
    return copy;
  endfunction

  function automatic void release_tag(int id);
    tag_busy.delete({reqs[id].source, reqs[id].tag});
  endfunction

  // GENERATOR
  function automatic void new_sequence();
    logic [3:0] source;
    logic [LINE_W-1:0] line;
    int slice;
    int length;
    int seq;
    int order0[$];
    int order1[$];
    int one_link;
    bit split;
    int id;

    source = 4'(urange(0, gen_sources - 1));
    if (gen_pool > 0) line = line_pool[urange(0, gen_pool - 1)];
    else if (gen_slice >= 0) line = line_in_slice(gen_slice, hash_shadow);
    else if (gen_spread) line = line_in_slice(next_seq % SLICES, hash_shadow);
    else line = rand_line();
    if (active_line.exists({source, line})) return;
    slice = int'(slice_of(line, hash_shadow));
    length = chance(gen_single_pct) ? 1 : urange(2, gen_max_len);
    if (length > 1 && credits[source][slice] == 0) length = 1;
    if (length > 1) credits[source][slice]--;

    seq = next_seq++;
    seqs[seq] = '{source: source, line: line, slice: slice, length: length, multi: length > 1};
    active_line[{source, line}] = seq;

    split = chance(gen_split_pct);
    one_link = urange(0, 1);
    if (length > 1 && chance(gen_reverse_pct)) begin
      for (int token = length - 1; token > 0; token--)
        link_queue[one_link].push_back(new_request(one_link, source, line, token, token == length - 1, seq));
      id = new_request(one_link, source, line, 0, 1'b0, seq);
      if (gen_defer > 0) deferred.push_back(id);
      else link_queue[one_link].push_back(id);
      return;
    end
    for (int token = 0; token < length; token++) begin
      id = new_request(split ? urange(0, 1) : one_link, source, line, token, token == length - 1, seq);
      if (reqs[id].link == 0) order0.push_back(id);
      else order1.push_back(id);
    end

    swap_neighbours(order0);
    swap_neighbours(order1);
    foreach (order0[i]) link_queue[0].push_back(order0[i]);
    foreach (order1[i]) link_queue[1].push_back(order1[i]);
  endfunction

  // a successor swapped ahead of its predecessor on one link arrives first
  function automatic void swap_neighbours(ref int order[$]);
    int id;
    for (int i = 0; i + 1 < order.size(); i++) begin
      if (chance(gen_swap_pct)) begin
        id = order[i];
        order[i] = order[i + 1];
        order[i + 1] = id;
        i++;
      end
    end
  endfunction

  function automatic void generate_traffic();
    for (int tries = 0; tries < 4; tries++) begin
      if (link_queue[0].size() >= gen_depth && link_queue[1].size() >= gen_depth) break;
      new_sequence();
    end
  endfunction

  function automatic void set_credits(int sources);
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < SLICES; k++) credits[s][k] = (s < sources) ? entries_cap / sources : 0;
    end
  endfunction

  // RESET OF THE BENCH SIDE
  // The requesters, the die links and the channel controller restart with the tracker.
  function automatic void discard_all(input string why, bit core_registers);
    foreach (reqs[id]) begin
      if (reqs[id].state != ST_ANSWERED && reqs[id].state != ST_DISCARDED) begin
        if (reqs[id].state != ST_QUEUED) discarded_count++;
        reqs[id].state = ST_DISCARDED;
      end
    end
    by_tag.delete();
    by_serial.delete();
    exp_next.delete();
    ptag_owner.delete();
    cpl_list.delete();
    cpl_busy = 1'b0;
    link_queue[0].delete();
    link_queue[1].delete();
    deferred.delete();
    link_busy[0] = 1'b0;
    link_busy[1] = 1'b0;
    active_line.delete();
    tag_busy.delete();
    set_credits(gen_sources);
    if (core_registers) begin
      hash_shadow = '0;
      stale_since_clear = 0;
      retry_since_clear = 0;
      drop_since_clear = 0;
    end
    trace($sformatf("RESET discard %s", why));
  endfunction

  // TRANSFER HANDLERS
  function automatic void on_accept(int link);
    int id;
    bit [37:0] key;
    id = link_current[link];
    key = {reqs[id].source, reqs[id].line};
    if (by_tag.exists({reqs[id].source, reqs[id].tag})) fail($sformatf("bench sent a busy tag: %s", req_text(id)));
    reqs[id].state = ST_ACCEPTED;
    reqs[id].accept_cycle = cycle;
    reqs[id].pred_issued = (exp_next.exists(key) ? exp_next[key] : 0) == int'(reqs[id].token);
    by_tag[{reqs[id].source, reqs[id].tag}] = id;
    by_serial[int'(reqs[id].data[31:0])] = id;
    accepted_count++;
    link_busy[link] = 1'b0;
    trace($sformatf("REQ %0d %016h %032h quiet=%0d", link, link_req_hdr[link], link_req_data[link], quiet_cycles));
  endfunction

  function automatic void on_mem();
    mem_hdr_t header;
    int id;
    int serial;
    int expected;
    int latency;
    bit [37:0] key;
    header = mem_hdr_t'(mem_req_hdr);
    serial = int'(mem_req_data[31:0]);
    trace($sformatf("MEM %016h %032h", mem_req_hdr, mem_req_data));
    if (header.reserved != '0) fail($sformatf("memory request reserved bits set: %016h", mem_req_hdr));
    if (!by_serial.exists(serial)) begin
      fail($sformatf("memory request matches no waiting request: %016h %032h", mem_req_hdr, mem_req_data));
      return;
    end
    id = by_serial[serial];
    if (reqs[id].stale) fail($sformatf("stale request issued: %s", req_text(id)));
    if (mem_req_data != reqs[id].data) fail($sformatf("memory request data %032h, expected %032h for %s",
                                                      mem_req_data, reqs[id].data, req_text(id)));
    if (header.line != reqs[id].line || header.opcode != reqs[id].opcode)
      fail($sformatf("memory request header %016h does not match %s", mem_req_hdr, req_text(id)));
    key = {reqs[id].source, reqs[id].line};
    expected = exp_next.exists(key) ? exp_next[key] : 0;
    if (int'(reqs[id].token) != expected)
      fail($sformatf("order: token %0d issued, %0d expected: %s", reqs[id].token, expected, req_text(id)));
    if (reqs[id].last) exp_next.delete(key);
    else exp_next[key] = (expected + 1) % 256;
    if (header.ptag.slice != slice_of(reqs[id].line, hash_shadow))
      fail($sformatf("pending tag slice %0d, line %09h belongs to slice %0d", header.ptag.slice, reqs[id].line,
                     slice_of(reqs[id].line, hash_shadow)));
    if (ptag_owner.exists(int'(header.ptag))) fail($sformatf("pending tag %03h already outstanding", header.ptag));
    ptag_owner[int'(header.ptag)] = id;
    reqs[id].state = ST_ISSUED;
    reqs[id].issue_cycle = cycle;
    reqs[id].ptag = header.ptag;
    by_serial.delete(serial);
    mem_count++;
    if (cycle >= window_start && cycle < window_end) window_mem[(cycle - window_start) / window_length]++;
    latency = int'(cycle - reqs[id].accept_cycle);
    if (latency > max_latency) max_latency = latency;
    if (reqs[id].pred_issued && latency > max_inorder_latency) max_inorder_latency = latency;
    schedule_completion(header.ptag);
  endfunction

  function automatic void schedule_completion(logic [8:0] ptag);
    completion_t c;
    c.ptag = ptag;
    c.due = cycle + urange(cpl_latency_min, cpl_latency_max);
    c.status = chance(cpl_status_pct) ? (chance(50) ? STATUS_ERROR : 2'd3) : STATUS_OKAY;
    c.data = rand128();
    c.drop = 1'b0;
    cpl_list.push_back(c);
  endfunction

  function automatic void on_cpl();
    int id;
    trace($sformatf("CPL %012h %032h", mem_cpl_hdr, mem_cpl_data));
    cpl_busy = 1'b0;
    cpl_count++;
    if (cpl_current.drop) begin
      if (ptag_owner.exists(int'(cpl_current.ptag))) fail("bench error: dropped completion names a live tag");
      drop_count++;
      drop_since_clear++;
      return;
    end
    if (!ptag_owner.exists(int'(cpl_current.ptag))) begin
      fail($sformatf("completion for idle tag %03h", cpl_current.ptag));
      return;
    end
    id = ptag_owner[int'(cpl_current.ptag)];
    reqs[id].cpl_seen = 1'b1;
    reqs[id].cpl_status = cpl_current.status;
    reqs[id].cpl_data = cpl_current.data;
    ptag_owner.delete(int'(cpl_current.ptag));
  endfunction

  function automatic void on_response(int link);
    rsp_hdr_t header;
    int id;
    header = rsp_hdr_t'(link_rsp_hdr[link]);
    trace($sformatf("RSP %0d %012h %032h", link, link_rsp_hdr[link], link_rsp_data[link]));
    if (!by_tag.exists({header.source, header.tag})) begin
      fail($sformatf("response on link %0d without request: %012h", link, link_rsp_hdr[link]));
      return;
    end
    id = by_tag[{header.source, header.tag}];
    if (header.reserved != '0) fail($sformatf("response reserved bits set: %012h", link_rsp_hdr[link]));
    if (reqs[id].link != link) fail($sformatf("response on link %0d for %s", link, req_text(id)));
    if (header.opcode != reqs[id].opcode || header.token != reqs[id].token || header.last != reqs[id].last)
      fail($sformatf("response header %012h does not match %s", link_rsp_hdr[link], req_text(id)));

    if (reqs[id].state == ST_ISSUED) begin
      if (!reqs[id].cpl_seen) fail($sformatf("response before completion: %s", req_text(id)));
      if (header.status != reqs[id].cpl_status || link_rsp_data[link] != reqs[id].cpl_data)
        fail($sformatf("response status %0d data %032h, completion gave %0d %032h: %s", header.status,
                       link_rsp_data[link], reqs[id].cpl_status, reqs[id].cpl_data, req_text(id)));
      okay_count++;
    end else begin
      if (link_rsp_data[link] != '0) fail($sformatf("tracker response with data: %s", req_text(id)));
      if (header.status == STATUS_RETRY) begin
        if (reqs[id].stale) fail($sformatf("RETRY for a stale token: %s", req_text(id)));
        if (reqs[id].pred_issued && !reqs[id].retry_ok) begin
          inorder_retry_count++;
          fail($sformatf("RETRY of an in-order request: %s", req_text(id)));
        end
        if (!reqs[id].pred_issued) early_retry_count++;
        retry_count++;
        retry_since_clear++;
      end else if (header.status == STATUS_ERROR) begin
        if (!reqs[id].stale) fail($sformatf("ERROR for a token in the window: %s", req_text(id)));
        error_count++;
        stale_since_clear++;
      end else begin
        fail($sformatf("status %0d without a memory request: %s", header.status, req_text(id)));
      end
    end
    if (reqs[id].expect_status >= 0 && int'(header.status) != reqs[id].expect_status)
      fail($sformatf("status %0d, expected %0d: %s", header.status, reqs[id].expect_status, req_text(id)));

    if (reqs[id].state == ST_ACCEPTED) by_serial.delete(int'(reqs[id].data[31:0]));
    by_tag.delete({header.source, header.tag});
    reqs[id].state = ST_ANSWERED;
    reqs[id].rsp_status = header.status;
    answered_count++;

    if (header.status == STATUS_RETRY && reqs[id].issue_cycle < 0) begin
      if (reqs[id].resend) void'(resend_copy(id));
      else release_tag(id);
    end else begin
      release_tag(id);
      if (reqs[id].seq >= 0 && reqs[id].last) begin
        if (seqs[reqs[id].seq].multi) credits[seqs[reqs[id].seq].source][seqs[reqs[id].seq].slice]++;
        active_line.delete({seqs[reqs[id].seq].source, seqs[reqs[id].seq].line});
      end
    end
  endfunction

  // CORE CLOCK CYCLE
  // Inputs change at the falling edge of clk and every port is sampled shortly after, so each
  // sample sees exactly the values of the next rising edge.

  // rst_n takes the handshake outputs low at once, from time 0 and before any clk edge. The core
  // follows rst_n after its third sampling edge in either direction, so on release the outputs stay
  // low until the edge after that.
  function automatic bit core_in_reset();
    return !rst_n || in_bist_hold ||
           (rst_n && reset_rise_cycle >= 0 && cycle < reset_rise_cycle + CORE_RESET_EDGES);
  endfunction

  function automatic void pick_completion();
    int pick;
    pick = -1;
    foreach (cpl_list[i]) begin
      if (cpl_list[i].due <= cycle && int'(cpl_list[i].ptag[8:7]) != cpl_hold_slice) begin
        if (pick < 0 || (!cpl_reorder && cpl_list[i].due < cpl_list[pick].due) || (cpl_reorder && chance(30)))
          pick = i;
      end
    end
    if (pick >= 0) begin
      cpl_current = cpl_list[pick];
      cpl_list.delete(pick);
      cpl_busy = 1'b1;
    end
  endfunction

  function automatic void core_drive();
    req_hdr_t header;
    if (rst_n != rst_n_target) begin
      rst_n = rst_n_target;
      if (!rst_n) begin
        reset_fall_cycle = cycle;
        rst_n_fall_edge = clk_edges;
        trace("RESET core assert");
      end else begin
        reset_rise_cycle = cycle;
        start_reset = 1'b0;
        in_bist_hold = 1'b0;
        bist_armed = 1'b0;
        trace("RESET core release");
      end
    end

    // New sequences stop with rst_n, but queued traffic runs on until the discard, so that it meets
    // the first edges of the reset.
    if (gen_on && rst_n && !in_bist_hold) generate_traffic();
    if (deferred.size() > 0 && (deferred.size() >= gen_defer || !gen_on)) begin
      foreach (deferred[i]) link_queue[reqs[deferred[i]].link].push_back(deferred[i]);
      deferred.delete();
    end

    // link requesters
    for (int link = 0; link < 2; link++) begin
      if (in_bist_hold) begin
        link_busy[link] = 1'b0;
      end else if (!link_busy[link] && link_queue[link].size() > 0 && chance(req_valid_pct)) begin
        link_current[link] = link_queue[link].pop_front();
        link_busy[link] = link_current[link] != LINK_GAP;
      end
      if (link_busy[link]) begin
        header.reserved = 1'(rand32());
        header.last = reqs[link_current[link]].last;
        header.token = reqs[link_current[link]].token;
        header.line = reqs[link_current[link]].line;
        header.tag = reqs[link_current[link]].tag;
        header.source = reqs[link_current[link]].source;
        header.opcode = reqs[link_current[link]].opcode;
        link_req_valid[link] = 1'b1;
        link_req_hdr[link] = header;
        link_req_data[link] = reqs[link_current[link]].data;
      end else begin
        link_req_valid[link] = 1'b0;
        link_req_hdr[link] = {rand32(), rand32()};
        link_req_data[link] = rand128();
      end
      link_rsp_ready[link] = chance(rsp_ready_pct);
    end

    // channel controller
    if (in_bist_hold) cpl_busy = 1'b0;
    else if (!cpl_busy && !cpl_hold && chance(cpl_valid_pct)) pick_completion();
    if (cpl_busy) begin
      mem_cpl_valid = 1'b1;
      mem_cpl_hdr = {5'(rand32()), rand32(), cpl_current.status, cpl_current.ptag};
      mem_cpl_data = cpl_current.data;
    end else begin
      mem_cpl_valid = 1'b0;
      mem_cpl_hdr = {rand32(), rand32()};
      mem_cpl_data = rand128();
    end
    case (mem_ready_mode)
      0: mem_req_ready = 1'b1;
      1: mem_req_ready = cycle % 4 == 0;
      3: mem_req_ready = 1'b0;
      default: mem_req_ready = chance(mem_ready_pct);
    endcase
  endfunction

  // An output offered and not taken must be offered again unchanged, unless a reset intervenes.
  bit held_rsp[2];
  logic [175:0] held_rsp_value[2];
  bit held_mem = 1'b0;
  logic [191:0] held_mem_value;

  function automatic void check_stable();
    bit in_reset;
    in_reset = !rst_n || in_bist_hold;
    for (int link = 0; link < 2; link++) begin
      if (held_rsp[link] && !in_reset && (!link_rsp_valid[link] ||
          {link_rsp_hdr[link], link_rsp_data[link]} != held_rsp_value[link]))
        fail($sformatf("link %0d response changed before it was taken", link));
      held_rsp[link] = link_rsp_valid[link] && !link_rsp_ready[link] && !in_reset;
      held_rsp_value[link] = {link_rsp_hdr[link], link_rsp_data[link]};
    end
    if (held_mem && !in_reset && (!mem_req_valid || {mem_req_hdr, mem_req_data} != held_mem_value))
      fail("memory request changed before it was taken");
    held_mem = mem_req_valid && !mem_req_ready && !in_reset;
    held_mem_value = {mem_req_hdr, mem_req_data};
  endfunction

  function automatic bit all_ports_quiet();
    return !link_req_ready[0] && !link_req_ready[1] && !mem_cpl_ready && !link_rsp_valid[0] &&
           !link_rsp_valid[1] && !mem_req_valid;
  endfunction

  function automatic bit all_ports_high();
    return link_req_ready[0] && link_req_ready[1] && mem_cpl_ready && link_rsp_valid[0] && link_rsp_valid[1] &&
           mem_req_valid;
  endfunction

  // RESET GATING AT THE PORTS
  function automatic string core_outputs_high();
    string names;
    names = "";
    if (link_req_ready[0]) names = {names, " link0_req_ready"};
    if (link_req_ready[1]) names = {names, " link1_req_ready"};
    if (mem_cpl_ready) names = {names, " mem_cpl_ready"};
    if (link_rsp_valid[0]) names = {names, " link0_rsp_valid"};
    if (link_rsp_valid[1]) names = {names, " link1_rsp_valid"};
    if (mem_req_valid) names = {names, " mem_req_valid"};
    return names;
  endfunction

  function automatic string core_transfers();
    string names;
    names = "";
    for (int link = 0; link < 2; link++) begin
      if (link_req_valid[link] && link_req_ready[link]) names = {names, $sformatf(" link %0d request", link)};
      if (link_rsp_valid[link] && link_rsp_ready[link]) names = {names, $sformatf(" link %0d response", link)};
    end
    if (mem_req_valid && mem_req_ready) names = {names, " memory request"};
    if (mem_cpl_valid && mem_cpl_ready) names = {names, " completion"};
    return names;
  endfunction

  function automatic void check_core_gate();
    string names;
    if (rst_n) return;
    names = core_transfers();
    if (names != "")
      fail($sformatf("transfer with rst_n low, %0d clk edges after it fell:%s", clk_edges - rst_n_fall_edge, names));
    names = core_outputs_high();
    if (names != "")
      fail($sformatf("high with rst_n low, %0d clk edges after it fell:%s", clk_edges - rst_n_fall_edge, names));
  endfunction

  function automatic void check_apb_gate();
    if (!presetn && pready)
      fail($sformatf("pready high with presetn low, %0d pclk edges after it fell", pclk_edges - presetn_fall_edge));
  endfunction

  function automatic void core_sample();
    bit checked;
    if (failed) return;
    check_core_gate();
    checked = core_in_reset();
    if (checked && !all_ports_quiet()) begin
      if (hold_violations < 12)
        $display("cycle %0d: port active at edge %0d of %s: req_ready %b%b cpl_ready %b rsp_valid %b%b mem_valid %b",
                 cycle, in_bist_hold ? cycle - bist_hold_seen : rst_n ? cycle - reset_rise_cycle : cycle - reset_fall_cycle,
                 in_bist_hold ? "the BIST hold" : rst_n ? "the release" : "reset", link_req_ready[1], link_req_ready[0],
                 mem_cpl_ready, link_rsp_valid[1], link_rsp_valid[0], mem_req_valid);
      hold_violations++;
    end
    if (hold_violations > 0 && (!checked || all_ports_quiet() || hold_violations >= 12))
      fail($sformatf("ports active in %0d checked cycles of reset or BIST hold", hold_violations));

    // the hold counts from the first of three quiet cycles after Update-DR
    if (bist_armed && !in_bist_hold) begin
      if (!all_ports_quiet()) bist_quiet_run = 0;
      else if (bist_quiet_run++ == 0) begin
        bist_hold_seen = cycle;
        bist_hold_time = $realtime;
      end
      if (bist_quiet_run >= 3) begin
        discard_all("bist", 1'b0);
        in_bist_hold = 1'b1;
      end else if (cycle > bist_hold_from) begin
        fail($sformatf("ports still active %0d cycles after BIST_START Update-DR", cycle - bist_hold_from +
                       BIST_HOLD_LIMIT));
      end
    end

    check_stable();
    // Inside the tracker, handshakes can still complete at the first edges of a reset, so queued
    // traffic is offered there to show that none reaches the ports.
    if (!rst_n && !start_reset && cycle < reset_fall_cycle + CORE_RESET_EDGES &&
        (link_req_valid[0] || link_req_valid[1] || mem_cpl_valid))
      reset_edge_offers++;
    for (int link = 0; link < 2; link++) begin
      if (link_rsp_valid[link] && link_rsp_ready[link]) on_response(link);
    end
    if (mem_req_valid && mem_req_ready) on_mem();
    if (mem_cpl_valid && mem_cpl_ready) on_cpl();
    for (int link = 0; link < 2; link++) begin
      if (link_req_valid[link] && link_req_ready[link]) on_accept(link);
    end

    // readies in the first cycle after a release
    if (rst_n && reset_rise_cycle >= 0 && cycle == reset_rise_cycle + CORE_RESET_EDGES &&
        !(link_req_ready[0] && link_req_ready[1] && mem_cpl_ready))
      fail($sformatf("readies %b%b, completion ready %b at edge %0d after rst_n release", link_req_ready[1],
                     link_req_ready[0], mem_cpl_ready, CORE_RESET_EDGES + 1));

    if (!rst_n && cycle == reset_fall_cycle + CORE_RESET_EDGES - 1) discard_all("core", 1'b1);

    if (link_req_valid[0] || link_req_valid[1] || link_rsp_valid[0] || link_rsp_valid[1] || mem_req_valid ||
        mem_cpl_valid)
      quiet_cycles = 0;
    else if (quiet_cycles < 1000000)
      quiet_cycles++;

    if (cycle >= max_cycles) fail("watchdog: cycle limit reached");
    cycle++;
  endfunction

  task automatic core_loop();
    forever begin
      @(negedge clk);
      core_drive();
      #(SAMPLE_DELAY_NS);
      core_sample();
      ->sampled;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  // APB MASTER

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waits;
    aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : rand32();
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      #(SAMPLE_DELAY_NS);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) break;
      @(negedge pclk);
      waits++;
      if (waits > 100) fail($sformatf("APB access to %03h never completed", address));
    end
    if (aborted) begin
      psel = 1'b0;
      penable = 1'b0;
      trace($sformatf("APB %s %03h abandoned", write ? "W" : "R", address));
      return;
    end
    rdata = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    trace($sformatf("APB %s %03h %08h %0d quiet=%0d", write ? "W" : "R", address, write ? wdata : rdata, error,
                    quiet_cycles));
    if (error && rdata != '0) fail($sformatf("APB error response with read data %08h", rdata));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit aborted;
    apb_access(1'b0, address, '0, data, error, aborted);
    if (aborted) fail("APB read abandoned without presetn");
    if (error != expect_error) fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, error,
                                               expect_error));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (aborted) fail("APB write abandoned without presetn");
    if (error != expect_error) fail($sformatf("APB write of %03h: pslverr %0d, expected %0d", address, error,
                                               expect_error));
    if (!error) begin
      case (address)
        ADDR_HASH: hash_shadow = data[4:0];
        ADDR_STALE: stale_since_clear = 0;
        ADDR_RETRY_ENTRY, ADDR_RETRY_SLOT: retry_since_clear = 0;
        ADDR_CPL_DROP: drop_since_clear = 0;
        default: ;
      endcase
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  // pready must be low while presetn is low, and after release until the APB logic, which follows
  // presetn two edges late, has left its reset
  task automatic apb_reset_monitor();
    int low_edges;
    int high_edges;
    bit in_reset;
    low_edges = 0;
    high_edges = 0;
    in_reset = 1'b0;
    forever begin
      @(negedge pclk);
      #(SAMPLE_DELAY_NS);
      if (!presetn) begin
        high_edges = 0;
        if (++low_edges > APB_RESET_EDGES) in_reset = 1'b1;
      end else begin
        low_edges = 0;
        if (++high_edges > APB_RESET_EDGES) in_reset = 1'b0;
      end
      check_apb_gate();
      if (presetn && in_reset && pready) fail($sformatf("pready high at edge %0d after presetn release", high_edges));
    end
  endtask

  // TAP MASTER
  real tck_half_ns = TCK_PERIOD_NS / 2.0;
  longint tap_capture_cycle = -1;
  real tap_capture_time = 0.0;

  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(tck_half_ns - 1.0);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    bit out;
    repeat (count) begin
      tap_clock(1'b0, 1'b0, out);
      if (out !== 1'b0) fail($sformatf("tdo %b in Run-Test/Idle", out));
    end
  endtask

  task automatic tap_logic_reset();
    bit unused;
    repeat (5) tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    bit unused;
    logic [3:0] captured;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_clock(i == 3, code[i], captured[i]);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    if (captured[1:0] != 2'b01) fail($sformatf("IR capture %04b lacks the 01 pattern", captured));
  endtask

  // The update takes effect at the falling edge in Update-DR, which is where the start of BIST is timed.
  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                        input bit starts_bist = 1'b0);
    bit unused;
    data_out = '0;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_capture_cycle = cycle;
    tap_capture_time = $realtime;
    for (int i = 0; i < length; i++) tap_clock(i == length - 1, data_in[i], data_out[i]);
    tap_clock(1'b1, 1'b0, unused);
    @(negedge tck);
    if (starts_bist) begin
      bist_hold_from = cycle + BIST_HOLD_LIMIT;
      bist_start_cycle = cycle;
      bist_start_time = $realtime;
      bist_hold_seen = -1;
      bist_quiet_run = 0;
      bist_armed = 1'b1;
      trace("BIST start");
    end
    tms = 1'b0;
    tdi = 1'b0;
    #(tck_half_ns - 1.0);
  endtask

  // Captures of BIST_STATUS every five tck cycles, the shortest DR loop that shifts out done. The
  // loop is started so that one capture falls on the first tck edge at or after the deadline.
  task automatic tap_poll_done(inout real deadline, output real busy_at, output real done_at);
    bit unused;
    bit done;
    real capture;
    real first;
    int edges;
    busy_at = -1.0;
    done_at = -1.0;
    first = $realtime + 1.0 + 3.0 * TCK_PERIOD_NS;
    edges = int'($ceil((deadline - first) / TCK_PERIOD_NS - 0.01));
    if (edges < 0) fail("BIST poll started after its deadline");
    deadline = first + edges * TCK_PERIOD_NS;
    tap_idle(edges % 5);
    tap_clock(1'b1, 1'b0, unused);
    forever begin
      tap_clock(1'b0, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      capture = $realtime + 1.0;
      tap_clock(1'b1, 1'b0, done);
      tap_clock(1'b1, 1'b0, unused);
      if (done) done_at = capture;
      else busy_at = capture;
      if (done || capture > deadline + 1000.0 * period_ns) break;
      tap_clock(1'b1, 1'b0, unused);
    end
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // An instruction load and a DR scan that each stop in Pause and go on through Exit2.
  task automatic tap_paused_idcode();
    bit unused;
    logic [63:0] value;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, IR_IDCODE[0], unused);
    tap_clock(1'b1, IR_IDCODE[1], unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, IR_IDCODE[2], unused);
    tap_clock(1'b1, IR_IDCODE[3], unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);

    value = '0;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 16; i++) tap_clock(i == 15, 1'b0, value[i]);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 16; i < 32; i++) tap_clock(i == 31, 1'b0, value[i]);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    if (value[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE %08h through Pause-IR and Pause-DR", value[31:0]));
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [63:0] value;
    tap_dr(32, 64'(rand32()), value);
    if (value[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE %08h %s", value[31:0], when));
  endtask

  task automatic tap_expect_bypass(input string when);
    logic [63:0] pattern;
    logic [63:0] value;
    pattern = {32'h0, rand32()};
    tap_dr(33, pattern, value);
    if (value[0] != 1'b0 || value[32:1] != pattern[31:0])
      fail($sformatf("BYPASS %s returned %09h for %08h", when, value[32:0], pattern[31:0]));
  endtask

  // WAITING
  function automatic bit bench_idle(int parked);
    return link_queue[0].size() == 0 && link_queue[1].size() == 0 && !link_busy[0] && !link_busy[1] &&
           by_tag.size() <= parked && cpl_list.size() == 0 && !cpl_busy && ptag_owner.size() == 0 &&
           !mem_req_valid && !link_rsp_valid[0] && !link_rsp_valid[1];
  endfunction

  task automatic wait_idle(int limit, input string what, int parked = 0);
    int waited;
    waited = 0;
    while (!bench_idle(parked)) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        foreach (by_tag[key]) $display("  unanswered: %s state %0d", req_text(by_tag[key]), reqs[by_tag[key]].state);
        fail($sformatf("%s: not drained after %0d cycles (%0d unanswered, %0d queued)", what, limit, by_tag.size(),
                       link_queue[0].size() + link_queue[1].size()));
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_answered(int id, int limit);
    int waited;
    waited = 0;
    while (reqs[id].state != ST_ANSWERED) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) fail($sformatf("no response after %0d cycles: %s", limit, req_text(id)));
    end
  endtask

  task automatic wait_issued(int id, int limit);
    int waited;
    waited = 0;
    while (reqs[id].issue_cycle < 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) fail($sformatf("no memory request after %0d cycles: %s", limit, req_text(id)));
    end
  endtask

  task automatic core_reset(int length);
    rst_n_target = 1'b0;
    wait_cycles(length);
    rst_n_target = 1'b1;
    wait_cycles(1);
  endtask

  // COMMON CHECKS
  task automatic check_slice_status(input string when, int entries [SLICES], int slots [SLICES]);
    logic [31:0] value;
    for (int k = 0; k < SLICES; k++) begin
      apb_read(ADDR_SLICE_STATUS + 12'(4 * k), value);
      if (int'(value[5:0]) != entries[k] || int'(value[14:8]) != slots[k] || int'(value[23:16]) != ptag_in_slice(k))
        fail($sformatf("%s: SLICE_STATUS%0d %08h, expected entries %0d slots %0d pending %0d", when, k, value,
                       entries[k], slots[k], ptag_in_slice(k)));
    end
  endtask

  function automatic int ptag_in_slice(int k);
    int count;
    count = 0;
    foreach (ptag_owner[ptag]) if (ptag[8:7] == k) count++;
    return count;
  endfunction

  task automatic check_empty(input string when);
    int zero [SLICES];
    zero = '{default: 0};
    check_slice_status(when, zero, zero);
  endtask

  task automatic check_counters(input string when);
    logic [31:0] stale;
    logic [31:0] retry_entry;
    logic [31:0] retry_slot;
    logic [31:0] drops;
    apb_read(ADDR_STALE, stale);
    apb_read(ADDR_RETRY_ENTRY, retry_entry);
    apb_read(ADDR_RETRY_SLOT, retry_slot);
    apb_read(ADDR_CPL_DROP, drops);
    if (stale != stale_since_clear) fail($sformatf("%s: STALE_COUNT %0d, expected %0d", when, stale,
                                                   stale_since_clear));
    if (retry_entry + retry_slot != retry_since_clear)
      fail($sformatf("%s: RETRY_ENTRY_COUNT %0d + RETRY_SLOT_COUNT %0d, expected %0d RETRY responses", when,
                     retry_entry, retry_slot, retry_since_clear));
    if (drops != drop_since_clear) fail($sformatf("%s: CPL_DROP_COUNT %0d, expected %0d", when, drops,
                                                  drop_since_clear));
  endtask

  task automatic finish_run();
    gen_on = 1'b0;
    wait_idle(20000, "end of run");
    check_counters("end of run");
    check_empty("end of run");
    apb_expect(ADDR_ID, ID_VALUE, '1, "ID");
    apb_expect(ADDR_CAPACITY, {CAPACITY_VALUE[31:8], 8'(entries_cap)}, '1, "CAPACITY");
    apb_expect(ADDR_HASH, 32'(hash_shadow), 32'h1F, "HASH");
    if (inorder_retry_count != 0) fail($sformatf("%0d in-order requests retried", inorder_retry_count));
    $display("requests accepted %0d, answered %0d (OKAY %0d, RETRY %0d, ERROR %0d), discarded %0d",
             accepted_count, answered_count, okay_count, retry_count, error_count, discarded_count);
    $display("memory requests %0d, completions %0d (%0d dropped), longest latency %0d (in order %0d)", mem_count,
             cpl_count, drop_count, max_latency, max_inorder_latency);
    trace($sformatf("END accepted=%0d answered=%0d okay=%0d retry=%0d error=%0d mem=%0d cpl=%0d drop=%0d",
                    accepted_count, answered_count, okay_count, retry_count, error_count, mem_count, cpl_count,
                    drop_count));
    $display("BENCH PASS");
    $finish;
  endtask

  // RESET AT START
  task automatic initial_reset();
    logic [31:0] value;
    rst_n_target = 1'b0;
    reset_fall_cycle = 0;
    wait_cycles(20);
    fork
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        @(negedge tck);
        trst_n = 1'b1;
        tap_logic_reset();
      end
    join
    rst_n_target = 1'b1;
    // the first access right after presetn belongs to the reset_apb run, so the bench waits here
    wait_cycles(40);
    apb_expect(ADDR_ID, ID_VALUE, '1, "ID");
    apb_read(ADDR_CAPACITY, value);
    // entries follow TRACKED_LINES, which a build may change
    if (value[31:8] != CAPACITY_VALUE[31:8] || value[7:0] < 8'd8 || value[7:0] > 8'd63)
      fail($sformatf("CAPACITY reads %08h, expected %08h", value, CAPACITY_VALUE));
    entries_cap = int'(value[7:0]);
    set_credits(gen_sources);
    trace($sformatf("CONFIG entries=%0d slots=%0d pending=%0d reserved=%0d", value[7:0], value[15:8], value[23:16],
                    value[31:24]));
  endtask

  // WORKLOAD
  // Lines are drawn at random and the tracker hashes them. +spread=1 deals them to the slices in turn
  // instead, which no hashing tracker sees.
  task automatic test_workload(int window);
    int spread;
    int lowest;
    int rate;
    string rates;
    gen_sources = 4;
    set_credits(gen_sources);
    gen_single_pct = 50;
    gen_max_len = 6;
    gen_split_pct = 60;
    gen_swap_pct = 30;
    gen_depth = 16;
    gen_spread = 1'b0;
    if ($value$plusargs("spread=%d", spread)) gen_spread = spread != 0;
    cpl_latency_min = 20;
    cpl_latency_max = 60;
    cpl_status_pct = 2;
    gen_on = 1'b1;
    wait_cycles(400);

    // consecutive windows, the lowest giving the figure
    window_mem = '{default: 0};
    window_length = window;
    window_start = cycle;
    window_end = cycle + WORKLOAD_WINDOWS * window;
    wait_cycles(WORKLOAD_WINDOWS * window + 1);
    gen_on = 1'b0;
    lowest = 0;
    rates = "";
    foreach (window_mem[k]) begin
      rate = (window_mem[k] * 1000) / window;
      if (k == 0 || rate < lowest) lowest = rate;
      rates = {rates, $sformatf(" %0d", rate)};
    end
    $display("workload: memory requests per 1000 cycles in %0d windows of %0d cycles:%s", WORKLOAD_WINDOWS, window,
             rates);
    $display("FIGURE mem_req_per_kcycle %0d", lowest);
    $display("workload: %0d memory requests in %0d cycles, %0d early requests retried, %0d in-order retried",
             window_mem.sum(), WORKLOAD_WINDOWS * window, early_retry_count, inorder_retry_count);
    if (lowest < 990) fail($sformatf("throughput %0d per 1000 cycles in the lowest window is below 990", lowest));
  endtask

  // LATENCY
  task automatic test_latency();
    int first;
    int second;
    int latency;
    int worst;
    int idle;
    logic [LINE_W-1:0] line;
    worst = 0;
    cpl_latency_min = 6;
    cpl_latency_max = 6;
    cpl_status_pct = 0;

    for (int i = 0; i < 16; i++) begin
      line = line_in_slice(i % SLICES, hash_shadow);
      first = send(i % 2, 4'(i % 3), line, 0, i % 4 != 3);
      wait_answered(first, 200);
      latency = int'(reqs[first].issue_cycle - reqs[first].accept_cycle);
      if (latency > worst) worst = latency;
      if (!reqs[first].last) begin
        wait_cycles(5);
        second = send(1 - i % 2, 4'(i % 3), line, 1, 1);
        wait_answered(second, 200);
        latency = int'(reqs[second].issue_cycle - reqs[second].accept_cycle);
        if (latency > worst) worst = latency;
      end
      wait_cycles(8);
    end
    $display("idle in-order latency: longest %0d cycles", worst);
    idle = worst;

    // successor one cycle behind, from token 0 and from token 3, on the other link and on the same one
    for (int pair = 0; pair < 16; pair++) begin
      int token;
      int link;
      line = line_in_slice(pair % SLICES, hash_shadow);
      token = pair < 8 ? 0 : 3;
      link = (pair / SLICES) % 2 == 0 ? 1 - pair % 2 : pair % 2;
      for (int earlier = 0; earlier < token; earlier++) begin
        first = send(pair % 2, 4'd5, line, earlier, 1'b0);
        wait_answered(first, 200);
      end
      wait_cycles(4);
      first = send(pair % 2, 4'd5, line, token, 1'b0);
      if (link != pair % 2) wait_cycles(1);
      second = send(link, 4'd5, line, token + 1, 1'b1);
      wait_answered(first, 200);
      wait_answered(second, 200);
      if (reqs[second].accept_cycle != reqs[first].accept_cycle + 1)
        fail("successor was not taken one cycle behind its predecessor");
      latency = int'(reqs[second].issue_cycle - reqs[second].accept_cycle);
      $display("token %0d on link %0d one cycle behind token %0d on link %0d: latency %0d (predecessor %0d)",
               token + 1, link, token, pair % 2, latency, reqs[first].issue_cycle - reqs[first].accept_cycle);
      if (reqs[second].issue_cycle != reqs[first].issue_cycle + 1)
        fail($sformatf("successor left %0d cycles after its predecessor, expected 1",
                       reqs[second].issue_cycle - reqs[first].issue_cycle));
      if (latency != idle) fail($sformatf("successor latency %0d, an idle in-order request takes %0d", latency, idle));
      if (latency > worst) worst = latency;
      wait_cycles(8);
    end

    // parked successor, replayed four cycles behind its predecessor
    for (int k = 0; k < 2 * SLICES; k++) begin
      line = line_in_slice(k % SLICES, hash_shadow);
      second = send(k / SLICES, 4'd6, line, 1, 1'b1);
      wait_cycles(20);
      first = send(1 - k / SLICES, 4'd6, line, 0, 1'b0);
      wait_answered(second, 200);
      wait_answered(first, 200);
      latency = int'(reqs[first].issue_cycle - reqs[first].accept_cycle);
      if (latency > worst) worst = latency;
      $display("parked successor in slice %0d left %0d cycles after its predecessor", k % SLICES,
               reqs[second].issue_cycle - reqs[first].issue_cycle);
      if (reqs[second].issue_cycle != reqs[first].issue_cycle + 4)
        fail($sformatf("replay left %0d cycles after its predecessor, expected 4",
                       reqs[second].issue_cycle - reqs[first].issue_cycle));
    end

    $display("FIGURE in_order_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) fail($sformatf("in-order latency %0d exceeds %0d", worst, LATENCY_LIMIT));
    test_ingress_capacity();
  endtask

  // INGRESS CAPACITY
  // With mem_req_ready low a link takes requests until its buffer is full. The count must be the
  // same for both links and whether the requests come back to back or one at a time.
  task automatic ingress_capacity(int link, bit spaced, output int taken);
    int id;
    int waited;
    int start;
    mem_ready_mode = 3;
    start = accepted_count;
    if (spaced) begin
      forever begin
        id = send(link, 4'd14, line_in_slice(1, hash_shadow), 0, 1'b1, STATUS_OKAY);
        waited = 0;
        while (reqs[id].state == ST_QUEUED && waited < 40) begin
          wait_cycles(1);
          waited++;
        end
        if (reqs[id].state == ST_QUEUED) break;
        wait_cycles(8);
      end
    end else begin
      for (int i = 0; i < 120; i++) void'(send(link, 4'd14, line_in_slice(1, hash_shadow), 0, 1'b1, STATUS_OKAY));
      waited = 0;
      while (waited < 40) begin
        id = accepted_count;
        wait_cycles(1);
        waited = accepted_count == id ? waited + 1 : 0;
      end
    end
    taken = accepted_count - start;
    mem_ready_mode = 0;
    wait_idle(3000, "ingress capacity");
  endtask

  task automatic test_ingress_capacity();
    int taken[2][2];
    for (int link = 0; link < 2; link++)
      for (int spaced = 0; spaced < 2; spaced++) ingress_capacity(link, spaced, taken[link][spaced]);
    $display("ingress capacity with mem_req_ready low: link 0 %0d and %0d, link 1 %0d and %0d (back to back, spaced)",
             taken[0][0], taken[0][1], taken[1][0], taken[1][1]);
    if (taken[0][0] != taken[0][1] || taken[1][0] != taken[1][1] || taken[0][0] != taken[1][0])
      fail("requests taken before ready falls differ between the links or the spacing");
    if (taken[0][0] < 64) fail($sformatf("a link took %0d requests, its buffer holds 64", taken[0][0]));
    $display("FIGURE ingress_capacity %0d", taken[0][0]);
  endtask

  // ORDER UNDER A BUSY ISSUE REGISTER
  task automatic test_order_busy();
    logic [LINE_W-1:0] lines[8];
    int link;
    int token;
    mem_ready_mode = 1;
    cpl_latency_min = 5;
    cpl_latency_max = 30;
    for (int round = 0; round < 3; round++) begin
      for (int j = 0; j < 8; j++) lines[j] = line_in_slice(j % SLICES, hash_shadow);
      gen_on = round == 1;
      gen_depth = 3;
      gen_single_pct = 70;
      for (int pair = 0; pair < 6; pair++) begin
        for (int j = 0; j < 8; j++) begin
          token = 2 * pair;
          link = (j + round) % 2;
          void'(send(link, 4'(1 + j % 2), lines[j], token + 1, token + 1 == 11));
          if ((j + pair) % 2 == 0) void'(send(link, 4'(1 + j % 2), lines[j], token, 1'b0));
          else void'(send(1 - link, 4'(1 + j % 2), lines[j], token, 1'b0));
        end
      end
      wait_cycles(200);
      gen_on = 1'b0;
      wait_idle(20000, "order_busy round");
      check_empty("order_busy round");
    end
    successor_behind_replay();
    replay_oldest_first();
  endtask

  // Token 2 arrives while token 1 replays behind token 0, with the memory side free and throttled.
  task automatic successor_behind_replay();
    logic [LINE_W-1:0] line;
    int ids[3];
    for (int mode = 0; mode < 2; mode++) begin
      mem_ready_mode = mode;
      for (int gap = 0; gap <= 8; gap++) begin
        for (int link = 0; link < 2; link++) begin
          line = line_in_slice(gap % SLICES, hash_shadow);
          ids[1] = send(0, 4'd11, line, 1, 1'b0);
          wait_cycles(20);
          ids[0] = send(0, 4'd11, line, 0, 1'b0);
          wait_cycles(gap);
          ids[2] = send(link, 4'd11, line, 2, 1'b1);
          wait_idle(1000, "successor behind replay");
        end
      end
      check_empty("successor behind replay");
    end
    mem_ready_mode = 1;
  endtask

  // Line P parks tokens 1 and, later, 2 behind Q's tokens 1 and 2. When P's token 2 is decided in the
  // cycle in which P's token 1 replays, its slot is written ready, and it meets Q's token 2, which Q's
  // token 1 wakes in the next cycle. Q's older slot must win, although P's takes the lower index.
  // At the pins this shows as: P's token 2 leaving four or more cycles after Q's token 1 means that
  // Q's token 2 was a candidate at its pick, so Q's token 2 must leave first.
  task automatic replay_oldest_first();
    logic [LINE_W-1:0] line_p;
    logic [LINE_W-1:0] line_q;
    int p1;
    int q1;
    int x;
    int p0;
    int q0;
    int a;
    int checked;
    string gaps;
    mem_ready_mode = 0;
    cpl_latency_min = 5;
    cpl_latency_max = 10;
    checked = 0;
    gaps = "";
    for (int k = 0; k < SLICES; k++) begin
      for (int offset = 0; offset < 12; offset++) begin
        line_p = line_in_slice(k, hash_shadow);
        line_q = line_in_slice(k, hash_shadow);
        p1 = send(0, 4'd10, line_p, 1, 1'b0);
        q1 = send(0, 4'd10, line_q, 1, 1'b0);
        x = send(0, 4'd10, line_q, 2, 1'b1);
        wait_cycles(30);
        p0 = send(0, 4'd10, line_p, 0, 1'b0);
        q0 = send(0, 4'd10, line_q, 0, 1'b0);
        wait_cycles(offset);
        a = send(1, 4'd10, line_p, 2, 1'b1);
        wait_idle(1000, "oldest first");
        if (reqs[a].issue_cycle >= reqs[q1].issue_cycle + 4) begin
          if (reqs[x].issue_cycle > reqs[a].issue_cycle)
            fail($sformatf("slice %0d offset %0d: younger replay left at %0d, older at %0d", k, offset,
                           reqs[a].issue_cycle, reqs[x].issue_cycle));
          checked++;
        end
        if (k == 0) gaps = {gaps, $sformatf(" %0d", reqs[a].issue_cycle - reqs[p1].issue_cycle)};
      end
    end
    $display("oldest first: token 2 of P behind its token 1 by%s cycles over the offsets in slice 0", gaps);
    $display("oldest first: check applied at %0d of %0d points", checked, SLICES * 12);
    $display("FIGURE oldest_first_checked %0d", checked);
    if (checked == 0) fail("no offset put P's token 2 at the pick with Q's");
    check_empty("oldest first");
    mem_ready_mode = 1;
  endtask

  // SLOT AGE
  // All 64 slots of a slice are parked in slot order: four chains of early tokens, line P's token 1
  // in slot young and a spacer in slot spare, which is then replayed. P's token 2 arrives so that it
  // is decided as P's token 1 replays, so it is written ready into slot young as the youngest slot.
  // The chains then wake one slot per cycle, and each pick sees P's token 2 beside an older chain
  // slot, which must win. One event thus sets slot young against every chain slot. In the shuffled
  // pass each chain parks its tokens in random slot order, so that the chain slots met at a pick
  // are far apart and the early and late tokens move to other slots.
  localparam int CHAINS = 4;
  int age_gap = 1;
  bit age_covered[SLICES][SLOTS][SLOTS];   // older slot, younger slot

  task automatic slot_age_event(int slice, int young, int spare, bit shuffled, inout int contested,
                                inout int events);
    logic [LINE_W-1:0] chain_line[CHAINS];
    logic [LINE_W-1:0] line_p;
    logic [LINE_W-1:0] line_s;
    int length[CHAINS];
    int token[CHAINS];
    int tokens[CHAINS][$];
    int parked[$];
    int slot_of[int];
    int predecessor[int];
    int ids[$];
    int rank[int];
    int sorted[$];
    int p0;
    int p1;
    int p2;
    int s1;
    int chain;
    int id;
    int count;
    int base;

    base = next_id;
    for (int c = 0; c < CHAINS; c++) begin
      chain_line[c] = line_in_slice(slice, hash_shadow);
      length[c] = 62 / CHAINS + (c < 62 % CHAINS ? 1 : 0);
      token[c] = 0;
      for (int t = 1; t <= length[c]; t++) tokens[c].push_back(t);
      if (shuffled) begin
        for (int i = length[c] - 1; i > 0; i--) begin
          int j;
          int held;
          j = urange(0, i);
          held = tokens[c][i];
          tokens[c][i] = tokens[c][j];
          tokens[c][j] = held;
        end
      end
    end
    line_p = line_in_slice(slice, hash_shadow);
    line_s = line_in_slice(slice, hash_shadow);

    // park in slot order
    chain = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot == young) begin
        p1 = send(0, 4'd13, line_p, 1, 1'b0, STATUS_OKAY);
        parked.push_back(p1);
        slot_of[p1] = slot;
      end else if (slot == spare) begin
        s1 = send(0, 4'd13, line_s, 1, 1'b1, STATUS_OKAY);
      end else begin
        token[chain] = tokens[chain][token_index(slot, young, spare) / CHAINS];
        id = send(0, 4'd13, chain_line[chain], token[chain], token[chain] == length[chain], STATUS_OKAY);
        parked.push_back(id);
        slot_of[id] = slot;
        chain = (chain + 1) % CHAINS;
      end
    end
    wait_cycles(SLOTS + 20);
    void'(send(0, 4'd13, line_s, 0, 1'b0, STATUS_OKAY));
    wait_issued(s1, 200);
    wait_cycles(8);

    // P's token 0 and three chains start, then P's token 2 and the last chain
    p0 = send(0, 4'd13, line_p, 0, 1'b0, STATUS_OKAY);
    for (int c = 0; c < CHAINS - 1; c++) void'(send(0, 4'd13, chain_line[c], 0, 1'b0, STATUS_OKAY));
    repeat (age_gap) link_queue[0].push_back(LINK_GAP);
    p2 = send(0, 4'd13, line_p, 2, 1'b1, STATUS_OKAY);
    void'(send(0, 4'd13, chain_line[CHAINS - 1], 0, 1'b0, STATUS_OKAY));
    parked.push_back(p2);
    slot_of[p2] = young;
    wait_idle(3000, "slot age");

    // Issue order of the slice. Only this slice is busy and mem_req_ready is high, so the order at
    // mem_req is the order of the issue register.
    for (int i = base; i < next_id; i++) if (reqs[i].issue_cycle >= 0) ids.push_back(i);
    sorted = ids;
    sorted.sort() with (reqs[item].issue_cycle);
    foreach (sorted[i]) rank[sorted[i]] = i;

    // predecessor of every parked request
    foreach (parked[i]) begin
      id = parked[i];
      foreach (ids[j])
        if (reqs[ids[j]].line == reqs[id].line && int'(reqs[ids[j]].token) == int'(reqs[id].token) - 1)
          predecessor[id] = ids[j];
    end

    // An older slot whose predecessor left three or more issues before a younger slot left was a
    // candidate at that slot's pick, so it must have left first.
    foreach (parked[x]) begin
      for (int a = x + 1; a < parked.size(); a++) begin
        if (rank[parked[a]] < rank[parked[x]] && rank[parked[a]] - rank[predecessor[parked[x]]] - 1 >= 3)
          fail($sformatf("slice %0d slot %0d: younger %s left before older %s", slice, young,
                         req_text(parked[a]), req_text(parked[x])));
      end
    end

    // A pair is contested when the younger slot was a candidate at the older slot's pick. Line P's
    // token 2 is written ready in the cycle after its token 1 leaves, as a wake would make it.
    foreach (parked[x]) begin
      for (int a = x + 1; a < parked.size(); a++) begin
        if (parked[a] != p1 && parked[x] != p1 && rank[parked[x]] < rank[parked[a]] &&
            rank[parked[x]] - rank[predecessor[parked[a]]] - 1 >= 3)
          age_covered[slice][slot_of[parked[x]]][slot_of[parked[a]]] = 1'b1;
      end
    end

    // chain slots picked while P's token 2 waited ready
    count = 0;
    foreach (parked[x])
      if (reqs[parked[x]].line != line_p && reqs[parked[x]].issue_cycle >= reqs[p1].issue_cycle + 5 &&
          reqs[parked[x]].issue_cycle < reqs[p2].issue_cycle)
        count++;
    if (count == 0)
      fail($sformatf("slice %0d slot %0d: P's token 2 met no chain slot at a pick (P1 at %0d, P2 at %0d)", slice,
                     young, reqs[p1].issue_cycle, reqs[p2].issue_cycle));
    contested += count;
    events++;
  endtask

  // chain slots in slot order, skipping slots young and spare
  function automatic int token_index(int slot, int young, int spare);
    return slot - (young < slot ? 1 : 0) - (spare < slot ? 1 : 0);
  endfunction

  // SLOT AGE AFTER LATER WRITES
  // A pick sees at most two candidates, since a replay wins the issue register (an arrival wins only after it lost once) and a chain can start
  // only in a gap of the wake loop. In the sweep these are P's token 2 and one chain slot, and no slot
  // is written between P's token 2 and its picks, so an age bit that a later write of a third slot
  // corrupts is never read. The third pass adds LATE_TOKENS tokens to each chain, which park while the
  // chains run. The first goes right behind P's token 2, and the rest follow in random order into the
  // slots that the chains leave, where each chain's first late token waits beside older chain slots.
  localparam int LATE_TOKENS = 4;     // per chain
  localparam int LATE_MET_MIN = 48;   // pairs met after a later write, per event
  bit age_late_covered[SLICES][SLOTS][SLOTS];   // older slot, younger slot

  typedef int int_list_t[$];

  function automatic int_list_t shuffle_list(int_list_t items);
    int j;
    int held;
    for (int i = items.size() - 1; i > 0; i--) begin
      j = urange(0, i);
      held = items[i];
      items[i] = items[j];
      items[j] = held;
    end
    return items;
  endfunction

  task automatic slot_age_late_event(int slice, int young, int spare, inout int met, inout int events);
    logic [LINE_W-1:0] chain_line[CHAINS];
    logic [LINE_W-1:0] line_p;
    logic [LINE_W-1:0] line_s;
    int length[CHAINS];
    int tokens[CHAINS][$];
    int late_order[$];
    int later[$];
    int parked[$];
    int occupant[SLOTS];
    int slot_of[int];
    int predecessor[int];
    int ids[$];
    int rank[int];
    int sorted[$];
    int p2;
    int s1;
    int last_chain;
    int chain;
    int token;
    int id;
    int older;
    int younger;
    int count;
    int base;

    base = next_id;
    for (int c = 0; c < CHAINS; c++) begin
      chain_line[c] = line_in_slice(slice, hash_shadow);
      length[c] = 62 / CHAINS + (c < 62 % CHAINS ? 1 : 0);
      for (int t = 1; t <= length[c]; t++) tokens[c].push_back(t);
      tokens[c] = shuffle_list(tokens[c]);
      for (int t = 1; t <= LATE_TOKENS; t++) late_order.push_back(c * 256 + length[c] + t);
    end
    late_order = shuffle_list(late_order);
    line_p = line_in_slice(slice, hash_shadow);
    line_s = line_in_slice(slice, hash_shadow);

    // park in slot order
    chain = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot == young) begin
        id = send(0, 4'd13, line_p, 1, 1'b0, STATUS_OKAY);
        parked.push_back(id);
      end else if (slot == spare) begin
        id = send(0, 4'd13, line_s, 1, 1'b1, STATUS_OKAY);
        s1 = id;
      end else begin
        id = send(0, 4'd13, chain_line[chain], tokens[chain][token_index(slot, young, spare) / CHAINS], 1'b0,
                  STATUS_OKAY);
        parked.push_back(id);
        chain = (chain + 1) % CHAINS;
      end
      occupant[slot] = id;
      slot_of[id] = slot;
    end
    wait_cycles(SLOTS + 20);
    void'(send(0, 4'd13, line_s, 0, 1'b0, STATUS_OKAY));
    wait_issued(s1, 200);
    wait_cycles(8);

    // Start as in the sweep. The first late token goes between P's token 2 and the last chain's
    // token 0, which still reaches the gap that P's token 2 leaves in the wake loop.
    void'(send(0, 4'd13, line_p, 0, 1'b0, STATUS_OKAY));
    for (int c = 0; c < CHAINS - 1; c++) void'(send(0, 4'd13, chain_line[c], 0, 1'b0, STATUS_OKAY));
    repeat (age_gap) link_queue[0].push_back(LINK_GAP);
    p2 = send(0, 4'd13, line_p, 2, 1'b1, STATUS_OKAY);
    later.push_back(p2);
    foreach (late_order[i]) begin
      chain = late_order[i] / 256;
      token = late_order[i] % 256;
      id = send(0, 4'd13, chain_line[chain], token, token == length[chain] + LATE_TOKENS, STATUS_OKAY);
      later.push_back(id);
      // the rest one every other cycle, so that the chains free slots faster than they are taken
      if (i == 0) begin
        last_chain = send(0, 4'd13, chain_line[CHAINS - 1], 0, 1'b0, STATUS_OKAY);
        wait_issued(last_chain, 200);
      end else begin
        link_queue[0].push_back(LINK_GAP);
      end
    end
    parked = {parked, later};
    wait_idle(3000, "slot age, late writes");

    for (int i = base; i < next_id; i++) if (reqs[i].issue_cycle >= 0) ids.push_back(i);
    sorted = ids;
    sorted.sort() with (reqs[item].issue_cycle);
    foreach (sorted[i]) rank[sorted[i]] = i;
    foreach (parked[i]) begin
      id = parked[i];
      foreach (ids[j])
        if (reqs[ids[j]].line == reqs[id].line && int'(reqs[ids[j]].token) == int'(reqs[id].token) - 1)
          predecessor[id] = ids[j];
    end

    // A late token that arrives after its predecessor left is in order and does not park.
    foreach (later[i])
      if (reqs[later[i]].pred_issued)
        fail($sformatf("slice %0d slot %0d: %s arrived after its predecessor left", slice, young,
                       req_text(later[i])));

    // A request parked after the fill is written 7 cycles after it is accepted, into the lowest slot
    // whose request entered the issue register, 3 cycles before its memory request, by then.
    foreach (later[i]) begin
      slot_of[later[i]] = -1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (reqs[occupant[slot]].issue_cycle >= 0 &&
            reqs[occupant[slot]].issue_cycle - 3 < reqs[later[i]].accept_cycle + 7) begin
          slot_of[later[i]] = slot;
          occupant[slot] = later[i];
          break;
        end
      end
    end

    // same order check as in the sweep
    foreach (parked[x]) begin
      for (int a = x + 1; a < parked.size(); a++) begin
        if (rank[parked[a]] < rank[parked[x]] && rank[parked[a]] - rank[predecessor[parked[x]]] - 1 >= 3)
          fail($sformatf("slice %0d slot %0d, late writes: younger slot %0d %s left before older slot %0d %s",
                         slice, young, slot_of[parked[a]], req_text(parked[a]), slot_of[parked[x]],
                         req_text(parked[x])));
      end
    end

    // A pair is met after a later write when a request parked after both was written before the
    // older slot's pick, which is made 6 cycles before its memory request.
    count = 0;
    foreach (parked[x]) begin
      for (int a = x + 1; a + 1 < parked.size(); a++) begin
        older = parked[x];
        younger = parked[a];
        if (rank[older] < rank[younger] && rank[older] - rank[predecessor[younger]] - 1 >= 3 &&
            reqs[parked[a + 1]].accept_cycle + 7 < reqs[older].issue_cycle - 6) begin
          count++;
          if (slot_of[older] >= 0 && slot_of[younger] >= 0)
            age_late_covered[slice][slot_of[older]][slot_of[younger]] = 1'b1;
        end
      end
    end
    if (count < LATE_MET_MIN)
      fail($sformatf("slice %0d slot %0d: %0d pairs met after a later write, %0d needed", slice, young, count,
                     LATE_MET_MIN));
    met += count;
    events++;
  endtask

  task automatic test_slot_age();
    int contested;
    int events;
    int first_young;
    int last_young;
    int spare;
    int covered;
    int fewest;
    string counts;
    cpl_latency_min = 4;
    cpl_latency_max = 8;
    cpl_status_pct = 0;
    mem_ready_mode = 0;
    contested = 0;
    events = 0;
    first_young = 0;
    last_young = SLOTS - 2;
    if ($value$plusargs("age_gap=%d", age_gap)) ;
    if ($value$plusargs("age_young=%d", first_young)) last_young = first_young;
    // The shuffled pass moves the spare, so that slot young also meets the slot that was spare.
    for (int k = 0; k < SLICES; k++) begin
      for (int pass = 0; pass < 2; pass++) begin
        for (int young = first_young; young <= last_young; young++) begin
          spare = ((young % 2 == 0) == (pass == 0) || young == SLOTS - 2) ? SLOTS - 1 : young + 1;
          slot_age_event(k, young, spare, pass == 1, contested, events);
        end
      end
      check_empty("slot age");
    end
    $display("slot age: %0d events, %0d picks of a chain slot beside the young slot", events, contested);

    // ordered pairs of slots met at a pick, per slice
    fewest = SLOTS * (SLOTS - 1);
    counts = "";
    for (int k = 0; k < SLICES; k++) begin
      covered = 0;
      for (int x = 0; x < SLOTS; x++) for (int a = 0; a < SLOTS; a++) if (age_covered[k][x][a]) covered++;
      counts = {counts, $sformatf(" %0d", covered)};
      if (covered < fewest) fewest = covered;
    end
    $display("slot age: ordered slot pairs contested per slice%s of %0d", counts, SLOTS * (SLOTS - 1));
    $display("FIGURE slot_pairs_contested %0d", contested);
    $display("FIGURE slot_age_pairs_min %0d", fewest);

    // third pass, last so that the sweep keeps its random stream
    late_first_young = first_young;
    late_last_young = last_young;
    ->slot_age_late_start;
    @(slot_age_late_done);
  endtask

  // The third pass runs in a process of its own. The simulator builds each process into one
  // function, and inside the main process the pass made that function take three times as long to
  // compile.
  event slot_age_late_start;
  event slot_age_late_done;
  int late_first_young;
  int late_last_young;

  initial begin
    @(slot_age_late_start);
    slot_age_late_pass(late_first_young, late_last_young);
    ->slot_age_late_done;
  end

  task automatic slot_age_late_pass(int first_young, int last_young);
    int spare;
    int covered;
    int fewest;
    int late_met;
    int late_events;
    string counts;
    late_met = 0;
    late_events = 0;
    // Each young slot is taken in two slices, the even ones in slices 0 and 2 and the odd ones in
    // slices 1 and 3.
    for (int k = 0; k < SLICES; k++) begin
      for (int young = first_young; young <= last_young; young++) begin
        if (young % 2 != k % 2 && first_young != last_young) continue;
        spare = (young % 2 == 1 || young == SLOTS - 2) ? SLOTS - 1 : young + 1;
        slot_age_late_event(k, young, spare, late_met, late_events);
      end
      check_empty("slot age, late writes");
    end
    $display("slot age, late writes: %0d events, %0d pairs met after a later write", late_events, late_met);

    fewest = SLOTS * (SLOTS - 1);
    counts = "";
    for (int k = 0; k < SLICES; k++) begin
      covered = 0;
      for (int x = 0; x < SLOTS; x++) for (int a = 0; a < SLOTS; a++) if (age_late_covered[k][x][a]) covered++;
      counts = {counts, $sformatf(" %0d", covered)};
      if (covered < fewest) fewest = covered;
    end
    $display("slot age, late writes: ordered slot pairs met after a later write per slice%s of %0d", counts,
             SLOTS * (SLOTS - 1));
    $display("FIGURE slot_age_late_pairs_min %0d", fewest);
  endtask

  // ENTRY RELEASE ON LAST
  task automatic last_free_sweep(int source_a, int source_b, int slice, int parked);
    logic [LINE_W-1:0] line_a;
    logic [LINE_W-1:0] line_b;
    for (int gap = 0; gap < 10; gap++) begin
      line_a = line_in_slice(slice, hash_shadow);
      line_b = line_in_slice(slice, hash_shadow);
      void'(send(0, 4'(source_a), line_a, 0, 1'b0));
      wait_cycles(1);
      void'(send(0, 4'(source_a), line_a, 1, 1'b1));
      wait_cycles(gap);
      void'(send(1, 4'(source_b), line_b, 2, 1'b1));
      wait_cycles(30);
      void'(send(1, 4'(source_b), line_b, 0, 1'b0));
      void'(send(0, 4'(source_b), line_b, 1, 1'b0));
      wait_idle(2000, "last_free sweep", parked);
    end
  endtask

  task automatic test_last_free();
    logic [LINE_W-1:0] fillers[$];
    logic [LINE_W-1:0] line;
    int counts [SLICES];
    int slots [SLICES];
    cpl_latency_min = 4;
    cpl_latency_max = 12;

    for (int k = 0; k < SLICES; k++) last_free_sweep(3, 4, k, 0);
    check_empty("after sweeps on an empty table");

    // the freed entry is the only one left above the reserve
    for (int i = 0; i < entries_cap - 5; i++) begin
      line = line_in_slice(2, hash_shadow);
      fillers.push_back(line);
      void'(send(i % 2, 4'd7, line, 1, 1'b1));
    end
    wait_cycles(60);
    counts = '{default: 0};
    slots = '{default: 0};
    counts[2] = entries_cap - 5;
    slots[2] = entries_cap - 5;
    check_slice_status("fillers parked", counts, slots);
    last_free_sweep(3, 4, 2, entries_cap - 5);
    foreach (fillers[i]) void'(send(i % 2, 4'd7, fillers[i], 0, 1'b0));
    wait_idle(4000, "fillers");

    // chains of sequences that start with early tokens
    for (int round = 0; round < 24; round++) begin
      line = line_in_slice(round % SLICES, hash_shadow);
      void'(send(round % 2, 4'(round % 4), line, 2, 1'b1));
      void'(send(1 - round % 2, 4'(round % 4), line, 1, 1'b0));
      void'(send(round % 2, 4'(round % 4), line, 0, 1'b0));
      wait_cycles(round % 5);
    end
    wait_idle(4000, "chains");
    check_empty("end of last_free");
  endtask

  // RESERVE AND RETRY
  task automatic test_reserve();
    logic [LINE_W-1:0] fill[$];
    logic [LINE_W-1:0] opened[$];
    logic [LINE_W-1:0] line;
    logic [LINE_W-1:0] miss_line;
    logic [LINE_W-1:0] nocredit_line;
    logic [LINE_W-1:0] slot_lines[8];
    logic [31:0] value;
    int ids[$];
    int retried[$];
    int counts [SLICES];
    int slots [SLICES];
    int id;
    int miss;
    int nocredit;
    int latency;
    cpl_latency_min = 4;
    cpl_latency_max = 8;
    cpl_status_pct = 0;

    // early misses take all but the reserve
    for (int i = 0; i < entries_cap - 4; i++) begin
      line = line_in_slice(1, hash_shadow);
      fill.push_back(line);
      id = send(i % 2, 4'd0, line, 1, 1'b1, STATUS_OKAY);
    end
    wait_cycles(60);
    counts = '{default: 0};
    slots = '{default: 0};
    counts[1] = entries_cap - 4;
    slots[1] = entries_cap - 4;
    check_slice_status("reserve reached", counts, slots);

    miss_line = line_in_slice(1, hash_shadow);
    miss = send(0, 4'd0, miss_line, 1, 1'b1, STATUS_RETRY);
    reqs[miss].resend = 1'b0;
    wait_answered(miss, 200);

    line = line_in_slice(1, hash_shadow);
    opened.push_back(line);
    id = send(1, 4'd0, line, 0, 1'b0, STATUS_OKAY);
    wait_issued(id, 100);
    latency = int'(reqs[id].issue_cycle - reqs[id].accept_cycle);
    $display("in-order token 0 with %0d of %0d entries taken: latency %0d", entries_cap - 4, entries_cap, latency);
    if (latency > LATENCY_LIMIT) fail($sformatf("in-order token 0 at the reserve took %0d cycles", latency));
    wait_cycles(40);
    apb_expect(ADDR_RETRY_ENTRY, 32'd1, '1, "RETRY_ENTRY_COUNT");
    apb_expect(ADDR_RETRY_SLOT, 32'd0, '1, "RETRY_SLOT_COUNT");

    // without credits the last entries go to token 0 requests, then token 0 is retried too
    for (int i = 0; i < 3; i++) begin
      line = line_in_slice(1, hash_shadow);
      opened.push_back(line);
      void'(send(i % 2, 4'd0, line, 0, 1'b0, STATUS_OKAY));
    end
    wait_cycles(40);
    counts[1] = entries_cap;
    check_slice_status("every entry taken", counts, slots);
    nocredit_line = line_in_slice(1, hash_shadow);
    nocredit = send(0, 4'd0, nocredit_line, 0, 1'b0, STATUS_RETRY);
    reqs[nocredit].retry_ok = 1'b1;
    reqs[nocredit].resend = 1'b0;
    wait_answered(nocredit, 200);
    wait_cycles(20);
    apb_expect(ADDR_RETRY_ENTRY, 32'd2, '1, "RETRY_ENTRY_COUNT");

    // drain, then send the retried requests again
    foreach (fill[i]) void'(send(i % 2, 4'd0, fill[i], 0, 1'b0));
    foreach (opened[i]) void'(send(i % 2, 4'd0, opened[i], 1, 1'b1));
    wait_idle(4000, "reserve drain");
    void'(resend_copy(miss));
    wait_cycles(20);
    void'(send(1, 4'd0, miss_line, 0, 1'b0));
    void'(resend_copy(nocredit));
    wait_cycles(20);
    void'(send(1, 4'd0, nocredit_line, 1, 1'b1));
    wait_idle(4000, "retried requests");
    check_empty("reserve released");
    apb_write(ADDR_RETRY_ENTRY, '0);
    apb_write(ADDR_RETRY_SLOT, '0);

    // credit overrun: E open sequences, then token 0 of one more line
    opened.delete();
    for (int i = 0; i < entries_cap; i++) begin
      line = line_in_slice(3, hash_shadow);
      opened.push_back(line);
      void'(send(i % 2, 4'd8, line, 0, 1'b0, STATUS_OKAY));
    end
    wait_idle(2000, "open sequences");
    counts = '{default: 0};
    slots = '{default: 0};
    counts[3] = entries_cap;
    check_slice_status("every entry open", counts, slots);
    nocredit_line = line_in_slice(3, hash_shadow);
    nocredit = send(1, 4'd8, nocredit_line, 0, 1'b0, STATUS_RETRY);
    reqs[nocredit].retry_ok = 1'b1;
    reqs[nocredit].resend = 1'b0;
    wait_answered(nocredit, 200);
    wait_cycles(20);
    apb_expect(ADDR_RETRY_ENTRY, 32'd1, '1, "RETRY_ENTRY_COUNT after the overrun");
    id = send(0, 4'd8, opened[0], 1, 1'b1, STATUS_OKAY);
    wait_answered(id, 200);
    id = resend_copy(nocredit);
    reqs[id].expect_status = STATUS_OKAY;
    wait_issued(id, 100);
    for (int i = 1; i < entries_cap; i++) void'(send(i % 2, 4'd8, opened[i], 1, 1'b1));
    void'(send(0, 4'd8, nocredit_line, 1, 1'b1));
    wait_idle(4000, "credit overrun drain");
    apb_expect(ADDR_RETRY_ENTRY, 32'd1, '1, "RETRY_ENTRY_COUNT after the resend");
    check_empty("credit overrun drained");
    apb_write(ADDR_RETRY_ENTRY, '0);

    // slot exhaustion: 8 lines of 9 early tokens on one link
    for (int j = 0; j < 8; j++) slot_lines[j] = line_in_slice(2, hash_shadow);
    for (int j = 0; j < 8; j++) begin
      for (int token = 1; token <= 9; token++) begin
        id = send(0, 4'd1, slot_lines[j], token, token == 9);
        reqs[id].resend = 1'b0;
        ids.push_back(id);
      end
    end
    wait_cycles(300);
    foreach (ids[i]) if (reqs[ids[i]].state == ST_ANSWERED && reqs[ids[i]].rsp_status == STATUS_RETRY)
      retried.push_back(ids[i]);
    if (retried.size() != 72 - SLOTS) fail($sformatf("%0d early requests retried, expected %0d", retried.size(),
                                                     72 - SLOTS));
    counts = '{default: 0};
    slots = '{default: 0};
    counts[2] = 8;
    slots[2] = SLOTS;
    check_slice_status("every slot taken", counts, slots);
    apb_expect(ADDR_RETRY_SLOT, 32'(72 - SLOTS), '1, "RETRY_SLOT_COUNT");
    apb_expect(ADDR_RETRY_ENTRY, 32'd0, '1, "RETRY_ENTRY_COUNT");
    for (int j = 0; j < 8; j++) void'(send(1, 4'd1, slot_lines[j], 0, 1'b0));
    wait_cycles(300);
    foreach (retried[i]) void'(resend_copy(retried[i]));
    wait_idle(4000, "slot drain");
    check_empty("slots released");
    apb_write(ADDR_RETRY_SLOT, '0);
    apb_expect(ADDR_RETRY_SLOT, 32'd0, '1, "RETRY_SLOT_COUNT after clear");
    entry_reuse();
  endtask

  // ENTRY REUSE
  // Every entry of every slice holds two lines in turn. Once all entries are taken, each line parks
  // its token 2, a line without an entry passes through the slice, and token 1 then wakes token 2.
  task automatic entry_reuse();
    logic [LINE_W-1:0] lines[SLICES][$];
    int full [SLICES];
    int none [SLICES];
    int link;
    full = '{default: entries_cap};
    none = '{default: 0};
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < SLICES; k++) begin
        lines[k].delete();
        for (int i = 0; i < entries_cap; i++) lines[k].push_back(line_in_slice(k, hash_shadow));
      end
      for (int i = 0; i < entries_cap; i++)
        for (int k = 0; k < SLICES; k++) void'(send((i + k) % 2, 4'd9, lines[k][i], 0, 1'b0, STATUS_OKAY));
      wait_idle(3000, "entry reuse: lines opened");
      check_slice_status("entry reuse: every entry taken", full, none);
      for (int i = entries_cap - 1; i >= 0; i--) begin
        for (int k = 0; k < SLICES; k++) begin
          link = (i + k + round) % 2;
          void'(send(link, 4'd9, lines[k][i], 2, 1'b1, STATUS_OKAY));
          void'(send(link, 4'd9, line_in_slice(k, hash_shadow), 0, 1'b1, STATUS_OKAY));
          void'(send(link, 4'd9, lines[k][i], 1, 1'b0, STATUS_OKAY));
        end
      end
      wait_idle(5000, "entry reuse");
      check_empty("entry reuse");
    end
  endtask

  // STALE TOKENS
  task automatic stale_send(int link, logic [3:0] source, logic [LINE_W-1:0] line, int token);
    int id;
    id = send(link, source, line, token % 256, 1'b0, STATUS_ERROR);
    reqs[id].stale = 1'b1;
    wait_answered(id, 200);
  endtask

  task automatic test_stale();
    logic [LINE_W-1:0] line_a;
    logic [LINE_W-1:0] line_b;
    int counts [SLICES];
    int slots [SLICES];
    cpl_latency_min = 4;
    cpl_latency_max = 20;
    cpl_status_pct = 0;
    line_a = line_in_slice(0, hash_shadow);
    line_b = line_in_slice(3, hash_shadow);

    for (int token = 0; token < 5; token++) void'(send(token % 2, 4'd2, line_a, token, 1'b0));
    wait_idle(1000, "line A start");
    stale_send(1, 4'd2, line_a, 3);
    stale_send(0, 4'd2, line_a, 5 + 128);
    stale_send(1, 4'd2, line_a, 4);

    // 127 ahead parks, and the line drains through it
    void'(send(0, 4'd2, line_a, 132, 1'b1));
    wait_cycles(40);
    counts = '{default: 0};
    slots = '{default: 0};
    counts[0] = 1;
    slots[0] = 1;
    check_slice_status("token 127 ahead parked", counts, slots);
    for (int token = 5; token < 132; token++) void'(send(token % 2, 4'd2, line_a, token, 1'b0));
    wait_idle(4000, "line A drain");
    apb_expect(ADDR_STALE, 32'd3, '1, "STALE_COUNT");

    // line B wraps from 255 to 0 with early tokens on both sides
    for (int token = 0; token < 250; token++) void'(send(token % 2, 4'd2, line_b, token, 1'b0));
    wait_idle(4000, "line B start");
    void'(send(0, 4'd2, line_b, 253, 1'b0));
    void'(send(1, 4'd2, line_b, 252, 1'b0));
    void'(send(0, 4'd2, line_b, 0, 1'b0));
    void'(send(1, 4'd2, line_b, 255, 1'b0));
    wait_cycles(30);
    void'(send(0, 4'd2, line_b, 250, 1'b0));
    void'(send(1, 4'd2, line_b, 251, 1'b0));
    void'(send(0, 4'd2, line_b, 254, 1'b0));
    wait_idle(2000, "line B wrap");
    stale_send(0, 4'd2, line_b, 1 + 128);
    stale_send(1, 4'd2, line_b, 0);
    stale_send(0, 4'd2, line_b, 255);
    void'(send(1, 4'd2, line_b, 1, 1'b1));
    wait_idle(2000, "line B end");
    apb_expect(ADDR_STALE, 32'd6, '1, "STALE_COUNT");
    apb_write(ADDR_STALE, 32'hFFFF_FFFF);
    apb_expect(ADDR_STALE, 32'd0, '1, "STALE_COUNT after clear");
    window_boundary(160);
  endtask

  // Token n is held back while n+1 to n+127 are sent, so that the retried ones stay unanswered and
  // token n+128 falls outside the window.
  task automatic window_boundary(int first);
    logic [LINE_W-1:0] line;
    int ids[$];
    int retried[$];
    int counts [SLICES];
    int slots [SLICES];
    int id;
    line = line_in_slice(1, hash_shadow);
    for (int token = 0; token < first; token++) void'(send(token % 2, 4'd2, line, token, 1'b0));
    wait_idle(4000, "window line start");
    apb_write(ADDR_RETRY_SLOT, '0);

    for (int ahead = 1; ahead < 128; ahead++) begin
      id = send(0, 4'd2, line, (first + ahead) % 256, 1'b0);
      reqs[id].resend = 1'b0;
      ids.push_back(id);
    end
    wait_cycles(400);
    foreach (ids[i]) begin
      if (i >= SLOTS && reqs[ids[i]].state == ST_ANSWERED && reqs[ids[i]].rsp_status == STATUS_RETRY)
        retried.push_back(ids[i]);
      else if (i >= SLOTS || reqs[ids[i]].state != ST_ACCEPTED)
        fail($sformatf("window: token %0d state %0d, expected %s", reqs[ids[i]].token, reqs[ids[i]].state,
                       i < SLOTS ? "parked" : "RETRY"));
    end
    counts = '{default: 0};
    slots = '{default: 0};
    counts[1] = 1;
    slots[1] = SLOTS;
    check_slice_status("window open", counts, slots);
    stale_send(1, 4'd2, line, first + 128);
    apb_expect(ADDR_STALE, 32'd1, '1, "STALE_COUNT at the window boundary");
    apb_expect(ADDR_RETRY_SLOT, 32'(127 - SLOTS), '1, "RETRY_SLOT_COUNT at the window boundary");

    id = send(1, 4'd2, line, first, 1'b0);
    wait_issued(ids[SLOTS - 1], 400);
    foreach (retried[i]) void'(resend_copy(retried[i]));
    wait_idle(4000, "window drain");
    void'(send(0, 4'd2, line, (first + 128) % 256, 1'b1));
    wait_idle(1000, "window line end");
    check_empty("window closed");
  endtask

  // CORE RESET
  task automatic traffic_mix(int valid_pct, int rsp_pct, int mem_pct);
    req_valid_pct = valid_pct;
    rsp_ready_pct = rsp_pct;
    mem_ready_mode = 2;
    mem_ready_pct = mem_pct;
    gen_sources = 3;
    set_credits(gen_sources);
    gen_single_pct = 40;
    gen_max_len = 8;
    gen_depth = 8;
    cpl_latency_min = 4;
    cpl_latency_max = 80;
  endtask

  // In the drained tracker a request on each link is answered and its response held, and a third
  // request is held at mem_req with no completion on offer. Every clk handshake output is then high,
  // so the gating by rst_n alone must take each one low.
  localparam int OUTPUTS_HIGH_LIMIT = 400;

  task automatic hold_outputs_high();
    int waited;
    wait_idle(20000, "before the reset with every output high");
    rsp_ready_pct = 0;
    void'(send(0, 4'd10, rand_line(), 0, 1'b1));
    void'(send(1, 4'd10, rand_line(), 0, 1'b1));
    waited = 0;
    while (!link_rsp_valid[0] || !link_rsp_valid[1]) begin
      if (waited++ >= OUTPUTS_HIGH_LIMIT)
        fail($sformatf("no response held on both links after %0d cycles", OUTPUTS_HIGH_LIMIT));
      wait_cycles(1);
    end
    mem_ready_mode = 3;
    cpl_hold = 1'b1;
    void'(send(0, 4'd10, rand_line(), 0, 1'b1));
    while (cpl_busy || !all_ports_high()) begin
      if (waited++ >= 2 * OUTPUTS_HIGH_LIMIT)
        fail($sformatf("clk handshake outputs not all high before rst_n fell, high:%s", core_outputs_high()));
      wait_cycles(1);
    end
    $display("every clk handshake output high %0d cycles after the hold began", waited);
  endtask

  // Link 0 offers a request through the reset and link 1 offers one from the first cycle after it.
  // Both must be taken at that cycle.
  task automatic reset_in_traffic(int run_cycles, int length, bit with_apb, bit all_high);
    int held;
    int fresh;
    int valid_pct;
    int rsp_pct;
    int mem_mode;
    logic [31:0] value;
    gen_on = 1'b1;
    wait_cycles(run_cycles);
    gen_on = 1'b0;
    rsp_pct = rsp_ready_pct;
    mem_mode = mem_ready_mode;
    if (all_high) begin
      hold_outputs_high();
      // two requests meet the first edges of the reset
      void'(send(0, 4'd10, rand_line(), 0, 1'b1));
      void'(send(1, 4'd10, rand_line(), 0, 1'b1));
    end
    rst_n_target = 1'b0;
    wait_cycles(1);
    rsp_ready_pct = rsp_pct;
    mem_ready_mode = mem_mode;
    cpl_hold = 1'b0;
    wait_cycles(CORE_RESET_EDGES - 1);
    valid_pct = req_valid_pct;
    req_valid_pct = 100;
    held = send(0, 4'd9, rand_line(), 0, 1'b1);
    if (with_apb) begin
      apb_read(ADDR_ID, value, 1'b1);
      apb_write(ADDR_HASH, 32'h3, 1'b1);
    end
    wait_cycles(length);
    rst_n_target = 1'b1;
    wait_cycles(CORE_RESET_EDGES);
    fresh = send(1, 4'd9, rand_line(), 0, 1'b1);
    wait_answered(held, 200);
    wait_answered(fresh, 200);
    req_valid_pct = valid_pct;
    if (reqs[held].accept_cycle != reset_rise_cycle + CORE_RESET_EDGES ||
        reqs[fresh].accept_cycle != reset_rise_cycle + CORE_RESET_EDGES)
      fail($sformatf("requests after rst_n release taken at edges %0d and %0d, expected both at %0d",
                     reqs[held].accept_cycle - reset_rise_cycle + 1, reqs[fresh].accept_cycle - reset_rise_cycle + 1,
                     CORE_RESET_EDGES + 1));
    $display("reset of %0d cycles: requests taken at edge %0d after release, %0d cycles with offers refused",
             reset_rise_cycle - reset_fall_cycle, reqs[fresh].accept_cycle - reset_rise_cycle + 1, reset_edge_offers);
    wait_idle(500, "after core reset");
    check_empty("after core reset");
  endtask

  task automatic test_reset_core();
    traffic_mix(90, 80, 80);
    apb_write(ADDR_HASH, 32'h7);
    fork
      tap_expect_idcode("across a core reset");
    join_none
    reset_in_traffic(urange(300, 600), 120, 1'b1, 1'b0);
    apb_expect(ADDR_HASH, 32'h0, '1, "HASH after core reset");
    check_counters("after core reset");
    traffic_mix(100, 60, 50);
    reset_in_traffic(urange(200, 400), 10, 1'b0, 1'b1);
    if (reset_edge_offers == 0) fail("no request or completion was offered at the first edges of a reset");
    gen_on = 1'b1;
    wait_cycles(500);
  endtask

  // APB RESET
  // The setup phase falls on the third edge with presetn high, the first after the reset.
  task automatic apb_first_access(input string when);
    logic [31:0] value;
    bit error;
    bit aborted;
    repeat (APB_RESET_EDGES - 1) @(negedge pclk);
    apb_access(1'b0, ADDR_ID, '0, value, error, aborted);
    if (error || value != ID_VALUE) begin
      int failing;
      failing = 1;
      do begin
        apb_access(1'b0, ADDR_ID, '0, value, error, aborted);
        failing += error;
      end while (error && failing < 20);
      fail($sformatf("first APB access after %s: pslverr, ID %08h; %0d accesses failed before one passed", when,
                     value, failing));
    end
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    bit error;
    bit aborted;
    bit ready_at_fall;
    gen_on = 1'b0;
    wait_idle(20000, "before the HASH write");
    apb_write(ADDR_HASH, 32'h0B);
    traffic_mix(100, 80, 90);
    gen_on = 1'b1;
    wait_cycles(300);
    fork
      apb_access(1'b0, ADDR_CAPACITY, '0, value, error, aborted);
      begin
        repeat (3) @(negedge pclk);
        presetn = 1'b0;
        repeat (6) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    if (!aborted) fail("APB access completed through presetn");
    apb_first_access("presetn");
    apb_expect(ADDR_HASH, 32'h0B, '1, "HASH after presetn");

    // presetn falls while pready is high, before the edge that would end the access
    fork
      apb_access(1'b0, ADDR_ID, '0, value, error, aborted);
      begin
        @(posedge pready);
        @(negedge pclk);
        ready_at_fall = pready;
        presetn = 1'b0;
        repeat (6) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    if (!ready_at_fall) fail("pready was not high when presetn fell");
    if (!aborted) fail("APB access completed through presetn with pready high");
    apb_first_access("presetn with pready high");
    apb_expect(ADDR_HASH, 32'h0B, '1, "HASH after presetn with pready high");
    wait_cycles(300);
    gen_on = 1'b0;
    wait_idle(20000, "reset_apb");
    check_counters("after presetn");
  endtask

  // TAP RESET
  task automatic test_reset_tap();
    bit mode_writes[4] = '{1'b1, 1'b1, 1'b0, 1'b1};
    bit mode_held;
    logic [63:0] value;
    bit unused;
    mode_held = 1'b0;
    tap_expect_idcode("after reset");
    tap_ir(IR_TEST_MODE);
    foreach (mode_writes[i]) begin
      tap_dr(1, 64'(mode_writes[i]), value);
      if (value[0] != mode_held) fail($sformatf("TEST_MODE captures %0d, holds %0d", value[0], mode_held));
      mode_held = mode_writes[i];
    end
    tap_ir(IR_BYPASS);
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tap_clock(1'b0, 1'b0, unused);
    tap_ir(IR_TEST_MODE);
    tap_dr(1, 64'h0, value);
    if (value[0] != 1'b0) fail("TEST_MODE captures 1 after trst_n");
    tap_ir(IR_BIST_STATUS);
    tap_dr(16, 64'h0, value);
    if (value[15:0] != 16'h0) fail($sformatf("BIST_STATUS %04h before any run", value[15:0]));

    traffic_mix(100, 90, 90);
    gen_on = 1'b1;
    wait_cycles(200);
    fork
      begin
        logic [31:0] data;
        for (int i = 0; i < 6; i++) begin
          apb_expect(ADDR_ID, ID_VALUE, '1, "ID during trst_n");
          apb_read(ADDR_SLICE_STATUS + 12'(4 * (i % 4)), data);
        end
      end
      begin
        tap_ir(IR_BYPASS);
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        for (int i = 0; i < 10; i++) tap_clock(1'b0, 1'(i), unused);
        @(negedge tck);
        #(3.0);
        trst_n = 1'b0;
        repeat (3) @(negedge tck);
        trst_n = 1'b1;
        tap_clock(1'b0, 1'b0, unused);
        tap_expect_idcode("after trst_n in Shift-DR");
      end
    join
    wait_cycles(200);
  endtask

  // BIST
  // A 1 is shifted into the selected data register, which is then left in Pause-DR by trst_n.
  task automatic tap_pause_then_reset();
    bit unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b1, unused);
    repeat (6) tap_clock(1'b0, 1'b0, unused);
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic test_bist();
    logic [63:0] value;
    logic [31:0] data;
    int start_count;
    real run_start;
    real deadline;
    real busy_at;
    real done_at;

    tap_expect_idcode("after reset");
    tap_ir(IR_BYPASS);
    tap_expect_bypass("instruction 0xF");
    tap_ir(4'h0);
    tap_expect_bypass("instruction 0x0");
    tap_ir(4'h8);
    tap_expect_bypass("instruction 0x8");
    tap_ir(IR_IDCODE);
    tap_expect_idcode("instruction 0x1");
    tap_ir(IR_BYPASS);
    tap_paused_idcode();

    traffic_mix(100, 100, 100);
    gen_on = 1'b1;
    wait_cycles(300);

    // no run without an Update-DR of a 1
    tap_ir(IR_BIST_START);
    tap_dr(2, 64'h1, value);
    tap_ir(IR_BIST_START);
    tap_pause_then_reset();
    start_count = mem_count;
    wait_cycles(200);
    tap_ir(IR_BIST_STATUS);
    tap_dr(16, 64'h0, value);
    if (value[15:0] != 16'h0)
      fail($sformatf("BIST_STATUS %04h after BIST_START was updated with 0 or left in Pause-DR", value[15:0]));
    if (mem_count == start_count) fail("traffic stopped after BIST_START was updated with 0 or left in Pause-DR");

    tap_ir(IR_BIST_START);
    tap_dr(1, 64'h1, value, 1'b1);
    if (value[0] != 1'b0) fail("BIST_START captures 1");
    gen_on = 1'b0;
    tap_ir(IR_BIST_STATUS);
    tap_dr(16, 64'h0, value);
    $display("BIST_STATUS %04h at %0d cycles", value[15:0], tap_capture_cycle - bist_start_cycle);
    if (value[2:0] != 3'b100) fail($sformatf("BIST_STATUS %04h early in the run, expected running", value[15:0]));
    apb_read(ADDR_ID, data, 1'b1);
    apb_write(ADDR_STALE, '0, 1'b1);

    // The run is taken to start at the edge before the first held cycle. done reaches the capture
    // through the two tck flops of its crossing, up to three tck periods after it rises, so the
    // deadline capture proves a run shorter than the limit plus two tck periods only.
    run_start = bist_hold_time - SAMPLE_DELAY_NS - period_ns / 2.0;
    deadline = run_start + BIST_CYCLE_LIMIT * period_ns + BIST_DONE_CROSSING * TCK_PERIOD_NS;
    while ($realtime < run_start + 1000.0 * period_ns) tap_idle(1);
    tap_poll_done(deadline, busy_at, done_at);
    $display("BIST held every port %0d cycles after Update-DR", bist_hold_seen - bist_start_cycle);
    $display("BIST done captured between %0d and %0d cycles after the run started, deadline capture at %0d cycles",
             int'((busy_at - run_start) / period_ns), int'((done_at - run_start) / period_ns),
             int'((deadline - run_start) / period_ns));
    $display("FIGURE bist_done_capture_cycles %0d", int'((done_at - run_start) / period_ns));
    if (done_at < 0.0) fail("BIST done never captured");
    else if (done_at > deadline + 0.5)
      fail($sformatf("BIST done not captured by %0d cycles after the run started, first seen at %0d cycles",
                     int'((deadline - run_start) / period_ns), int'((done_at - run_start) / period_ns)));
    tap_dr(16, 64'h0, value);
    if (value[15:0] != 16'h0001) fail($sformatf("BIST_STATUS %04h after the run, expected done and pass",
                                                value[15:0]));
    wait_cycles(100);
    core_reset(20);
    wait_cycles(10);
    tap_dr(16, 64'h0, value);
    if (value[15:0] != 16'h0) fail($sformatf("BIST_STATUS %04h after rst_n", value[15:0]));
    traffic_mix(100, 100, 100);
    gen_on = 1'b1;
    wait_cycles(400);

    bist_planted_fault();
  endtask

  // BIST WITH A PLANTED FAULT
  // From +fault_from_ns on, the macro models hold one bit of one word of the instance named by
  // +fault_path stuck (see rtl/macros). A second run of March C- must then end in done and fail,
  // with the macro number (+fault_macro) and address (+fault_address) of that word, and rst_n must
  // clear the status. The faulty word would corrupt traffic, so the traffic must have drained
  // before the fault takes effect, and none is sent after it.
  task automatic bist_planted_fault();
    logic [63:0] value;
    logic [15:0] expected;
    int fault_macro;
    int fault_address;
    real fault_from_ns;
    real run_start;
    real deadline;
    real busy_at;
    real done_at;

    fault_macro = -1;
    fault_address = -1;
    fault_from_ns = -1.0;
    if (!$value$plusargs("fault_macro=%d", fault_macro) || !$value$plusargs("fault_address=%d", fault_address) ||
        !$value$plusargs("fault_from_ns=%f", fault_from_ns))
      fail("bist needs +fault_macro, +fault_address and +fault_from_ns");
    expected = {8'(fault_address), 5'(fault_macro), 3'b011};

    gen_on = 1'b0;
    wait_idle(20000, "drain before the planted fault");
    check_empty("before the planted fault");
    $display("traffic drained at %0.1f ns, fault planted from %0.1f ns", $realtime, fault_from_ns);
    if ($realtime >= fault_from_ns)
      fail($sformatf("traffic drained at %0.1f ns, after the planted fault took effect at %0.1f ns", $realtime,
                     fault_from_ns));
    while ($realtime < fault_from_ns) wait_cycles(1);

    tap_ir(IR_BIST_START);
    tap_dr(1, 64'h1, value, 1'b1);
    tap_ir(IR_BIST_STATUS);
    run_start = -1.0;
    while (!in_bist_hold) wait_cycles(1);
    run_start = bist_hold_time - SAMPLE_DELAY_NS - period_ns / 2.0;
    deadline = run_start + BIST_CYCLE_LIMIT * period_ns + BIST_DONE_CROSSING * TCK_PERIOD_NS;
    while ($realtime < run_start + 1000.0 * period_ns) tap_idle(1);
    tap_poll_done(deadline, busy_at, done_at);
    if (done_at < 0.0) fail("BIST done never captured with a planted fault");
    tap_dr(16, 64'h0, value);
    $display("BIST_STATUS %04h with the fault planted in macro %0d address %0d", value[15:0], fault_macro,
             fault_address);
    if (value[15:0] != expected)
      fail($sformatf("BIST_STATUS %04h with a planted fault, expected %04h (done, fail, macro %0d, address %0d)",
                     value[15:0], expected, fault_macro, fault_address));
    wait_cycles(100);
    core_reset(20);
    wait_cycles(10);
    tap_dr(16, 64'h0, value);
    if (value[15:0] != 16'h0) fail($sformatf("BIST_STATUS %04h after rst_n", value[15:0]));
    wait_cycles(100);
  endtask

  // COMPLETION DROP, COUNTERS AND HASH
  function automatic void inject_drop(int slice);
    completion_t c;
    int index;
    do index = urange(0, PENDING - 1); while (ptag_owner.exists((slice << 7) | index));
    c.ptag = 9'((slice << 7) | index);
    c.due = cycle;
    c.status = 2'(rand32());
    c.data = rand128();
    c.drop = 1'b1;
    cpl_list.push_back(c);
  endfunction

  // PENDING CAPACITY
  // With completions held back, a slice issues exactly as many requests as it has pending
  // entries, each under its own index, and the next request waits for a completion.
  localparam int PENDING_ENTRIES = 128;

  task automatic pending_capacity(int slice);
    int ids[$];
    int issued;
    int waited;
    bit [PENDING_ENTRIES-1:0] seen;
    logic [8:0] ptag;
    cpl_hold = 1'b1;
    for (int i = 0; i < PENDING_ENTRIES + 4; i++)
      ids.push_back(send(i % 2, 4'd9, line_in_slice(slice, hash_shadow), 0, 1'b1));

    // settled once the count has not moved for 200 cycles
    issued = 0;
    waited = 0;
    while (waited < 200) begin
      int count;
      wait_cycles(1);
      count = 0;
      foreach (ids[i]) if (reqs[ids[i]].issue_cycle >= 0) count++;
      waited = (count == issued) ? waited + 1 : 0;
      issued = count;
    end
    if (issued != PENDING_ENTRIES)
      fail($sformatf("slice %0d: %0d memory requests with completions held, %0d expected", slice, issued,
                     PENDING_ENTRIES));

    seen = '0;
    foreach (ids[i]) begin
      if (reqs[ids[i]].issue_cycle >= 0) begin
        ptag = reqs[ids[i]].ptag;
        seen[ptag[6:0]] = 1'b1;
      end
    end
    if (!(&seen)) fail($sformatf("slice %0d: pending indices %032h in use with all entries taken", slice, seen));

    cpl_hold = 1'b0;
    wait_idle(3000, "pending capacity");
  endtask

  task automatic test_cpl_drop();
    logic [11:0] unlisted[4] = '{12'h00C, 12'h030, 12'h100, 12'hFFC};
    logic [31:0] value;
    logic [LINE_W-1:0] line;
    bit error;
    bit aborted;
    int id;
    int moved;
    cpl_latency_min = 6;
    cpl_latency_max = 20;

    foreach (unlisted[i]) begin
      apb_read(unlisted[i], value, 1'b1);
      if (value != '0) fail($sformatf("unlisted address %03h reads %08h", unlisted[i], value));
    end
    apb_access(1'b1, 12'h00C, 32'hFFFF_FFFF, value, error, aborted);
    if (!error) fail("write to an unlisted address without pslverr");
    apb_access(1'b1, ADDR_ID, 32'h0, value, error, aborted);
    apb_access(1'b1, ADDR_CAPACITY, 32'h0, value, error, aborted);
    apb_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    apb_expect(ADDR_CAPACITY, {CAPACITY_VALUE[31:8], 8'(entries_cap)}, '1, "CAPACITY after a write");

    for (int k = 0; k < SLICES; k++) inject_drop(k);
    wait_idle(500, "dropped completions");
    wait_cycles(40);
    apb_expect(ADDR_CPL_DROP, 32'd4, '1, "CPL_DROP_COUNT");
    apb_write(ADDR_CPL_DROP, 32'h1);
    apb_expect(ADDR_CPL_DROP, 32'd0, '1, "CPL_DROP_COUNT after clear");

    // a drop while a request waits for its completion
    cpl_hold = 1'b1;
    id = send(0, 4'd3, line_in_slice(1, hash_shadow), 0, 1'b1);
    wait_issued(id, 100);
    inject_drop(1);
    cpl_hold = 1'b0;
    wait_idle(500, "drop beside a live request");
    apb_expect(ADDR_CPL_DROP, 32'd1, '1, "CPL_DROP_COUNT");

    last_response_first();
    for (int k = 0; k < SLICES; k++) pending_capacity(k);

    // slice hash
    apb_write(ADDR_HASH, 32'hFFFF_FFFF);
    apb_expect(ADDR_HASH, 32'h1F, 32'h1F, "HASH");
    apb_write(ADDR_HASH, 32'h09);
    apb_expect(ADDR_HASH, 32'h09, '1, "HASH");
    moved = 0;
    for (int i = 0; i < 40; i++) begin
      line = rand_line();
      if (slice_of(line, 5'h09) != slice_of(line, 5'h00)) moved++;
      if (i % 4 == 0) begin
        void'(send(i % 2, 4'd4, line, 1, 1'b1));
        void'(send(1 - i % 2, 4'd4, line, 0, 1'b0));
      end else begin
        void'(send(i % 2, 4'd4, line, 0, 1'b1));
      end
    end
    wait_idle(2000, "hashed lines");
    $display("HASH 9: %0d of 40 lines moved to another slice", moved);
    if (moved < 10) fail("too few lines moved by HASH for a meaningful check");
    hash_entry_held();
    apb_write(ADDR_HASH, 32'h0);
    traffic_mix(100, 100, 100);
    gen_on = 1'b1;
    wait_cycles(300);
  endtask

  // HASH WRITE WITH AN ENTRY HELD
  // Line L is in slice A under the old shift and in slice B under the new one. Its sequence is left
  // open with token 0 answered, so no request is outstanding but slice A holds its entry. The write
  // of the new shift must then be refused, and token 1 must still be served by slice A.
  localparam int HASH_CASES = 8;
  localparam int HASH_ANSWER_LIMIT = 3000;
  localparam int HASH_QUIET = 40;   // beyond the reference model's settled reads

  task automatic hash_entry_held();
    logic [4:0] old_shift;
    logic [4:0] new_shift;
    logic [LINE_W-1:0] line;
    logic [3:0] source;
    logic [31:0] hash_read;
    logic [31:0] status_old;
    logic [31:0] status_new;
    logic [31:0] unused;
    int old_slice;
    int new_slice;
    int counts [SLICES];
    int none [SLICES];
    int first;
    int second;
    int single;
    int waited;
    int tries;
    bit error;
    bit aborted;
    string text;

    gen_on = 1'b0;
    req_valid_pct = 100;
    rsp_ready_pct = 100;
    mem_ready_mode = 0;
    cpl_latency_min = 2;
    cpl_latency_max = 6;
    cpl_status_pct = 0;
    wait_idle(2000, "before the HASH cases");
    none = '{default: 0};

    for (int index = 0; index < HASH_CASES; index++) begin
      // a line that the new shift moves out of slice index % SLICES
      tries = 0;
      do begin
        if (++tries > 1000) fail("bench error: no line found that the new HASH moves");
        old_shift = 5'(rand32());
        new_shift = 5'(rand32());
        line = rand_line();
        old_slice = int'(slice_of(line, old_shift));
        new_slice = int'(slice_of(line, new_shift));
      end while (old_slice != index % SLICES || old_slice == new_slice);
      source = 4'(urange(0, 15));
      text = $sformatf("HASH case %0d (source %0d line %09h, HASH %0d to %0d, slice %0d to %0d)", index, source,
                       line, old_shift, new_shift, old_slice, new_slice);
      apb_write(ADDR_HASH, 32'(old_shift));

      // open sequence, nothing outstanding
      first = send(index % 2, source, line, 0, 1'b0, STATUS_OKAY);
      wait_answered(first, 200);
      wait_cycles(HASH_QUIET);
      counts = none;
      counts[old_slice] = 1;
      check_slice_status({text, ", token 0 answered"}, counts, none);

      apb_access(1'b1, ADDR_HASH, 32'(new_shift), unused, error, aborted);
      if (aborted) fail("APB write abandoned without presetn");
      // The bench follows a write that was carried out, so that its effect on token 1 shows below.
      if (!error) hash_shadow = new_shift;
      wait_cycles(10);
      second = send((index / 2) % 2, source, line, 1, 1'b1, STATUS_OKAY);
      apb_read(ADDR_HASH, hash_read);

      waited = 0;
      while (reqs[second].state != ST_ANSWERED && waited < HASH_ANSWER_LIMIT) begin
        wait_cycles(1);
        waited++;
      end
      if (reqs[second].state != ST_ANSWERED) begin
        apb_read(ADDR_SLICE_STATUS + 12'(4 * old_slice), status_old);
        apb_read(ADDR_SLICE_STATUS + 12'(4 * new_slice), status_new);
        fail($sformatf("%s: token 1 not answered %0d cycles after the HASH write (pslverr %0d, HASH reads %0d, %s)",
                       text, HASH_ANSWER_LIMIT, error, hash_read,
                       $sformatf("SLICE_STATUS%0d %08h, SLICE_STATUS%0d %08h", old_slice, status_old, new_slice,
                                 status_new)));
      end
      if (!error) fail($sformatf("%s: HASH write with an entry held completed without pslverr", text));
      if (hash_read != 32'(old_shift))
        fail($sformatf("%s: HASH reads %0d after the refused write, expected %0d", text, hash_read, old_shift));
      if (int'(reqs[second].ptag[8:7]) != old_slice)
        fail($sformatf("%s: token 1 issued by slice %0d, its entry is in slice %0d", text, reqs[second].ptag[8:7],
                       old_slice));
      wait_idle(500, "HASH case");
      wait_cycles(HASH_QUIET);
      check_empty({text, ", sequence closed"});

      // with no entry held the write is carried out, and the line is served by the new slice
      apb_write(ADDR_HASH, 32'(new_shift));
      apb_expect(ADDR_HASH, 32'(new_shift), '1, {text, ", HASH after the sequence closed"});
      single = send(1 - index % 2, source, line, 0, 1'b1, STATUS_OKAY);
      wait_answered(single, 200);
      if (int'(reqs[single].ptag[8:7]) != new_slice)
        fail($sformatf("%s: new sequence issued by slice %0d, expected %0d", text, reqs[single].ptag[8:7],
                       new_slice));
      wait_idle(500, "HASH case, new sequence");
    end
    $display("HASH written with an entry held: %0d writes refused, each line served by its old slice, then its new one",
             HASH_CASES);
  endtask

  // The controller completes a three-request sequence last token first. The next sequence of the line
  // starts with early tokens while the first two responses are still out.
  task automatic last_response_first();
    logic [LINE_W-1:0] line;
    int ids[3];
    int next[5];
    line = line_in_slice(2, hash_shadow);
    cpl_hold = 1'b1;
    for (int token = 0; token < 3; token++) ids[token] = send(token % 2, 4'd12, line, token, token == 2);
    for (int token = 0; token < 3; token++) wait_issued(ids[token], 100);
    foreach (cpl_list[i]) begin
      for (int token = 0; token < 3; token++)
        if (cpl_list[i].ptag == reqs[ids[token]].ptag) cpl_list[i].due = cycle + 4 + 16 * (2 - token);
    end
    cpl_reorder = 1'b0;
    cpl_hold = 1'b0;
    wait_answered(ids[2], 200);
    if (reqs[ids[0]].state == ST_ANSWERED || reqs[ids[1]].state == ST_ANSWERED)
      fail("response to last did not come first");
    next[4] = send(0, 4'd12, line, 4, 1'b1);
    next[3] = send(1, 4'd12, line, 3, 1'b0);
    wait_answered(ids[0], 200);
    for (int token = 0; token < 3; token++) next[token] = send(token % 2, 4'd12, line, token, 1'b0);
    wait_idle(500, "next sequence after the last response");
    for (int token = 1; token < 5; token++)
      if (reqs[next[token]].issue_cycle <= reqs[next[token - 1]].issue_cycle)
        fail($sformatf("next sequence: token %0d left before token %0d", token, token - 1));
    cpl_reorder = 1'b1;
  endtask

  // PASSING AT A BLOCKED SLICE
  // Slice B has every pending index busy and its completions held, and request X of link 0 waits in
  // the link 0 decode register. Link 1 offers requests for slice A in every cycle with mem_req_ready
  // high one cycle in four, and request A of link 0 then passes X. A must be taken at the next free
  // place of the slice A port or the one after. The case runs once for each phase of A against
  // mem_req_ready, with a drain and a core reset in between.
  localparam int PASSING_B = 1;            // the blocked slice
  localparam int PASSING_A = 0;            // the slice of link 1's requests and of A
  localparam int PASSING_PROBE = 2;        // a third slice, for the probes that find X in place
  localparam int PASSING_FLOOD = 160;      // link 1's requests for slice A
  localparam int PASSING_DELAY = 60;       // cycles from link 1's first request to A, before the phase
  localparam int PASSING_FILL_LIMIT = 16;  // requests for slice B beyond its pending indices
  localparam int PASSING_ISSUE_LIMIT = 2000;
  // Link 1 requests that may leave between the transfer of A and its memory request. The slice A
  // path from the port to mem_req_ has 11 places: the port request register (two entries), the slice
  // input register (two), the decision register (one), and the issue, return and mem_req_ port
  // registers (two each). A place that frees at the port while A crosses the ingress was already free
  // at the transfer of A, so it is one of the 11. Two arbitration places follow, the place at which A
  // passes X and the next one, which the round robin may give to link 1.
  localparam int PASSING_AHEAD_LIMIT = 11 + 2;

  // Requests for slice B go one at a time until one waits in the decode register as X. A probe for a
  // third slice follows each, and it leaves a cycle later than the probe sent with the ingress empty
  // once it has to pass a waiting request.
  task automatic passing_fill(output int sent, output int x);
    int probe;
    int base;
    int latency;
    probe = send(0, 4'd5, line_in_slice(PASSING_PROBE, hash_shadow), 0, 1'b1);
    wait_issued(probe, 200);
    base = int'(reqs[probe].issue_cycle - reqs[probe].accept_cycle);
    sent = 0;
    do begin
      if (sent == PASSING_FILL_LIMIT)
        fail($sformatf("passing: no request for slice %0d waits in link 0's ingress after %0d more were sent",
                       PASSING_B, sent));
      x = send(0, 4'd1, line_in_slice(PASSING_B, hash_shadow), 0, 1'b1);
      sent++;
      wait_cycles(20);
      probe = send(0, 4'd5, line_in_slice(PASSING_PROBE, hash_shadow), 0, 1'b1);
      wait_issued(probe, 200);
      latency = int'(reqs[probe].issue_cycle - reqs[probe].accept_cycle);
    end while (latency <= base);
    if (reqs[x].state != ST_ACCEPTED) fail($sformatf("passing: X is not waiting: %s", req_text(x)));
  endtask

  task automatic passing_phase(int phase, output int ahead, output int latency, output int fill,
                               output int taken_phase);
    int blocked[$];
    int flood[$];
    int x;
    int a;
    cpl_hold_slice = PASSING_B;
    mem_ready_mode = 0;
    for (int i = 0; i < PENDING; i++)
      blocked.push_back(send(0, 4'd1, line_in_slice(PASSING_B, hash_shadow), 0, 1'b1));
    foreach (blocked[i]) wait_issued(blocked[i], 1000);
    passing_fill(fill, x);

    mem_ready_mode = 1;
    for (int i = 0; i < PASSING_FLOOD; i++)
      flood.push_back(send(1, 4'd2, line_in_slice(PASSING_A, hash_shadow), 0, 1'b1));
    wait_cycles(PASSING_DELAY);
    // a request sent now is taken in the cycle that the counter shows
    while (int'(cycle % 4) != phase) wait_cycles(1);
    a = send(0, 4'd3, line_in_slice(PASSING_A, hash_shadow), 0, 1'b1);
    wait_issued(a, PASSING_ISSUE_LIMIT);
    if (reqs[x].issue_cycle >= 0) fail($sformatf("passing: X issued before A: %s", req_text(x)));

    ahead = 0;
    foreach (flood[i])
      if (reqs[flood[i]].issue_cycle > reqs[a].accept_cycle &&
          reqs[flood[i]].issue_cycle < reqs[a].issue_cycle) ahead++;
    latency = int'(reqs[a].issue_cycle - reqs[a].accept_cycle);
    taken_phase = int'(reqs[a].accept_cycle % 4);
    $display("passing phase %0d: A taken at cycle %0d, memory request at %0d, latency %0d cycles", taken_phase,
             reqs[a].accept_cycle, reqs[a].issue_cycle, latency);
    $display("passing phase %0d: %0d of link 1's requests left in between (limit %0d)", taken_phase, ahead,
             PASSING_AHEAD_LIMIT);
    $display("passing phase %0d: X was request %0d for slice %0d beyond its pending indices", taken_phase, fill,
             PASSING_B);

    cpl_hold_slice = -1;
    mem_ready_mode = 0;
    wait_idle(20000, "passing drain");
    check_empty("passing drain");
  endtask

  task automatic test_passing();
    int ahead[4];
    int latency[4];
    int fill[4];
    int taken_phase;
    int worst;
    cpl_latency_min = 4;
    cpl_latency_max = 12;
    for (int phase = 0; phase < 4; phase++) begin
      if (phase > 0) begin
        core_reset(8);
        wait_cycles(CORE_RESET_EDGES + 8);
      end
      passing_phase(phase, ahead[phase], latency[phase], fill[phase], taken_phase);
      if (taken_phase != phase) fail($sformatf("passing: A sent for phase %0d was taken at phase %0d", phase,
                                               taken_phase));
    end
    worst = 0;
    foreach (ahead[k]) if (ahead[k] > worst) worst = ahead[k];
    $display("passing: link 1's requests ahead of A at phases 0 to 3: %0d %0d %0d %0d", ahead[0], ahead[1], ahead[2],
             ahead[3]);
    $display("passing: A's latency at phases 0 to 3: %0d %0d %0d %0d cycles", latency[0], latency[1], latency[2],
             latency[3]);
    $display("FIGURE passing_link1_ahead %0d", worst);
    foreach (ahead[k])
      if (ahead[k] > PASSING_AHEAD_LIMIT)
        fail($sformatf("passing: at phase %0d, %0d of link 1's requests left ahead of A, the limit is %0d", k,
                       ahead[k], PASSING_AHEAD_LIMIT));
  endtask

  // RANDOM TRAFFIC
  task automatic test_random(int phases, int phase_cycles);
    logic [31:0] value;
    apb_write(ADDR_HASH, 32'(urange(0, 31)));
    for (int phase = 0; phase < phases; phase++) begin
      gen_on = 1'b0;
      wait_idle(20000, "random phase change");
      gen_pool = chance(25) ? 0 : urange(4, 48);
      line_pool.delete();
      for (int i = 0; i < gen_pool; i++) line_pool.push_back(rand_line());
      gen_sources = urange(1, 8);
      gen_single_pct = urange(10, 80);
      gen_max_len = urange(2, 16);
      gen_split_pct = urange(0, 100);
      gen_swap_pct = urange(0, 60);
      gen_depth = urange(2, 24);
      req_valid_pct = urange(40, 100);
      rsp_ready_pct = urange(30, 100);
      mem_ready_mode = 2;
      mem_ready_pct = urange(30, 100);
      cpl_valid_pct = urange(50, 100);
      cpl_latency_min = urange(1, 10);
      cpl_latency_max = cpl_latency_min + urange(0, 150);
      cpl_status_pct = 5;
      cpl_reorder = chance(70);
      gen_reverse_pct = chance(50) ? urange(0, 30) : 0;
      gen_defer = 0;
      gen_slice = -1;
      // the last two phases park as much as they can in one slice, short sequences running out of
      // entries and long ones out of slots
      if (phase >= phases - 2) begin
        gen_pool = 0;
        gen_sources = 4;
        gen_single_pct = 10;
        gen_max_len = phase == phases - 1 ? 16 : 2;
        gen_reverse_pct = 100;
        gen_defer = urange(29, 31);
        gen_slice = urange(0, SLICES - 1);
        mem_ready_pct = 100;
      end
      $display("phase %0d: %0d lines, %0d sources, %0d%% single, up to %0d tokens, %0d%% reversed (batch %0d)",
               phase, gen_pool, gen_sources, gen_single_pct, gen_max_len, gen_reverse_pct, gen_defer);
      $display("  ready %0d/%0d%%, completion latency %0d..%0d", rsp_ready_pct, mem_ready_pct, cpl_latency_min,
               cpl_latency_max);
      set_credits(gen_sources);
      gen_on = 1'b1;
      fork
        begin
          for (int i = 0; i < 4; i++) apb_read(ADDR_SLICE_STATUS + 12'(4 * i), value);
        end
      join_none
      wait_cycles(phase_cycles);
    end
  endtask

  // MAIN
  initial begin
    int cycles;
    int unsigned mix;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    trace_on = $test$plusargs("trace");
    cycles = 0;
    if ($value$plusargs("cycles=%d", cycles)) ;
    mix = 32'(seed) * 32'h9E37_79B1;
    for (int i = 0; i < test_name.len(); i++) mix = (mix ^ 32'(test_name[i])) * 32'h0100_0193;
    rng_state = {mix, ~mix} ^ 64'h2545_F491_4F6C_DD1D;
    for (int i = 0; i < 16; i++) next_tag[i] = 0;
    link_busy[0] = 1'b0;
    link_busy[1] = 1'b0;
    held_rsp[0] = 1'b0;
    held_rsp[1] = 1'b0;
    link_req_valid[0] = 1'b0;
    link_req_valid[1] = 1'b0;
    link_rsp_ready[0] = 1'b0;
    link_rsp_ready[1] = 1'b0;
    mem_req_ready = 1'b0;
    mem_cpl_valid = 1'b0;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
      end
      begin
        #(7.7);
        forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
      end
      forever @(posedge clk) clk_edges++;
      forever @(posedge pclk) pclk_edges++;
      forever @(negedge presetn) presetn_fall_edge = pclk_edges;
      begin
        #(SAMPLE_DELAY_NS);
        check_core_gate();
        check_apb_gate();
      end
      core_loop();
      apb_reset_monitor();
    join_none

    max_cycles = 400000;
    initial_reset();
    case (test_name)
      "workload": test_workload(cycles > 0 ? cycles : 8000);
      "latency": test_latency();
      "order_busy": test_order_busy();
      "last_free": test_last_free();
      "reserve": test_reserve();
      "stale": test_stale();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_tap": test_reset_tap();
      "reset_apb_tap": begin
        test_reset_tap();
        test_reset_apb();
      end
      "bist": test_bist();
      "cpl_drop": test_cpl_drop();
      "random": test_random(8, cycles > 0 ? cycles : 1200);
      "slot_age": test_slot_age();
      "passing": test_passing();
      "order_busy_passing": begin
        test_order_busy();
        core_reset(8);
        wait_cycles(CORE_RESET_EDGES + 8);
        test_passing();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
