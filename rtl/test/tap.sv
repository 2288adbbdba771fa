// IEEE 1149.1 test access port with the BIST control, status and result registers.
module tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         bist_req,
  input  logic         bist_ack,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_refused,
  input  logic [159:0] bist_result,
  output logic [10:0]  test_ctrl
);

  // TAP STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0]  IDCODE      = 4'b0001;
  localparam logic [3:0]  BIST_CTRL   = 4'b0010;
  localparam logic [3:0]  BIST_STATUS = 4'b0011;
  localparam logic [3:0]  BIST_RESULT = 4'b0100;
  localparam logic [3:0]  TEST_CTRL   = 4'b0101;
  localparam logic [31:0] ID_VALUE    = 32'h1FEC4001;

  logic         trst_inactive_n;
  logic [3:0]   state;
  logic [3:0]   next_state;
  logic [3:0]   instruction;
  logic [3:0]   ir_shift;
  logic [159:0] dr_shift;
  logic [159:0] dr_shifted;
  logic [159:0] result_copy;
  logic         result_valid;
  logic         pending;
  logic         request_update;
  logic         ack_sync;
  logic         running_sync;
  logic         done_sync;
  logic         refused_sync;
  logic         done_seen;
  logic         result_load;

  // Scan needs every flop out of reset, so test_mode holds the TAP reset inactive.
  assign trst_inactive_n = trst_n || test_mode;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_inactive_n) begin
    if (!trst_inactive_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_inactive_n) begin
    if (!trst_inactive_n) begin
      ir_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_inactive_n) begin
    if (!trst_inactive_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register, and tdi enters at the top bit of the selected length.
  always_comb begin
    dr_shifted = {tdi, dr_shift[159:1]};
    case (instruction)
      IDCODE:      dr_shifted[31] = tdi;
      BIST_STATUS: dr_shifted[3] = tdi;
      BIST_RESULT: dr_shifted[159] = tdi;
      TEST_CTRL:   dr_shifted[10] = tdi;
      default:     dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      dr_shift[31:0] <= ID_VALUE;
        BIST_STATUS: dr_shift[3:0] <= {pending, refused_sync, running_sync, result_valid};
        BIST_RESULT: dr_shift <= result_copy;
        TEST_CTRL:   dr_shift[10:0] <= test_ctrl;
        default:     dr_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  always_ff @(posedge tck or negedge trst_inactive_n) begin
    if (!trst_inactive_n) begin
      test_ctrl <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_ctrl <= '0;
    end else if (state == UPDATE_DR && instruction == TEST_CTRL) begin
      test_ctrl <= dr_shift[10:0];
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_inactive_n) begin
    if (!trst_inactive_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // CLOCK DOMAIN CROSSING
  sync_2ff_clr u_ack_sync (
    .clk(tck),
    .clear_n(trst_inactive_n),
    .d(bist_ack),
    .q(ack_sync)
  );

  sync_2ff_clr u_running_sync (
    .clk(tck),
    .clear_n(trst_inactive_n),
    .d(bist_running),
    .q(running_sync)
  );

  sync_2ff_clr u_done_sync (
    .clk(tck),
    .clear_n(trst_inactive_n),
    .d(bist_done),
    .q(done_sync)
  );

  sync_2ff_clr u_refused_sync (
    .clk(tck),
    .clear_n(trst_inactive_n),
    .d(bist_refused),
    .q(refused_sync)
  );

  // BIST REQUEST
  // A new request waits in pending until the acknowledge of the last one has fallen, so that the clk side sees a fresh edge.
  assign request_update = state == UPDATE_DR && instruction == BIST_CTRL && dr_shift[0] && !pending;

  always_ff @(posedge tck or negedge trst_inactive_n) begin
    if (!trst_inactive_n) begin
      pending  <= 1'b0;
      bist_req <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      pending  <= 1'b0;
      bist_req <= 1'b0;
    end else if (bist_req && ack_sync) begin
      pending  <= 1'b0;
      bist_req <= 1'b0;
    end else if (request_update) begin
      pending  <= 1'b1;
    end else if (pending && !ack_sync) begin
      bist_req <= 1'b1;
    end
  end

  // RESULT COPY
  // A done edge seen while a request is pending is ignored, because the clk side may be clearing the result for the new run.
  always_ff @(posedge tck or negedge trst_inactive_n) begin
    if (!trst_inactive_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_sync;
    end
  end

  assign result_load = done_sync && !done_seen && !pending;

  always_ff @(posedge tck) begin
    if (result_load) begin
      result_copy <= bist_result;
    end
  end

  always_ff @(posedge tck or negedge trst_inactive_n) begin
    if (!trst_inactive_n) begin
      result_valid <= 1'b0;
    end else if (request_update) begin
      result_valid <= 1'b0;
    end else if (result_load) begin
      result_valid <= 1'b1;
    end
  end

endmodule
