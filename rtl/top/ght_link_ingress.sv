// Request ingress of one die link, from its port register to the slice decode register.
module ght_link_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [4:0] hash_shift,

  // LINK REQUEST PORT
  input  logic req_valid,
  output logic req_ready,
  input  ght_pkg::req_hdr_t req_hdr,
  input  logic [ght_pkg::DATA_W-1:0] req_data,

  // DECODED REQUEST
  output logic [ght_pkg::SLICES-1:0] dec_valid,   // one per target slice
  input  logic [ght_pkg::SLICES-1:0] dec_ready,
  input  logic [ght_pkg::SLICES-1:0] slice_room,  // each slice port can take a request now
  output ght_pkg::req_hdr_t dec_hdr,
  output logic [ght_pkg::DATA_W-1:0] dec_data,

  // BIST
  input  logic bist_active,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [6:0] bist_addr,
  input  logic bist_data,
  output logic [2:0] bist_fail
);

  import ght_pkg::*;

  localparam int PAYLOAD_W = REQ_HDR_W + DATA_W;

  // PORT REGISTER
  logic port_valid;
  logic port_ready;
  req_hdr_t port_hdr;
  logic [DATA_W-1:0] port_data;

  ght_skid #(
    .WIDTH(PAYLOAD_W)
  ) u_port_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(req_valid),
    .in_ready(req_ready),
    .in_data({req_hdr, req_data}),
    .out_valid(port_valid),
    .out_ready(port_ready),
    .out_data({port_hdr, port_data})
  );

  // FIFO POINTERS
  // One extra pointer bit tells full from empty. A full FIFO takes no write even while it is
  // read, because the write and read addresses are then equal and the macro returns unknown data.
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic fifo_empty;
  logic fifo_full;
  logic fifo_write;
  logic fifo_read;

  assign fifo_empty = write_pointer == read_pointer;
  assign fifo_full = (write_pointer[6] != read_pointer[6]) && (write_pointer[5:0] == read_pointer[5:0]);
  assign port_ready = !fifo_full;
  assign fifo_write = port_valid && !fifo_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (fifo_write) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (fifo_read) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  // FIFO MACROS
  req_hdr_t read_hdr;
  logic [DATA_W-1:0] read_data;

  ght_sram_64x64 u_header_ram (
    .clk(clk),
    .wen(fifo_write),
    .waddr(write_pointer[5:0]),
    .wdata(port_hdr),
    .ren(fifo_read),
    .raddr(read_pointer[5:0]),
    .rdata(read_hdr),
    .bist_active(bist_active),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[0])
  );

  ght_sram_64x64 u_data_low_ram (
    .clk(clk),
    .wen(fifo_write),
    .waddr(write_pointer[5:0]),
    .wdata(port_data[63:0]),
    .ren(fifo_read),
    .raddr(read_pointer[5:0]),
    .rdata(read_data[63:0]),
    .bist_active(bist_active),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[1])
  );

  ght_sram_64x64 u_data_high_ram (
    .clk(clk),
    .wen(fifo_write),
    .waddr(write_pointer[5:0]),
    .wdata(port_data[127:64]),
    .ren(fifo_read),
    .raddr(read_pointer[5:0]),
    .rdata(read_data[127:64]),
    .bist_active(bist_active),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[2])
  );

  // READ CONTROL
  // A word read at one edge must be stored at the next, since the macro output is not used as a
  // holding stage. A read is started only if the decode and hold registers together will have
  // room for it even when the decode register is not taken at the next edge.
  logic read_valid;                   // macro output holds a word read at the last edge
  logic hold_valid;
  logic dec_full;
  logic dec_taken;
  logic dec_free;
  logic dec_load;
  logic hold_load;
  logic swap;

  assign dec_full = |dec_valid;
  assign dec_taken = |(dec_valid & dec_ready);
  assign dec_free = !dec_full || dec_taken;
  assign fifo_read = !fifo_empty && (!dec_full || (!hold_valid && !read_valid) || dec_taken);
  assign dec_load = (dec_free && (hold_valid || read_valid)) || swap;
  assign hold_load = (read_valid && !dec_free) || swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (fifo_read || read_valid) begin
      read_valid <= fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load || dec_free) begin
      hold_valid <= hold_load;
    end
  end

  // SLICE HASH
  // The fold is linear in the line bits, so the shift is turned ahead of time into a register of the
  // line bits that feed each slice bit. This keeps the barrel shifter off the macro read path. The
  // register follows the shift while the ingress is empty, which is when the shift may change.
  logic [SLICE_W-1:0][LINE_W-1:0] shift_select;
  logic [SLICE_W-1:0][LINE_W-1:0] fold_select;
  logic [SLICE_W-1:0] read_slice;
  logic [SLICE_W-1:0] hold_slice;
  logic [SLICE_W-1:0] next_slice;
  logic [SLICE_W-1:0] dec_slice;
  logic [SLICE_W-1:0] line_slice;
  logic ingress_empty;

  always_comb begin
    for (int line_bit = 0; line_bit < LINE_W; line_bit++) begin
      line_slice = slice_of(LINE_W'(1) << line_bit, hash_shift);
      for (int slice_bit = 0; slice_bit < SLICE_W; slice_bit++) begin
        shift_select[slice_bit][line_bit] = line_slice[slice_bit];
      end
    end
  end

  assign ingress_empty = fifo_empty && !read_valid && !hold_valid && !dec_full;

  always_ff @(posedge clk) begin
    if (ingress_empty) begin
      fold_select <= shift_select;
    end
  end

  for (genvar slice_bit = 0; slice_bit < SLICE_W; slice_bit++) begin : g_fold
    assign read_slice[slice_bit] = ^(read_hdr.line & fold_select[slice_bit]);
  end

  assign next_slice = hold_valid ? hold_slice : read_slice;
  assign dec_slice = {dec_valid[3] || dec_valid[2], dec_valid[3] || dec_valid[1]};

  // PASSING
  // A decode register that has waited PASS_WAIT cycles at a slice port without room trades places
  // with the hold register when that holds a request for another slice whose port has room, so a
  // later request of the link can pass it. A request is traded away only while its port has no room,
  // and the wait keeps a request at a port that frees a place at least every PASS_WAIT cycles on
  // offer. Without the wait the other link can take the free place at the trade edge, and two
  // requests of this link can trade back and forth with neither taken. Two requests for one slice
  // never trade places, which keeps every line in link order. The hold register is full only when
  // the decode register is, so no word is read back while they trade.
  localparam int PASS_WAIT = 4;

  logic dec_room;
  logic [2:0] dec_wait;               // cycles on offer at a port without room

  assign dec_room = |(dec_valid & slice_room);
  assign swap = dec_full && !dec_taken && !dec_room && dec_wait == 3'(PASS_WAIT) && hold_valid &&
                slice_room[hold_slice] && !dec_valid[hold_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_wait <= '0;
    end else if (dec_load || dec_room) begin
      dec_wait <= '0;
    end else if (dec_full && dec_wait != 3'(PASS_WAIT)) begin
      dec_wait <= dec_wait + 3'd1;
    end
  end

  // HOLD REGISTER
  logic hold_clk;
  req_hdr_t hold_hdr;
  logic [DATA_W-1:0] hold_data;

  ght_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_valid) begin
      hold_hdr <= dec_hdr;
      hold_data <= dec_data;
      hold_slice <= dec_slice;
    end else begin
      hold_hdr <= read_hdr;
      hold_data <= read_data;
      hold_slice <= read_slice;
    end
  end

  // DECODE REGISTER
  logic dec_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= '0;
    end else if (dec_load) begin
      dec_valid <= SLICES'(1) << next_slice;
    end else if (dec_taken) begin
      dec_valid <= '0;
    end
  end

  ght_clock_gate u_dec_gate (
    .clk(clk),
    .enable(dec_load),
    .scan_en(scan_en),
    .gclk(dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_hdr <= hold_valid ? hold_hdr : read_hdr;
    dec_data <= hold_valid ? hold_data : read_data;
  end

endmodule
