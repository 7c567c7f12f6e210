`timescale 1ns/1ps

module ght_ingress_tb;
  import ght_pkg::*;

  // BENCH CONSTANTS
  localparam real HALF_PERIOD_NS = 0.5;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_REQUESTS = 8192;     // per link
  localparam int DRAIN_LIMIT = 3000;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_MODULO = 2;
  localparam int READY_DUTY = 3;

  // RUN SETTINGS
  string run_name = "run";
  int hash_shift_value = 0;
  int run_cycles = 1000;
  int seed = 1;
  bit trace_on = 1'b0;
  string link_prefix [2];
  string link_tail [2];
  int link_count [2];
  int link_gap [2];                       // idle cycles after each request, -1 for 0 to 3 at random
  int link_start [2];
  int ready_mode [SLICES];
  int ready_modulus [SLICES];
  int ready_phase [SLICES];
  int ready_duty [SLICES];                // percent
  int ready_gap_limit [SLICES];           // longest run of low cycles in duty mode
  int longest_gap;                        // P: every open slice is ready once in any P cycles
  int wait_bound;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [4:0] hash_shift = '0;

  logic [1:0] link_req_valid = '0;
  logic [1:0] link_req_ready;
  req_hdr_t [1:0] link_req_hdr;
  logic [1:0][DATA_W-1:0] link_req_data;

  logic [1:0][SLICES-1:0] dec_valid;
  logic [1:0][SLICES-1:0] dec_ready;
  req_hdr_t [1:0] dec_hdr;
  logic [1:0][DATA_W-1:0] dec_data;
  logic [SLICES-1:0][1:0] port_link_ready;
  logic [SLICES-1:0] port_link_room;

  logic [SLICES-1:0] slice_req_valid;
  logic [SLICES-1:0] slice_req_ready = '0;
  req_hdr_t [SLICES-1:0] slice_req_hdr;
  logic [SLICES-1:0][DATA_W-1:0] slice_req_data;
  logic [SLICES-1:0] slice_req_link;

  for (genvar k = 0; k < SLICES; k++) begin : g_crossing
    for (genvar link = 0; link < 2; link++) begin : g_link
      assign dec_ready[link][k] = port_link_ready[k][link];
    end
  end

  // LINK INGRESS
  for (genvar link = 0; link < 2; link++) begin : g_ingress
    ght_link_ingress u_ingress (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .hash_shift(hash_shift),
      .req_valid(link_req_valid[link]),
      .req_ready(link_req_ready[link]),
      .req_hdr(link_req_hdr[link]),
      .req_data(link_req_data[link]),
      .dec_valid(dec_valid[link]),
      .dec_ready(dec_ready[link]),
      .slice_room(port_link_room),
      .dec_hdr(dec_hdr[link]),
      .dec_data(dec_data[link]),
      .bist_active(1'b0),
      .bist_write(1'b0),
      .bist_read(1'b0),
      .bist_addr(7'd0),
      .bist_data(1'b0),
      .bist_fail()
    );
  end

  // SLICE PORTS
  // Only the request channel is used. The memory, completion and response channels stay idle with
  // their outputs always taken.
  for (genvar k = 0; k < SLICES; k++) begin : g_port
    ght_slice_port u_port (
      .clk(clk),
      .scan_en(scan_en),
      .rst_n(rst_n),
      .link_valid({dec_valid[1][k], dec_valid[0][k]}),
      .link_ready(port_link_ready[k]),
      .link_room(port_link_room[k]),
      .link_hdr(dec_hdr),
      .link_data(dec_data),
      .req_valid(slice_req_valid[k]),
      .req_ready(slice_req_ready[k]),
      .req_hdr(slice_req_hdr[k]),
      .req_data(slice_req_data[k]),
      .req_link(slice_req_link[k]),
      .slice_mem_valid(1'b0),
      .slice_mem_ready(),
      .slice_mem_hdr('0),
      .slice_mem_data('0),
      .mem_valid(),
      .mem_ready(1'b1),
      .mem_hdr(),
      .mem_data(),
      .cpl_valid(1'b0),
      .cpl_ready(),
      .cpl_hdr('0),
      .cpl_data('0),
      .slice_cpl_valid(),
      .slice_cpl_ready(1'b1),
      .slice_cpl_hdr(),
      .slice_cpl_data(),
      .slice_rsp_valid(1'b0),
      .slice_rsp_ready(),
      .slice_rsp_hdr('0),
      .slice_rsp_data('0),
      .slice_rsp_link(1'b0),
      .rsp_valid(),
      .rsp_ready(2'b11),
      .rsp_hdr(),
      .rsp_data()
    );
  end

  // REQUEST RECORDS
  // The top word of the data holds the link and the sequence number, so every transfer names its
  // request even when the header was damaged.
  typedef struct {
    int slice;
    req_hdr_t hdr;
    logic [DATA_W-1:0] data;
    bit in_ingress;
    bit delivered;
    int wait_cycles;
  } request_t;

  request_t requests [2][MAX_REQUESTS];
  int sent [2];
  int pending [2][$];                     // undelivered, in link order
  int slice_order [2][SLICES][MAX_REQUESTS];
  int slice_sent [2][SLICES];
  int slice_delivered [2][SLICES];

  // RUN STATE
  longint cycle = 0;
  logic [31:0] random_state;
  bit offering [2];
  longint next_offer [2];
  bit stream_done [2];
  bit failed = 1'b0;
  string failure;
  int delivered_total = 0;
  int longest_wait = 0;
  bit offered_with_room [2];                  // on offer with room and not taken in the last cycle
  logic [SLICES-1:0] offered_valid [2];
  req_hdr_t offered_hdr [2];
  logic [DATA_W-1:0] offered_data [2];
  int ready_low_run [SLICES];

  // REPORTING
  // Rule 0 stands for the run's own settings.
  function automatic void fail(int rule, string message);
    if (failed) return;
    failed = 1'b1;
    failure = rule == 0 ? {"settings: ", message} : $sformatf("rule %0d at cycle %0d: %s", rule, cycle, message);
  endfunction

  function automatic string request_text(int link, int number);
    return $sformatf("link %0d request %0d (slice %0d, line %09h)", link, number, requests[link][number].slice,
                     requests[link][number].hdr.line);
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // SETTINGS
  // A stream is a string of slice digits, or r for a random slice. The part after * repeats until the
  // count or the end of the run.
  function automatic void read_stream(int link);
    string text;
    int star;
    link_prefix[link] = "";
    link_tail[link] = "";
    link_count[link] = 0;
    link_gap[link] = 0;
    link_start[link] = 0;
    if ($value$plusargs($sformatf("link%0d=%%s", link), text)) begin
      star = -1;
      for (int i = 0; i < text.len(); i++) if (text[i] == "*") star = i;
      if (star < 0) begin
        link_prefix[link] = text;
      end else begin
        link_prefix[link] = text.substr(0, star - 1);
        link_tail[link] = text.substr(star + 1, text.len() - 1);
      end
    end
    void'($value$plusargs($sformatf("link%0d_count=%%d", link), link_count[link]));
    void'($value$plusargs($sformatf("link%0d_gap=%%d", link), link_gap[link]));
    void'($value$plusargs($sformatf("link%0d_start=%%d", link), link_start[link]));
  endfunction

  // A slice's ready is always, never, mod:M:P (high at cycles equal to P modulo M) or duty:D (high
  // with D percent chance, and never low for more than 200 / D cycles running).
  function automatic void read_ready(int k);
    string text;
    int modulus;
    int phase;
    int duty;
    ready_mode[k] = READY_ALWAYS;
    ready_modulus[k] = 1;
    ready_phase[k] = 0;
    ready_duty[k] = 100;
    ready_gap_limit[k] = 0;
    if (!$value$plusargs($sformatf("slice%0d=%%s", k), text) || text == "always") return;
    if (text == "never") begin
      ready_mode[k] = READY_NEVER;
    end else if ($sscanf(text, "mod:%d:%d", modulus, phase) == 2 && modulus > 0 && phase >= 0 && phase < modulus) begin
      ready_mode[k] = READY_MODULO;
      ready_modulus[k] = modulus;
      ready_phase[k] = phase;
    end else if ($sscanf(text, "duty:%d", duty) == 1 && duty > 0 && duty <= 100) begin
      ready_mode[k] = READY_DUTY;
      ready_duty[k] = duty;
      ready_gap_limit[k] = (200 + duty - 1) / duty;
    end else begin
      fail(0, $sformatf("slice %0d: unknown ready pattern %s", k, text));
    end
  endfunction

  // HEAD WAIT BOUND
  // Let every open slice be ready at least once in any P cycles, so that a port without room has room
  // again within P cycles. A request at the head of its link reaches the decode register within 4
  // cycles. On offer at its port with room it is taken, or it loses the tie and is taken at the port's
  // next place. It is traded into the hold register only after five cycles on offer without room, so
  // never at a port with P below 5, and its passer then wins the next tie at its own port and leaves
  // within P + 2 cycles. The worst case with one trade is the first place within P, a lost tie, a trade
  // before the next place (P + 1), the passer's P + 2 and one more place, 4P + 3 cycles. In the request
  // register one request at most is ahead of it, which adds 2P. With the 4 cycles of transit and one
  // of margin the bound is 6P + 8. At ports with P of 5 or more a request can be traded more than
  // once, and the random runs check the same bound there.
  function automatic void read_settings();
    void'($value$plusargs("name=%s", run_name));
    void'($value$plusargs("hash_shift=%d", hash_shift_value));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    void'($value$plusargs("seed=%d", seed));
    trace_on = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ 32'(seed * 747796405 + 1);
    if (random_state == 0) random_state = 1;
    for (int link = 0; link < 2; link++) read_stream(link);
    longest_gap = 1;
    for (int k = 0; k < SLICES; k++) begin
      read_ready(k);
      if (ready_mode[k] == READY_MODULO && ready_modulus[k] > longest_gap) longest_gap = ready_modulus[k];
      if (ready_mode[k] == READY_DUTY && ready_gap_limit[k] + 1 > longest_gap)
        longest_gap = ready_gap_limit[k] + 1;
    end
    wait_bound = 6 * longest_gap + 8;
    if (hash_shift_value < 0 || hash_shift_value > 31)
      fail(0, $sformatf("hash_shift %0d out of range", hash_shift_value));
  endfunction

  // SLICE READY MODEL
  // Every slice is ready in every cycle once the streams stop, so that the drain delivers every
  // request, those for a blocked slice too.
  function automatic bit blocked(int k);
    return ready_mode[k] == READY_NEVER && cycle < run_cycles;
  endfunction

  function automatic logic ready_now(int k);
    logic ready;
    if (cycle >= run_cycles) return 1'b1;
    case (ready_mode[k])
      READY_NEVER: ready = 1'b0;
      READY_MODULO: ready = cycle % ready_modulus[k] == ready_phase[k];
      READY_DUTY: ready = random_word() % 100 < ready_duty[k] || ready_low_run[k] >= ready_gap_limit[k];
      default: ready = 1'b1;
    endcase
    ready_low_run[k] = ready ? 0 : ready_low_run[k] + 1;
    return ready;
  endfunction

  // LINK DRIVERS
  function automatic int stream_slice(int link, int number);
    string text;
    int position;
    if (number < link_prefix[link].len()) begin
      text = link_prefix[link];
      position = number;
    end else if (link_tail[link].len() > 0) begin
      text = link_tail[link];
      position = (number - link_prefix[link].len()) % link_tail[link].len();
    end else begin
      return -1;
    end
    if (text[position] == "r") return int'(random_word() % SLICES);
    if (text[position] >= "0" && text[position] <= "3") return int'(text[position] - "0");
    fail(0, $sformatf("link %0d: unknown slice %s in its stream", link, text.substr(position, position)));
    return -1;
  endfunction

  // Flipping the line bits at the hash shift moves the fold's lowest pair, and so the slice.
  function automatic logic [LINE_W-1:0] line_for(int slice);
    logic [63:0] word;
    logic [LINE_W-1:0] line;
    word = {random_word(), random_word()};
    line = word[LINE_W-1:0];
    line ^= LINE_W'(slice_of(line, 5'(hash_shift_value)) ^ SLICE_W'(slice)) << hash_shift_value;
    return line;
  endfunction

  function automatic void drive_link(int link);
    int number;
    int slice;
    req_hdr_t hdr;
    if (offering[link]) return;
    link_req_valid[link] = 1'b0;
    if (stream_done[link] || cycle < next_offer[link]) return;
    number = sent[link];
    slice = stream_slice(link, number);
    if (slice < 0 || cycle >= run_cycles || (link_count[link] > 0 && number >= link_count[link])
        || number >= MAX_REQUESTS) begin
      stream_done[link] = 1'b1;
      return;
    end
    hdr = {random_word(), random_word()};
    hdr.line = line_for(slice);
    requests[link][number].slice = int'(slice_of(hdr.line, 5'(hash_shift_value)));
    requests[link][number].hdr = hdr;
    requests[link][number].data = {1'(link), 31'(number), random_word(), random_word(), random_word()};
    if (requests[link][number].slice != slice) fail(0, $sformatf("line for slice %0d hashes to another", slice));
    link_req_hdr[link] = hdr;
    link_req_data[link] = requests[link][number].data;
    link_req_valid[link] = 1'b1;
    offering[link] = 1'b1;
  endfunction

  function automatic void drive();
    for (int k = 0; k < SLICES; k++) slice_req_ready[k] = ready_now(k);
    for (int link = 0; link < 2; link++) drive_link(link);
  endfunction

  // RULE 3: AN OFFER AT A PORT WITH ROOM STAYS
  function automatic void check_offers();
    string change;
    for (int link = 0; link < 2; link++) begin
      if (offered_with_room[link] && (dec_valid[link] != offered_valid[link] || dec_hdr[link] != offered_hdr[link]
                                      || dec_data[link] != offered_data[link])) begin
        change = dec_valid[link] == '0 ? "withdrawn" : "replaced";
        fail(3, $sformatf("link %0d request %0d, on offer at slice %0d's port with room, was %s", link,
                          int'(offered_data[link][DATA_W-2 -: 31]), $clog2(offered_valid[link]), change));
      end
      offered_with_room[link] = |(dec_valid[link] & port_link_room & ~dec_ready[link]);
      offered_valid[link] = dec_valid[link];
      offered_hdr[link] = dec_hdr[link];
      offered_data[link] = dec_data[link];
    end
  endfunction

  // RULE 4: HEAD WAIT
  // A request is counted while every earlier request of its link has left the ingress, or while the
  // only one left in it is for another slice that is blocked and can be passed.
  function automatic void count_waits();
    int in_ingress_older;
    int older_slice;
    bit entitled;
    for (int link = 0; link < 2; link++) begin
      in_ingress_older = 0;
      older_slice = -1;
      for (int i = 0; i < pending[link].size(); i++) begin
        int number = pending[link][i];
        int slice = requests[link][number].slice;
        entitled = !blocked(slice) && (in_ingress_older == 0 ||
                                       (in_ingress_older == 1 && older_slice != slice && blocked(older_slice)));
        if (entitled) begin
          requests[link][number].wait_cycles++;
          if (requests[link][number].wait_cycles > longest_wait) longest_wait = requests[link][number].wait_cycles;
          if (requests[link][number].wait_cycles > wait_bound)
            fail(4, $sformatf("%s waited %0d cycles at the head of its link, the bound is %0d",
                              request_text(link, number), requests[link][number].wait_cycles, wait_bound));
        end
        if (requests[link][number].in_ingress) begin
          in_ingress_older++;
          older_slice = slice;
        end
        if (in_ingress_older >= 2) break;
      end
    end
  endfunction

  // TRANSFERS AT THE COMING EDGE
  function automatic void accept_requests();
    for (int link = 0; link < 2; link++) begin
      int number;
      int slice;
      if (!(link_req_valid[link] && link_req_ready[link])) continue;
      number = sent[link];
      slice = requests[link][number].slice;
      requests[link][number].in_ingress = 1'b1;
      requests[link][number].delivered = 1'b0;
      requests[link][number].wait_cycles = 0;
      pending[link].push_back(number);
      slice_order[link][slice][slice_sent[link][slice]] = number;
      slice_sent[link][slice]++;
      sent[link]++;
      offering[link] = 1'b0;
      next_offer[link] = cycle + 1 + (link_gap[link] < 0 ? int'(random_word() % 4) : link_gap[link]);
      if (trace_on) $display("TRACE %0d accept %s", cycle, request_text(link, number));
    end
  endfunction

  function automatic void leave_ingress();
    for (int link = 0; link < 2; link++) begin
      int number;
      if (!(|(dec_valid[link] & dec_ready[link]))) continue;
      number = int'(dec_data[link][DATA_W-2 -: 31]);
      if (dec_data[link][DATA_W-1] != 1'(link) || number >= sent[link] || !requests[link][number].in_ingress) begin
        fail(1, $sformatf("link %0d's ingress passed data %032h, which is no request waiting in it", link,
                          dec_data[link]));
        continue;
      end
      requests[link][number].in_ingress = 1'b0;
      if (trace_on) $display("TRACE %0d port %0d takes %s", cycle, $clog2(dec_valid[link]), request_text(link, number));
    end
  endfunction

  // RULES 1 AND 2: DELIVERY
  function automatic void deliver_requests();
    for (int k = 0; k < SLICES; k++) begin
      int link;
      int number;
      int expected;
      if (!(slice_req_valid[k] && slice_req_ready[k])) continue;
      link = int'(slice_req_data[k][DATA_W-1]);
      number = int'(slice_req_data[k][DATA_W-2 -: 31]);
      if (number >= sent[link]) begin
        fail(1, $sformatf("slice %0d got data %032h, which no link sent", k, slice_req_data[k]));
        continue;
      end
      if (requests[link][number].delivered) begin
        fail(1, $sformatf("slice %0d got %s a second time", k, request_text(link, number)));
        continue;
      end
      if (requests[link][number].slice != k) fail(1, $sformatf("slice %0d got %s", k, request_text(link, number)));
      if (int'(slice_req_link[k]) != link)
        fail(1, $sformatf("slice %0d got %s marked as link %0d's", k, request_text(link, number), slice_req_link[k]));
      if (slice_req_hdr[k] != requests[link][number].hdr || slice_req_data[k] != requests[link][number].data)
        fail(1, $sformatf("slice %0d got %s with header %016h, data %032h", k, request_text(link, number),
                          slice_req_hdr[k], slice_req_data[k]));
      if (requests[link][number].slice == k) begin
        expected = slice_order[link][k][slice_delivered[link][k]];
        if (expected != number)
          fail(2, $sformatf("slice %0d got %s ahead of link %0d request %0d", k, request_text(link, number), link,
                            expected));
        slice_delivered[link][k]++;
      end
      requests[link][number].delivered = 1'b1;
      delivered_total++;
      for (int i = 0; i < pending[link].size(); i++) begin
        if (pending[link][i] == number) begin
          pending[link].delete(i);
          break;
        end
      end
      if (trace_on) $display("TRACE %0d slice %0d takes %s", cycle, k, request_text(link, number));
    end
  endfunction

  function automatic bit run_over();
    if (cycle < run_cycles) return 1'b0;
    for (int link = 0; link < 2; link++) begin
      if (offering[link] || pending[link].size() > 0) begin
        if (cycle >= longint'(run_cycles) + DRAIN_LIMIT)
          fail(4, $sformatf("%s was never delivered", offering[link] ? $sformatf("link %0d's offer", link)
                                                                        : request_text(link, pending[link][0])));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // CLOCK AND MAIN LOOP
  // Inputs change a little after the rising edge. Every check and transfer is read at the falling
  // edge, from values that hold until the next rising edge.
  initial forever #(HALF_PERIOD_NS) clk = ~clk;

  initial begin
    read_settings();
    hash_shift = 5'(hash_shift_value);
    for (int link = 0; link < 2; link++) next_offer[link] = link_start[link];
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    while (!failed) begin
      drive();
      @(negedge clk);
      check_offers();
      count_waits();
      accept_requests();
      leave_ingress();
      deliver_requests();
      if (run_over()) break;
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      cycle++;
    end

    if (failed) begin
      $display("RESULT %s FAIL %s", run_name, failure);
      $display("BENCH FAIL");
    end else begin
      $display("RESULT %s PASS requests %0d+%0d delivered %0d cycles %0d head_wait %0d bound %0d", run_name, sent[0],
               sent[1], delivered_total, cycle, longest_wait, wait_bound);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
