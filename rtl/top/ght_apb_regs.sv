// APB3 register slave whose registers live in the core clock domain.
module ght_apb_regs (
  input  logic pclk,
  input  logic preset_n,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic clk,
  input  logic core_rst_n,
  input  logic [3:0][3:0] slice_events,
  input  logic [3:0][5:0] slice_entries,
  input  logic [3:0][6:0] slice_slots,
  input  logic [3:0][7:0] slice_pending,
  output logic [4:0] hash_shift,
  input  logic scan_en
);

  import ght_pkg::*;

  // REGISTER MAP
  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] CAPACITY = 4'd1;
  localparam logic [3:0] HASH = 4'd2;
  localparam logic [3:0] COUNT_BASE = 4'd4;
  localparam logic [3:0] SLICE_STATUS_BASE = 4'd8;
  localparam logic [31:0] ID_VALUE = 32'h47540100;
  localparam logic [31:0] CAPACITY_VALUE = {8'(RESERVED_ENTRIES), 8'(PENDING), 8'(SLOTS), 8'(TRACKED_LINES)};
  localparam int COUNTERS = 4;

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    BUSY,
    RESPOND
  } link_state_t;

  // APB side
  link_state_t link_state;
  logic [1:0] settle_count;
  logic core_up;
  logic ack_level;
  logic access;
  logic address_ok;
  logic access_error;
  logic request_start;
  logic request_toggle;
  logic request_valid;                          // cleared after each access, so a replay does nothing
  logic request_write;
  logic [3:0] request_index;
  logic [4:0] request_data;                     // only HASH takes write data
  logic request_clk;
  logic response_ready;
  logic response_load;
  logic [31:0] read_data;
  logic read_clk;
  logic pready_reg;
  logic pslverr_reg;

  // Core side
  logic request_level;
  logic ack_toggle;
  logic operation;
  logic register_read;
  logic register_write;
  logic [31:0] register_value;
  logic [31:0] response_data;
  logic response_error;
  logic tags_held;
  logic hash_write;
  logic response_clk;
  logic [COUNTERS-1:0][31:0] counter_value;

  // APB SIDE SYNCHRONIZERS
  // The core state is not cleared by presetn, so that an access right after an APB reset alone
  // sees the core as it is and is not refused.
  ght_sync u_core_up_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_up)
  );

  ght_sync u_ack_sync (
    .clk(pclk),
    .rst_n(preset_n),
    .d(ack_toggle),
    .q(ack_level)
  );

  // ADDRESS DECODE
  assign access = psel && penable;
  assign address_ok = (paddr[1:0] == 2'd0) && (paddr[11:6] == 6'd0) && (paddr[5:2] != 4'd3) && (paddr[5:2] < 4'd12);
  assign request_start = (link_state == IDLE) && core_up && access;

  // APB HANDSHAKE
  // After presetn, or while the core is in reset, the request toggle is forced to the reset value of the
  // acknowledge and the request is made invalid. A mismatch left by either reset is then answered by the
  // core side as an empty request, and the settle count waits until the acknowledge synchronizer is filled.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      link_state <= SETTLE;
      settle_count <= '0;
      request_toggle <= 1'b0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
      access_error <= 1'b0;
      pready_reg <= 1'b0;
      pslverr_reg <= 1'b0;
    end else if (!core_up && (link_state != RESPOND)) begin
      settle_count <= '0;
      request_toggle <= 1'b0;
      request_valid <= 1'b0;
      if (access) begin
        link_state <= RESPOND;
        pready_reg <= 1'b1;
        pslverr_reg <= 1'b1;
      end else begin
        link_state <= SETTLE;
      end
    end else begin
      case (link_state)
        SETTLE: begin
          if (settle_count != 2'd3) begin
            settle_count <= settle_count + 2'd1;
          end else if (ack_level == request_toggle) begin
            link_state <= IDLE;
          end
        end
        IDLE: begin
          if (access) begin
            link_state <= BUSY;
            request_toggle <= !request_toggle;
            request_valid <= address_ok;
            request_write <= pwrite;
            access_error <= !address_ok;
          end
        end
        BUSY: begin
          if (ack_level == request_toggle) begin
            link_state <= RESPOND;
            pready_reg <= 1'b1;
            pslverr_reg <= access_error || response_error;
          end
        end
        RESPOND: begin
          link_state <= (settle_count == 2'd3) ? IDLE : SETTLE;
          request_valid <= 1'b0;
          pready_reg <= 1'b0;
          pslverr_reg <= 1'b0;
        end
        default: begin
          link_state <= SETTLE;
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // Loaded on the edge that flips the toggle and held until the next access, so they are stable for
  // two core clock cycles before the core side reads them.
  ght_clock_gate u_request_gate (
    .clk(pclk),
    .enable(request_start),
    .scan_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_index <= paddr[5:2];
    request_data <= pwdata[4:0];
  end

  // READ DATA
  // Errors read zero. The core side response is stable here because the acknowledge has crossed.
  assign response_ready = (link_state == BUSY) && core_up && (ack_level == request_toggle);
  assign response_load = !preset_n || response_ready || ((link_state != RESPOND) && !core_up && access);

  ght_clock_gate u_read_gate (
    .clk(pclk),
    .enable(response_load),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!preset_n || !core_up || access_error) begin
      read_data <= '0;
    end else begin
      read_data <= response_data;
    end
  end

  assign prdata = read_data;
  assign pready = pready_reg && preset_n;
  assign pslverr = pslverr_reg && pready;

  // CORE SIDE HANDSHAKE
  ght_sync u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request_toggle),
    .q(request_level)
  );

  assign operation = request_level != ack_toggle;
  assign register_read = operation && request_valid && !request_write;
  assign register_write = operation && request_valid && request_write;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (operation) begin
      ack_toggle <= request_level;
    end
  end

  // REGISTER READ
  always_comb begin
    register_value = '0;
    case (request_index)
      ID: register_value = ID_VALUE;
      CAPACITY: register_value = CAPACITY_VALUE;
      HASH: register_value = {27'd0, hash_shift};
      default: begin
        if ((request_index >= COUNT_BASE) && (request_index < SLICE_STATUS_BASE)) begin
          register_value = counter_value[request_index[1:0]];
        end else if (request_index >= SLICE_STATUS_BASE) begin
          register_value[5:0] = slice_entries[request_index[1:0]];
          register_value[14:8] = slice_slots[request_index[1:0]];
          register_value[23:16] = slice_pending[request_index[1:0]];
        end
      end
    endcase
  end

  ght_clock_gate u_response_gate (
    .clk(clk),
    .enable(operation),
    .scan_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= register_read ? register_value : '0;
    response_error <= hash_write && tags_held;
  end

  // HASH
  // A write while any slice holds a tag entry is refused, since an open sequence would then continue
  // in another slice, behind an entry that waits for it in the old one.
  always_comb begin
    tags_held = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      tags_held = tags_held || (slice_entries[slice] != '0);
    end
  end

  assign hash_write = register_write && (request_index == HASH);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hash_shift <= '0;
    end else if (hash_write && !tags_held) begin
      hash_shift <= request_data;
    end
  end

  // ERROR COUNTERS
  // Up to four slices can report the same event in one cycle, so the pulses are summed. A clear keeps
  // the pulses of its own cycle.
  for (genvar kind = 0; kind < COUNTERS; kind++) begin : g_counter
    logic [2:0] event_sum;
    logic clear;
    logic enable;
    logic gated_clk;
    logic [32:0] sum;
    logic [31:0] count;

    always_comb begin
      event_sum = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        event_sum = event_sum + 3'(slice_events[slice][kind]);
      end
    end

    assign clear = register_write && (request_index == COUNT_BASE + 4'(kind));
    assign enable = !core_rst_n || clear || (event_sum != 3'd0);
    assign sum = {1'b0, count} + 33'(event_sum);

    ght_clock_gate u_counter_gate (
      .clk(clk),
      .enable(enable),
      .scan_en(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= 32'(event_sum);
      end else if (sum[32]) begin
        count <= '1;
      end else begin
        count <= sum[31:0];
      end
    end

    assign counter_value[kind] = count;
  end

endmodule
