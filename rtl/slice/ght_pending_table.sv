// Pending table of issued requests, indexed by the pending tag of their completion.
module ght_pending_table
  import ght_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ALLOCATION
  output logic free_valid,
  output logic [INDEX_W-1:0] free_index,
  input  logic alloc,
  input  logic [63:0] alloc_word,

  // RELEASE
  input  logic [INDEX_W-1:0] lookup_index,
  output logic lookup_busy,
  input  logic release_valid,
  output logic [63:0] release_word,          // valid the cycle after the release

  // STATUS
  output logic [7:0] used,

  // BIST
  input  logic bist_active,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [6:0] bist_addr,
  input  logic bist_data,
  output logic bist_fail
);

  logic [PENDING-1:0] busy;
  logic [PENDING-1:0] alloc_entry;
  logic [PENDING-1:0] release_entry;
  logic [PENDING-1:0] taken;
  logic [PENDING-1:0] lowest_open;
  logic [INDEX_W-1:0] lowest_index;

  // BUSY FLAGS
  assign alloc_entry = alloc ? (PENDING'(1) << free_index) : '0;
  assign release_entry = release_valid ? (PENDING'(1) << lookup_index) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (alloc || release_valid) begin
      busy <= (busy | alloc_entry) & ~release_entry;
    end
  end

  assign lookup_busy = busy[lookup_index];

  // FREE LIST
  // The next free entry is found one cycle ahead. An entry released in this cycle
  // is still counted as busy, so the search never depends on the completion path.
  assign taken = busy | alloc_entry;
  assign lowest_open = ~taken & (taken + 1'b1);

  always_comb begin
    lowest_index = '0;
    for (int index = 0; index < PENDING; index++) begin
      lowest_index = lowest_index | ({INDEX_W{lowest_open[index]}} & INDEX_W'(index));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b1;
      free_index <= '0;
    end else if (alloc || release_valid || !free_valid) begin
      free_valid <= !(&taken);
      free_index <= lowest_index;
    end
  end

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else if (alloc != release_valid) begin
      used <= alloc ? used + 1'b1 : used - 1'b1;
    end
  end

  // MACRO
  ght_sram_128x64 u_entries (
    .clk(clk),
    .wen(alloc),
    .waddr(free_index),
    .wdata(alloc_word),
    .ren(release_valid),
    .raddr(lookup_index),
    .rdata(release_word),
    .bist_active(bist_active),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail)
  );

endmodule
