// Clock-domain side of memory BIST, with the start interlock, the top March C- engine and the result register.
module bist_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_req,
  output logic         bist_ack,
  output logic         bist_running,
  output logic         bist_done,
  output logic         bist_refused,
  output logic [159:0] bist_result,
  // Bits 10:9 of test_ctrl go straight to the schedule store.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  test_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cores_idle,
  input  logic         staging_empty,
  input  logic         egress_idle,
  input  logic         ingress_idle,
  output logic         ingress_hold,
  output logic         bist_complete,
  output logic         core_bist_start,
  output logic [3:0]   core_inject_en,
  output logic [5:0]   core_inject_sel,
  input  logic [3:0]   core_bist_done,
  input  logic [151:0] core_bist_fail,
  output logic         top_bist_en,
  output logic         top_bist_we,
  output logic [10:0]  top_bist_addr,
  output logic         top_bist_data,
  output logic         top_bist_expect,
  output logic         top_bist_ce_long,
  output logic         top_bist_cmp_long,
  output logic         top_bist_ce_short,
  output logic         top_bist_cmp_short,
  output logic [7:0]   top_bist_flip,
  input  logic [7:0]   top_bist_err
);

  localparam int CORES       = 4;
  localparam int CORE_MACROS = 38;
  localparam int TOP_MACROS  = 8;
  localparam int SHORT_DEPTH = 256;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    RUN,
    LOAD,
    FINISH
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        req_edge;
  logic [2:0]  settle_count;
  logic        settle_end;
  logic        cluster_idle;   // sampled after four cycles of hold
  logic        accept;
  logic        refuse;
  logic        complete;
  logic        top_finished;
  logic [7:0]  top_fail;
  logic [7:0]  inject_macro;
  logic        inject_bist;
  logic [5:0]  inject_offset;

  logic        march_busy;
  logic        march_done;
  logic        march_ce;
  logic        march_we;
  logic [10:0] march_addr;
  logic        march_data;
  logic        march_cmp;
  logic        march_expect;
  logic        march_done_q;   // in step with the last error flag

  // REQUEST SYNCHRONIZER
  sync_2ff u_req_sync (
    .clk(clk),
    .d(bist_req),
    .q(req_sync)
  );

  // The edge register loads during reset too, so a request that is already high when rst_n rises never starts BIST.
  always_ff @(posedge clk) begin
    bist_ack <= req_sync;
  end

  assign req_edge = req_sync && !bist_ack;

  // START INTERLOCK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_idle <= 1'b0;
    end else begin
      cluster_idle <= cores_idle && staging_empty && egress_idle && ingress_idle;
    end
  end

  assign settle_end   = state == SETTLE && settle_count == 3'd4;
  assign accept       = settle_end && cluster_idle;
  assign refuse       = settle_end && !cluster_idle;
  assign complete     = state == RUN && top_finished && &core_bist_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (req_edge) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (accept) begin
            state <= RUN;
          end else if (refuse) begin
            state <= IDLE;
          end
        end
        RUN: begin
          if (complete) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (state == SETTLE) begin
      settle_count <= settle_count + 3'd1;
    end else begin
      settle_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_hold <= 1'b0;
    end else if (state == IDLE && req_edge) begin
      ingress_hold <= 1'b1;
    end else if (refuse || state == FINISH) begin
      ingress_hold <= 1'b0;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_refused <= 1'b0;
    end else if (refuse || (req_edge && state != IDLE)) begin
      bist_refused <= 1'b1;
    end else if (accept) begin
      bist_refused <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
      bist_done    <= 1'b0;
    end else if (accept) begin
      bist_running <= 1'b1;
      bist_done    <= 1'b0;
    end else if (state == FINISH) begin
      bist_running <= 1'b0;
      bist_done    <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_bist_start <= 1'b0;
      bist_complete   <= 1'b0;
    end else begin
      core_bist_start <= accept;
      bist_complete   <= state == FINISH;
    end
  end

  // RESULT REGISTER
  // Loaded one cycle ahead of bist_done and then held, because the TAP copies it on done without a handshake.
  always_ff @(posedge clk) begin
    if (core_bist_start) begin
      bist_result <= '0;
    end else if (state == LOAD) begin
      bist_result <= {top_fail, core_bist_fail};
    end
  end

  // TOP MARCH ENGINE
  march_engine #(
    .ADDR_BITS(11)
  ) u_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(core_bist_start),
    .busy(march_busy),
    .done(march_done),
    .ce(march_ce),
    .we(march_we),
    .addr(march_addr),
    .data(march_data),
    .cmp(march_cmp),
    .expect_value(march_expect)
  );

  // TOP MACRO BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_bist_en        <= 1'b0;
      top_bist_ce_long   <= 1'b0;
      top_bist_cmp_long  <= 1'b0;
      top_bist_ce_short  <= 1'b0;
      top_bist_cmp_short <= 1'b0;
      march_done_q       <= 1'b0;
    end else begin
      top_bist_en        <= march_busy || core_bist_start;
      top_bist_ce_long   <= march_ce;
      top_bist_cmp_long  <= march_cmp;
      top_bist_ce_short  <= march_ce && march_addr < 11'(SHORT_DEPTH);
      top_bist_cmp_short <= march_cmp && top_bist_ce_short;
      march_done_q       <= march_done;
    end
  end

  always_ff @(posedge clk) begin
    top_bist_we     <= march_we;
    top_bist_addr   <= march_addr;
    top_bist_data   <= march_data;
    top_bist_expect <= march_expect;
  end

  // TOP FAIL FLAGS
  always_ff @(posedge clk) begin
    if (core_bist_start) begin
      top_fail <= '0;
    end else begin
      top_fail <= top_fail | top_bist_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_finished <= 1'b0;
    end else if (accept) begin
      top_finished <= 1'b0;
    end else if (march_done_q) begin
      top_finished <= 1'b1;
    end
  end

  // FAULT INJECTION
  assign inject_macro = test_ctrl[7:0];
  assign inject_bist  = test_ctrl[8];

  always_comb begin
    if (inject_macro >= 8'(3 * CORE_MACROS)) begin
      inject_offset = 6'(inject_macro - 8'(3 * CORE_MACROS));
    end else if (inject_macro >= 8'(2 * CORE_MACROS)) begin
      inject_offset = 6'(inject_macro - 8'(2 * CORE_MACROS));
    end else if (inject_macro >= 8'(CORE_MACROS)) begin
      inject_offset = 6'(inject_macro - 8'(CORE_MACROS));
    end else begin
      inject_offset = inject_macro[5:0];
    end
  end

  always_ff @(posedge clk) begin
    core_inject_sel <= inject_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_inject_en <= '0;
      top_bist_flip  <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        core_inject_en[c] <= inject_bist && inject_macro >= 8'(c * CORE_MACROS) && inject_macro < 8'((c + 1) * CORE_MACROS);
      end
      for (int m = 0; m < TOP_MACROS; m++) begin
        top_bist_flip[m] <= bist_running && inject_bist && inject_macro == 8'(CORES * CORE_MACROS + m);
      end
    end
  end

endmodule
