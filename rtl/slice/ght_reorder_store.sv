// Reorder store that parks early requests and replays the oldest woken one.
module ght_reorder_store
  import ght_pkg::*;
#(
  parameter int ENTRIES = TRACKED_LINES,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // CAPACITY
  output logic slot_free,

  // WRITE
  input  logic write_valid,
  input  logic [ENTRY_W-1:0] write_entry,
  input  logic [TOKEN_W-1:0] write_token,
  input  logic write_last,
  input  logic write_ready,
  input  logic [REQ_HDR_W-1:0] write_header,   // bit 63 carries the link
  input  logic [DATA_W-1:0] write_data,

  // WAKE
  input  logic wake_valid,
  input  logic [ENTRY_W-1:0] wake_entry,
  input  logic [TOKEN_W-1:0] wake_token,

  // REPLAY
  output logic replay_valid,
  output logic [ENTRY_W-1:0] replay_entry,
  output logic [TOKEN_W-1:0] replay_next,
  output logic replay_last,
  output logic [REQ_HDR_W-1:0] replay_header,
  output logic [DATA_W-1:0] replay_data,
  input  logic replay_take,

  // STATUS
  output logic [6:0] used,

  // BIST
  input  logic bist_active,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [6:0] bist_addr,
  input  logic bist_data,
  output logic [2:0] bist_fail
);

  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // Position of the age bit of slots first < second in the packed upper triangle.
  function automatic int pair_index(input int first, input int second);
    return first * SLOTS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // MATCH ARRAY
  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] ready;
  logic [ENTRY_W-1:0] entry [SLOTS];
  logic [TOKEN_W-1:0] token [SLOTS];
  logic [SLOTS-1:0] last;

  // AGE MATRIX
  logic [PAIRS-1:0] older;      // set when the lower-numbered slot of the pair is older
  logic age_clk;

  // PICK, READ AND REPLAY STAGES
  logic pick_valid;
  logic [SLOT_W-1:0] pick_slot;
  logic read_valid;
  logic [SLOT_W-1:0] read_slot;
  logic [ENTRY_W-1:0] read_entry;
  logic [TOKEN_W-1:0] read_next;
  logic read_last;
  logic [REQ_HDR_W-1:0] read_header;
  logic [DATA_W-1:0] read_data;
  logic [SLOT_W-1:0] replay_slot_index;

  logic [SLOTS-1:0] vacant;
  logic [SLOTS-1:0] lowest_vacant;
  logic [SLOTS-1:0] write_slot;
  logic [SLOT_W-1:0] write_index;
  logic [SLOTS-1:0] woken;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] ahead_of [SLOTS];
  logic [SLOTS-1:0] chosen;
  logic chosen_any;
  logic [SLOT_W-1:0] chosen_index;
  logic pick_load;
  logic read_load;
  logic replay_load;
  logic [SLOTS-1:0] replay_slot;

  // WRITE SLOT
  assign vacant = ~valid;
  assign lowest_vacant = vacant & (~vacant + 1'b1);
  assign write_slot = write_valid ? lowest_vacant : '0;

  always_comb begin
    write_index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_index = write_index | ({SLOT_W{lowest_vacant[slot]}} & SLOT_W'(slot));
    end
  end

  // WAKE COMPARE
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      woken[slot] = wake_valid && (entry[slot] == wake_entry) && (token[slot] == wake_token);
    end
  end

  assign eligible = valid & (ready | woken);

  // OLDEST FIRST
  // Every slot is checked against all others at once. A slot is chosen when no
  // eligible slot is older than it.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar other = 0; other < SLOTS; other++) begin : g_other
      if (other < slot) begin : g_below
        assign ahead_of[slot][other] = older[pair_index(other, slot)];
      end else if (other > slot) begin : g_above
        assign ahead_of[slot][other] = !older[pair_index(slot, other)];
      end else begin : g_self
        assign ahead_of[slot][other] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      chosen[slot] = eligible[slot] && !(|(eligible & ahead_of[slot]));
    end
  end

  assign chosen_any = |eligible;

  always_comb begin
    chosen_index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      chosen_index = chosen_index | ({SLOT_W{chosen[slot]}} & SLOT_W'(slot));
    end
  end

  // STAGE CONTROL
  // The pick and the read both hold while the issue register cannot take the replay.
  // The macro output is registered before it goes anywhere, because the macros sit at
  // the slice edges and their timing is known at the typical corner only.
  assign replay_load = read_valid && (!replay_valid || replay_take);
  assign read_load = pick_valid && (!read_valid || replay_load);
  assign pick_load = chosen_any && (!pick_valid || read_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (!pick_valid || read_load) begin
      pick_valid <= chosen_any;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_slot <= chosen_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (!read_valid || replay_load) begin
      read_valid <= pick_valid;
    end
  end

  // The match fields of a picked slot stay put until its replay leaves, so they are
  // read here rather than in the pick cycle.
  always_ff @(posedge clk) begin
    if (read_load) begin
      read_slot <= pick_slot;
      read_entry <= entry[pick_slot];
      read_next <= token[pick_slot] + 1'b1;
      read_last <= last[pick_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (!replay_valid || replay_take) begin
      replay_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_slot_index <= read_slot;
      replay_entry <= read_entry;
      replay_next <= read_next;
      replay_last <= read_last;
      replay_header <= read_header;
      replay_data <= read_data;
    end
  end

  // SLOT STATE
  assign replay_slot = replay_take ? (SLOTS'(1) << replay_slot_index) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (write_valid || replay_take) begin
      valid <= (valid | write_slot) & ~replay_slot;
    end
  end

  // A woken slot that loses the pick stays ready until it wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else if (write_valid || wake_valid || pick_load) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_slot[slot]) begin
          ready[slot] <= write_ready;
        end else begin
          ready[slot] <= eligible[slot] && !(pick_load && chosen[slot]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (write_slot[slot]) begin
        entry[slot] <= write_entry;
        token[slot] <= write_token;
        last[slot] <= write_last;
      end
    end
  end

  // AGE UPDATE
  // A written slot becomes younger than every other slot.
  ght_clock_gate u_age_gate (
    .clk(clk),
    .enable(write_valid),
    .scan_en(scan_en),
    .gclk(age_clk)
  );

  for (genvar first = 0; first < SLOTS - 1; first++) begin : g_age_row
    for (genvar second = first + 1; second < SLOTS; second++) begin : g_age_column
      logic first_older;

      always_ff @(posedge age_clk) begin
        first_older <= write_slot[second] || (first_older && !write_slot[first]);
      end

      assign older[pair_index(first, second)] = first_older;
    end
  end

  // SLOT COUNT
  // A request parks one cycle after its decision, so the write in progress counts
  // against the next decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else if (write_valid != replay_take) begin
      used <= write_valid ? used + 1'b1 : used - 1'b1;
    end
  end

  assign slot_free = write_valid ? (used < 7'(SLOTS - 1)) : (used < 7'(SLOTS));

  // MACROS
  ght_sram_64x64 u_header (
    .clk(clk),
    .wen(write_valid),
    .waddr(write_index),
    .wdata(write_header),
    .ren(read_load),
    .raddr(pick_slot),
    .rdata(read_header),
    .bist_active(bist_active),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[0])
  );

  ght_sram_64x64 u_data_low (
    .clk(clk),
    .wen(write_valid),
    .waddr(write_index),
    .wdata(write_data[63:0]),
    .ren(read_load),
    .raddr(pick_slot),
    .rdata(read_data[63:0]),
    .bist_active(bist_active),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[1])
  );

  ght_sram_64x64 u_data_high (
    .clk(clk),
    .wen(write_valid),
    .waddr(write_index),
    .wdata(write_data[127:64]),
    .ren(read_load),
    .raddr(pick_slot),
    .rdata(read_data[127:64]),
    .bist_active(bist_active),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[2])
  );

endmodule
