// March C- memory BIST controller for the 22 collared macros.
module ght_bist_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic start_toggle,                    // start request from the TAP, one tck cycle wide
  output logic hold,
  output logic [3:0] slice_bist_active,
  output logic [3:0] slice_bist_write,
  output logic [3:0] slice_bist_read,
  output logic [3:0][6:0] slice_bist_addr,
  output logic [3:0] slice_bist_data,
  output logic [1:0] link_bist_active,
  output logic [1:0] link_bist_write,
  output logic [1:0] link_bist_read,
  output logic [1:0][6:0] link_bist_addr,
  output logic [1:0] link_bist_data,
  input  logic [3:0][3:0] slice_bist_fail,
  input  logic [1:0][2:0] link_bist_fail,
  output logic done,
  output logic fail,
  output logic running,
  output logic [4:0] macro,
  output logic [6:0] addr,
  input  logic scan_en
);

  import ght_pkg::*;

  localparam int SETTLE_CYCLES = 8;
  localparam int RETURN_STAGES = 5;             // operation to registered fail
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN
  } phase_t;

  typedef struct packed {
    logic active;
    logic write;
    logic read;
    logic [6:0] addr;
    logic data;
  } bus_t;

  phase_t phase;
  logic start_level;
  logic start_level_seen;
  logic start_request;
  logic [3:0] settle_count;
  logic [2:0] element;
  logic [6:0] address;
  logic second;
  logic descending;
  logic two_ops;
  logic element_end;
  logic next_descending;
  logic last_operation;
  logic expect_one;
  bus_t operation;
  bus_t [3:0] slice_branch;
  bus_t [1:0] link_branch;
  bus_t [1:0] link_branch_late;
  logic [RETURN_STAGES-1:0] compare_pipe;
  logic [RETURN_STAGES-1:0] last_pipe;
  logic [RETURN_STAGES-1:0][6:0] address_pipe;
  logic pipe_clk;
  logic [MACROS-1:0] fail_vector;
  logic [MACROS-1:0] fail_seen;
  logic [4:0] first_macro;
  logic record;
  logic record_enable;
  logic record_clk;

  // START
  // The request is a level pulse, so only its rising edge starts a run and a trst_n that drops it does nothing.
  ght_sync u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_toggle),
    .q(start_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_level_seen <= 1'b0;
    end else begin
      start_level_seen <= start_level;
    end
  end

  assign start_request = start_level && !start_level_seen && (phase == IDLE);

  // MARCH C- SEQUENCE
  // Elements 0 to 5 are {up w0}, {up r0,w1}, {up r1,w0}, {down r0,w1}, {down r1,w0}, {up r0}.
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign element_end = descending ? (address == 7'd0) : (address == 7'd127);
  assign last_operation = (element == LAST_ELEMENT) && element_end;
  assign expect_one = (element == 3'd2) || (element == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      settle_count <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start_request) begin
            phase <= SETTLE;
            settle_count <= '0;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 4'd1;
          if (settle_count == 4'(SETTLE_CYCLES - 1)) begin
            phase <= MARCH;
            element <= '0;
            address <= '0;
            second <= 1'b0;
          end
        end
        MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (last_operation) begin
              phase <= DRAIN;
            end else if (element_end) begin
              element <= element + 3'd1;
              address <= next_descending ? 7'd127 : 7'd0;
            end else if (descending) begin
              address <= address - 7'd1;
            end else begin
              address <= address + 7'd1;
            end
          end
        end
        DRAIN: begin
          if (last_pipe[RETURN_STAGES-1]) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // OPERATION
  always_comb begin
    operation.active = (phase == MARCH) || (phase == DRAIN);
    operation.write = (phase == MARCH) && ((element == 3'd0) || second);
    operation.read = (phase == MARCH) && (element != 3'd0) && !second;
    operation.addr = address;
    operation.data = second ? !expect_one : expect_one;
  end

  // SLICE BRANCHES
  // One register per slice so that each copy can be placed at its slice's north edge.
  // The slice registers the bus once more at its input.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_branch[slice] <= '0;
      end else if (running || slice_branch[slice].active) begin
        slice_branch[slice] <= operation;
      end
    end

    assign slice_bist_active[slice] = slice_branch[slice].active;
    assign slice_bist_write[slice] = slice_branch[slice].write;
    assign slice_bist_read[slice] = slice_branch[slice].read;
    assign slice_bist_addr[slice] = slice_branch[slice].addr;
    assign slice_bist_data[slice] = slice_branch[slice].data;
  end

  // LINK BRANCHES
  // The ingress collars take the bus straight from these ports, so the link branch has a second stage
  // to line up with the register at the slice input.
  for (genvar link = 0; link < 2; link++) begin : g_link
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_branch[link] <= '0;
        link_branch_late[link] <= '0;
      end else if (running || link_branch_late[link].active) begin
        link_branch[link] <= operation;
        link_branch_late[link] <= link_branch[link];
      end
    end

    assign link_bist_active[link] = link_branch_late[link].active;
    assign link_bist_write[link] = link_branch_late[link].write;
    assign link_bist_read[link] = link_branch_late[link].read;
    assign link_bist_addr[link] = link_branch_late[link].addr;
    assign link_bist_data[link] = link_branch_late[link].data;
  end

  // EXPECTED ADDRESS PIPELINE
  // A read issued here reaches the collars two cycles later, and its fail flag returns in the collar two
  // cycles after that and is registered here once, so the address is delayed by five stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pipe <= '0;
      last_pipe <= '0;
    end else begin
      compare_pipe <= {compare_pipe[RETURN_STAGES-2:0], operation.read};
      last_pipe <= {last_pipe[RETURN_STAGES-2:0], (phase == MARCH) && last_operation};
    end
  end

  ght_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(running),
    .scan_en(scan_en),
    .gclk(pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    address_pipe <= {address_pipe[RETURN_STAGES-2:0], operation.addr};
  end

  // FAIL INPUTS
  // Macros 0 to 5 are the link ingress macros, 6 + 4k to 9 + 4k those of slice k.
  for (genvar link = 0; link < 2; link++) begin : g_link_fail
    assign fail_vector[3*link +: 3] = link_bist_fail[link];
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_fail
    assign fail_vector[6 + 4*slice +: 4] = slice_bist_fail[slice];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_seen <= '0;
    end else if (running || (fail_seen != '0)) begin
      fail_seen <= fail_vector;
    end
  end

  // FIRST FAILURE
  always_comb begin
    first_macro = '0;
    for (int index = MACROS - 1; index >= 0; index--) begin
      if (fail_seen[index]) begin
        first_macro = 5'(index);
      end
    end
  end

  assign record = running && compare_pipe[RETURN_STAGES-1] && (fail_seen != '0) && !fail;
  assign record_enable = !rst_n || start_request || record;

  ght_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_enable),
    .scan_en(scan_en),
    .gclk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n || start_request) begin
      fail <= 1'b0;
      macro <= '0;
      addr <= '0;
    end else if (record) begin
      fail <= 1'b1;
      macro <= first_macro;
      addr <= address_pipe[RETURN_STAGES-1];
    end
  end

  // STATUS
  // The hold is left set after the run, and only rst_n clears it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (start_request) begin
      hold <= 1'b1;
      running <= 1'b1;
      done <= 1'b0;
    end else if ((phase == DRAIN) && last_pipe[RETURN_STAGES-1]) begin
      running <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
