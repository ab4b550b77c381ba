// IEEE 1149.1 test access port
module dmvr_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [1:0]  bist_state,
  input  logic [95:0] bist_fail,
  output logic        bist_request,
  input  logic        bist_request_ack
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_START = 4'b0010;
  localparam logic [3:0] BIST_RESULT = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D3A0001;
  localparam int RESULT_BITS = 98;

  localparam logic [1:0] BIST_IDLE = 2'b00;
  localparam logic [1:0] BIST_BUSY = 2'b01;
  localparam logic [1:0] BIST_DONE = 2'b11;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [RESULT_BITS-1:0] data_shift;
  logic [RESULT_BITS-1:0] capture_value;
  logic        ack_synced;
  logic [1:0]  state_synced;
  logic [1:0]  state_previous;
  logic        bist_busy;
  logic        bist_done;
  logic [95:0] fail_copy;

  // Step the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // trst_n acts directly, so TMS is sampled on the first edge after it.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // Capture and shift the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction_shift <= 4'b0001;
    else if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  // Update the instruction on the falling edge, as IEEE 1149.1 asks
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // Select the captured data
  always_comb begin
    case (instruction)
      IDCODE: capture_value = RESULT_BITS'(IDCODE_VALUE);
      BIST_START: capture_value = RESULT_BITS'(bist_busy);
      BIST_RESULT: capture_value = {fail_copy, bist_busy, bist_done};
      default: capture_value = '0;
    endcase
  end

  // Capture and shift the data register
  // Every register shares one shift path, and tdi enters at the bit that
  // ends the selected register.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= capture_value;
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: data_shift[31:0] <= {tdi, data_shift[31:1]};
        BIST_RESULT: data_shift <= {tdi, data_shift[RESULT_BITS-1:1]};
        default: data_shift[0] <= tdi;
      endcase
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

  // Request a BIST run
  // Four-phase handshake with the core, so a new request waits until the
  // acknowledge of the previous one has fallen.
  dmvr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_ack_sync (
    .clk(tck),
    .data_in(bist_request_ack),
    .data_out(ack_synced)
  );

  // The request is updated on the falling edge in Update-DR, so a run
  // starts also when TCK stops low there.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_request <= 1'b0;
    else if (ack_synced)
      bist_request <= 1'b0;
    else if (state == UPDATE_DR && instruction == BIST_START && data_shift[0])
      bist_request <= 1'b1;
  end

  // Follow the BIST result
  // Same rule as in the register file: the state code is taken when two
  // samples agree, and the copy mirrors the core without a reset.
  dmvr_sync #(
    .WIDTH(2),
    .STAGES(2)
  ) u_bist_state_sync (
    .clk(tck),
    .data_in(bist_state),
    .data_out(state_synced)
  );

  always_ff @(posedge tck) begin
    state_previous <= state_synced;
    if (state_synced == state_previous) begin
      bist_busy <= state_synced == BIST_BUSY;
      bist_done <= state_synced == BIST_DONE;
      if (state_synced == BIST_DONE)
        fail_copy <= bist_fail;
      else if (state_synced == BIST_IDLE)
        fail_copy <= 96'd0;
    end
  end

endmodule
