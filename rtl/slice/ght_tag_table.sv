// Tag table holding the next expected token of every tracked (source, line).
module ght_tag_table
  import ght_pkg::*;
#(
  parameter int ENTRIES = TRACKED_LINES,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // LOOKUP
  input  logic [SOURCE_W-1:0] lookup_source,
  input  logic [LINE_W-1:0] lookup_line,
  input  logic [TOKEN_W-1:0] lookup_token,
  output logic [ENTRIES-1:0] lookup_hit,      // one-hot, or zero on a miss
  output logic lookup_in_order,               // hit and token equal to next expected
  output logic lookup_stale,                  // hit and token 128 to 255 ahead
  output logic [ENTRIES-1:0] free_entry,      // lowest free entry, one-hot
  output logic any_free,
  output logic early_free,                    // more than the reserve is free

  // ALLOCATION
  input  logic capture,                       // a request enters the decision register
  input  logic alloc_valid,
  input  logic [TOKEN_W-1:0] alloc_next,

  // COMMIT
  input  logic commit_valid,
  input  logic [ENTRIES-1:0] commit_entry,
  input  logic commit_last,
  input  logic [TOKEN_W-1:0] commit_next,

  // READ
  input  logic [ENTRY_W-1:0] read_index,
  output logic [TOKEN_W-1:0] read_next,

  // STATUS
  output logic [5:0] used
);

  logic [ENTRIES-1:0] valid;
  logic [SOURCE_W-1:0] source [ENTRIES];
  logic [LINE_W-1:0] line [ENTRIES];
  logic [TOKEN_W-1:0] next [ENTRIES];
  logic [ENTRIES-1:0] next_equal;
  logic [ENTRIES-1:0] next_behind;
  logic [ENTRIES-1:0] vacant;
  logic [ENTRIES-1:0] alloc_entry;
  logic [ENTRIES-1:0] capture_entry;
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0] advance_entry;

  // MATCH
  // The token is compared with every entry in parallel with the key match, so the
  // classification after the hit is a single AND-OR.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [TOKEN_W-1:0] ahead;
      ahead = lookup_token - next[entry];
      lookup_hit[entry] = valid[entry] && (source[entry] == lookup_source) && (line[entry] == lookup_line);
      next_equal[entry] = (ahead == '0);
      next_behind[entry] = ahead[TOKEN_W-1];
    end
  end

  assign lookup_in_order = |(lookup_hit & next_equal);
  assign lookup_stale = |(lookup_hit & next_behind);

  // FREE ENTRY
  assign vacant = ~valid;
  assign free_entry = vacant & (~vacant + 1'b1);
  assign any_free = (used < 6'(ENTRIES));
  assign early_free = (used < 6'(ENTRIES - RESERVED_ENTRIES));

  // UPDATE
  // The key and next token of every request that enters the decision register are
  // written into the lowest free entry, whether it allocates or not. Only the valid
  // flag waits for the outcome, which keeps the lookup off the wide write enables.
  assign capture_entry = capture ? free_entry : '0;
  assign alloc_entry = alloc_valid ? free_entry : '0;
  assign release_entry = (commit_valid && commit_last) ? commit_entry : '0;
  assign advance_entry = (commit_valid && !commit_last) ? commit_entry : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (alloc_valid || commit_valid) begin
      valid <= (valid | alloc_entry) & ~release_entry;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic key_clk;
    logic next_clk;
    logic [SOURCE_W-1:0] entry_source;
    logic [LINE_W-1:0] entry_line;
    logic [TOKEN_W-1:0] entry_next;

    ght_clock_gate u_key_gate (
      .clk(clk),
      .enable(capture_entry[entry]),
      .scan_en(scan_en),
      .gclk(key_clk)
    );

    ght_clock_gate u_next_gate (
      .clk(clk),
      .enable(capture_entry[entry] || advance_entry[entry]),
      .scan_en(scan_en),
      .gclk(next_clk)
    );

    always_ff @(posedge key_clk) begin
      entry_source <= lookup_source;
      entry_line <= lookup_line;
    end

    always_ff @(posedge next_clk) begin
      entry_next <= capture_entry[entry] ? alloc_next : commit_next;
    end

    assign source[entry] = entry_source;
    assign line[entry] = entry_line;
    assign next[entry] = entry_next;
  end

  // READ
  assign read_next = next[read_index];

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else if (alloc_valid != (commit_valid && commit_last)) begin
      used <= alloc_valid ? used + 1'b1 : used - 1'b1;
    end
  end

endmodule
