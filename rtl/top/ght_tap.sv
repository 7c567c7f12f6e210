// IEEE 1149.1 test access port with the test mode and BIST data registers.
module ght_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic test_mode,
  output logic bist_start,                      // start request, high for one tck cycle after Update-DR
  input  logic bist_done,
  input  logic bist_fail,
  input  logic bist_running,
  input  logic [4:0] bist_macro,
  input  logic [6:0] bist_addr
);

  // INSTRUCTIONS
  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] TEST_MODE = 4'h2;
  localparam logic [3:0] BIST_START = 4'h3;
  localparam logic [3:0] BIST_STATUS = 4'h4;
  localparam logic [3:0] BYPASS = 4'hF;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h14754001;

  // STATES
  typedef enum logic [3:0] {
    EXIT2_DR = 4'h0,
    EXIT1_DR = 4'h1,
    SHIFT_DR = 4'h2,
    PAUSE_DR = 4'h3,
    SELECT_IR = 4'h4,
    UPDATE_DR = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR = 4'h7,
    EXIT2_IR = 4'h8,
    EXIT1_IR = 4'h9,
    SHIFT_IR = 4'hA,
    PAUSE_IR = 4'hB,
    RUN_TEST_IDLE = 4'hC,
    UPDATE_IR = 4'hD,
    CAPTURE_IR = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic [15:0] bist_status;
  logic done_level;
  logic running_level;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // BIST STATUS SYNCHRONIZERS
  // These need no reset because their inputs come from reset registers in the core clock domain.
  ght_sync u_done_sync (
    .clk(tck),
    .rst_n(1'b1),
    .d(bist_done),
    .q(done_level)
  );

  ght_sync u_running_sync (
    .clk(tck),
    .rst_n(1'b1),
    .d(bist_running),
    .q(running_level)
  );

  // The fail flag, macro and address are sampled without synchronizers. They are read only once the
  // synchronized done is high, and the controller stops changing them on the edge that raises done.
  assign bist_status[0] = done_level;
  assign bist_status[1] = done_level && bist_fail;
  assign bist_status[2] = running_level;
  assign bist_status[7:3] = done_level ? bist_macro : 5'd0;
  assign bist_status[14:8] = done_level ? bist_addr : 7'd0;
  assign bist_status[15] = 1'b0;

  // DATA REGISTERS
  // Every data register shares one shift register, entered at the bit given by its length.
  always_comb begin
    case (instruction)
      IDCODE: data_capture = IDCODE_VALUE;
      TEST_MODE: data_capture = {31'd0, test_mode};
      BIST_STATUS: data_capture = {16'd0, bist_status};
      BYPASS: data_capture = 32'd0;
      default: data_capture = 32'd0;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: data_shift <= {tdi, data_shift[31:1]};
        BIST_STATUS: data_shift <= {16'd0, tdi, data_shift[15:1]};
        default: data_shift <= {31'd0, tdi};
      endcase
    end
  end

  // UPDATE
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == TEST_MODE)) begin
      test_mode <= data_shift[0];
    end
  end

  // The start request returns to zero by itself. A toggle would flip back on trst_n and start an unwanted run.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= (state == UPDATE_DR) && (instruction == BIST_START) && data_shift[0];
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
