// Layered offset min-sum decoder core for one code block at a time.
module ldpc_core #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out,

  input  logic               job_valid,
  output logic               job_ready,
  input  logic               job_bg,
  input  logic [8:0]         job_zc,
  input  logic [3:0]         job_words,
  input  logic [5:0]         job_lanes,
  input  logic [5:0]         job_rows,
  input  logic [3:0]         job_offset,
  input  logic [5:0]         job_iter_max,
  input  logic [9:0]         job_sched_len,
  input  logic               job_sched_load,

  input  logic               sch_valid,
  input  logic [31:0]        sch_data,

  input  logic               llr_valid,
  input  logic [8*LANES-1:0] llr_data,

  input  logic               hd_ready,
  output logic               hd_valid,
  output logic [LANES-1:0]   hd_data,
  output logic               hd_last,
  output logic [5:0]         hd_iterations,
  output logic               hd_parity_ok,

  input  logic               bist_start,
  input  logic               bist_inject_en,
  input  logic [5:0]         bist_inject_sel,
  output logic               bist_done,
  output logic [37:0]        bist_fail
);

  localparam int SHIFT_BITS = $clog2(LANES);
  localparam int COLUMNS    = 68;

  // The flow stitches the scan chains. Zc, test_mode and the schedule-load flag are not
  // used, since schedule entries are taken whenever they arrive.
  assign scan_out = '0;

  // PIN REGISTERS
  logic               reset_n;
  logic               job_valid_q;
  logic               job_bg_q;
  logic [3:0]         job_words_q;
  logic [5:0]         job_lanes_q;
  logic [5:0]         job_rows_q;
  logic [3:0]         job_offset_q;
  logic [5:0]         job_iter_max_q;
  logic [9:0]         job_sched_len_q;
  logic               sch_valid_q;
  logic [31:0]        sch_data_q;
  logic               llr_valid_q;
  logic [8*LANES-1:0] llr_data_q;
  logic               hd_ready_q;
  logic               bist_start_q;
  logic               bist_inject_en_q;
  logic [5:0]         bist_inject_sel_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_valid_q      <= 1'b0;
      sch_valid_q      <= 1'b0;
      llr_valid_q      <= 1'b0;
      hd_ready_q       <= 1'b0;
      bist_start_q     <= 1'b0;
      bist_inject_en_q <= 1'b0;
    end else begin
      job_valid_q      <= job_valid;
      sch_valid_q      <= sch_valid;
      llr_valid_q      <= llr_valid;
      hd_ready_q       <= hd_ready;
      bist_start_q     <= bist_start;
      bist_inject_en_q <= bist_inject_en;
    end
  end

  always_ff @(posedge clk) begin
    job_bg_q          <= job_bg;
    job_words_q       <= job_words;
    job_lanes_q       <= job_lanes;
    job_rows_q        <= job_rows;
    job_offset_q      <= job_offset;
    job_iter_max_q    <= job_iter_max;
    job_sched_len_q   <= job_sched_len;
    sch_data_q        <= sch_data;
    llr_data_q        <= llr_data;
    bist_inject_sel_q <= bist_inject_sel;
  end

  // JOB STATE
  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DECODE,
    OUTPUT
  } state_t;

  state_t           state;
  logic             accept;
  logic             load_done;
  logic             decode_start;
  logic             decode_end;
  logic             hd_done;
  logic             sched_busy;
  logic [3:0]       words;
  logic [5:0]       lanes;
  logic [3:0]       offset;
  logic [5:0]       iter_max;
  logic [9:0]       sched_len;
  logic [6:0]       columns;
  logic [8:0]       hd_words;
  logic [LANES-1:0] lane_mask;

  // MEMORY BIST BUS
  logic             bist_en;
  logic             bist_ce;
  logic             bist_we;
  logic [7:0]       bist_addr;
  logic             bist_data;
  logic             bist_cmp;
  logic             bist_expect;
  logic             fifo_ce;
  logic             fifo_cmp;
  logic [37:0]      bist_flip;
  logic [37:0]      bist_err;

  // JOB CONTROL
  assign accept       = state == IDLE && job_valid_q;
  assign decode_start = state == LOAD && load_done && !sched_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state     <= IDLE;
      job_ready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          job_ready <= !accept;
          if (accept) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (decode_start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (decode_end) begin
            state <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (hd_done) begin
            state     <= IDLE;
            job_ready <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // JOB CONSTANTS
  always_ff @(posedge clk) begin
    if (accept) begin
      words     <= job_words_q;
      lanes     <= job_lanes_q;
      offset    <= job_offset_q;
      iter_max  <= job_iter_max_q;
      sched_len <= job_sched_len_q;
      columns   <= (job_bg_q ? 7'd10 : 7'd22) + {1'b0, job_rows_q};
      hd_words  <= (job_bg_q ? 9'd10 : 9'd22) * {5'd0, job_words_q};
      for (int k = 0; k < LANES; k++) begin
        lane_mask[k] <= 6'(k) < job_lanes_q;
      end
    end
  end

  // COLUMN LOCATION TABLE
  logic       table_write;
  logic       table_clk;
  logic [6:0] location [COLUMNS];    // {bank, base}

  assign table_write = state == LOAD && sch_valid_q;

  clock_gate u_table_gate (
    .clk(clk),
    .enable(table_write),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    location[sch_data_q[6:0]] <= {sch_data_q[17:16], sch_data_q[22:18]};
  end

  // The last entry is written in the cycle in which the walk below preloads columns 0 to 2 for the first LLR word,
  // so the preload takes a location that is being written from the entry itself.
  logic [6:0] located [3];

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      located[column] = (table_write && sch_data_q[6:0] == 7'(column)) ? {sch_data_q[17:16], sch_data_q[22:18]}
                                                                         : location[column];
    end
  end

  // COLUMN WALK
  logic       walk_run;
  logic       walk_step;
  logic       walk_last_word;
  logic [6:0] walk_column;
  logic [3:0] walk_word;
  logic [1:0] walk_bank;
  logic [7:0] walk_addr;
  logic [1:0] following_bank;
  logic [7:0] following_addr;
  logic [6:0] ahead;                 // location of the column after the following one
  logic [6:0] ahead_column;
  logic       hd_read;

  // Until its first step the walk stays on column 0 and keeps reloading its first three
  // columns, so that it can serve a word in the first cycle of loading or output.
  assign walk_run       = (state == LOAD || state == OUTPUT) && (walk_step || walk_column != 7'd0 || walk_word != 4'd0);
  assign walk_step      = (state == LOAD && llr_valid_q) || hd_read;
  assign walk_last_word = walk_word == words - 4'd1;
  assign ahead_column   = walk_column + 7'd3;

  always_ff @(posedge clk) begin
    if (!walk_run) begin
      walk_column    <= '0;
      walk_word      <= '0;
      walk_bank      <= located[0][6:5];
      walk_addr      <= 8'(located[0][4:0] * words);
      following_bank <= located[1][6:5];
      following_addr <= 8'(located[1][4:0] * words);
      ahead          <= located[2];
    end else if (walk_step) begin
      if (walk_last_word) begin
        walk_column    <= walk_column + 7'd1;
        walk_word      <= '0;
        walk_bank      <= following_bank;
        walk_addr      <= following_addr;
        following_bank <= ahead[6:5];
        following_addr <= 8'(ahead[4:0] * words);
        ahead          <= (ahead_column < 7'(COLUMNS)) ? location[ahead_column] : 7'd0;
      end else begin
        walk_word <= walk_word + 4'd1;
        walk_addr <= walk_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || accept) begin
      load_done <= 1'b0;
    end else if (state == LOAD && llr_valid_q && walk_last_word && walk_column == columns - 7'd1) begin
      load_done <= 1'b1;
    end
  end

  // CHANNEL LLR CLIP
  logic [8*LANES-1:0] channel;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [7:0] value;
      value = llr_data_q[8*k +: 8];
      if (!lane_mask[k]) begin
        channel[8*k +: 8] = 8'd0;
      end else if (!value[7] && value[6:4] != 3'b000) begin
        channel[8*k +: 8] = 8'd15;
      end else if (value[7] && (value[6:4] != 3'b111 || value[3:0] == 4'd0)) begin
        channel[8*k +: 8] = 8'hF1;   // -15
      end else begin
        channel[8*k +: 8] = value;
      end
    end
  end

  // SCHEDULE
  logic        sched_read;
  logic [8:0]  sched_index;
  logic [19:0] sched_entry;

  sched_mem u_sched_mem (
    .clk(clk),
    .rst_n(reset_n),
    .words(words),
    .load_start(accept),
    .load_valid(state == LOAD && sch_valid_q),
    .load_entry(sch_data_q),
    .load_busy(sched_busy),
    .read_valid(sched_read),
    .read_index(sched_index),
    .read_entry(sched_entry),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_flip(bist_flip[37:36]),
    .bist_err(bist_err[37:36])
  );

  // SEQUENCER
  logic                  seq_read_valid;
  logic [1:0]            seq_read_bank;
  logic [7:0]            seq_read_addr;
  logic                  message_read;
  logic [9:0]            message_read_addr;
  logic [5:0]            message_read_offset;
  logic                  message_read_two_word;
  logic                  message_write;
  logic [9:0]            message_write_addr;
  logic [5:0]            message_write_offset;
  logic                  message_write_two_word;
  logic                  shift_valid;
  logic [SHIFT_BITS-1:0] forward_down;
  logic [SHIFT_BITS:0]   forward_up;
  logic [4:0]            decode_pos;
  logic                  decode_zero;
  logic                  subtract_valid;
  logic                  update_valid;
  logic                  update_first;
  logic [4:0]            update_pos;
  logic                  final_load;
  logic                  final_tag;
  logic                  select_valid;
  logic [4:0]            select_pos;
  logic                  delay_valid;
  logic                  add_valid;
  logic                  add_tag;
  logic [SHIFT_BITS-1:0] inverse_down;
  logic [SHIFT_BITS:0]   inverse_up;
  logic                  seq_write_valid;
  logic [1:0]            seq_write_bank;
  logic [7:0]            seq_write_addr;
  logic                  iteration_end;
  logic                  iteration_tag;

  layer_seq #(
    .LANES(LANES)
  ) u_layer_seq (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .words(words),
    .lanes(lanes),
    .sched_len(sched_len),
    .iter_max(iter_max),
    .start(decode_start),
    .flush(decode_end),
    .sched_read(sched_read),
    .sched_index(sched_index),
    .sched_entry(sched_entry),
    .read_valid(seq_read_valid),
    .read_bank(seq_read_bank),
    .read_addr(seq_read_addr),
    .message_read(message_read),
    .message_read_addr(message_read_addr),
    .message_read_offset(message_read_offset),
    .message_read_two_word(message_read_two_word),
    .message_write(message_write),
    .message_write_addr(message_write_addr),
    .message_write_offset(message_write_offset),
    .message_write_two_word(message_write_two_word),
    .shift_valid(shift_valid),
    .forward_down(forward_down),
    .forward_up(forward_up),
    .decode_pos(decode_pos),
    .decode_zero(decode_zero),
    .subtract_valid(subtract_valid),
    .update_valid(update_valid),
    .update_first(update_first),
    .update_pos(update_pos),
    .final_load(final_load),
    .final_tag(final_tag),
    .select_valid(select_valid),
    .select_pos(select_pos),
    .delay_valid(delay_valid),
    .add_valid(add_valid),
    .add_tag(add_tag),
    .inverse_down(inverse_down),
    .inverse_up(inverse_up),
    .write_valid(seq_write_valid),
    .write_bank(seq_write_bank),
    .write_addr(seq_write_addr),
    .iteration_end(iteration_end),
    .iteration_tag(iteration_tag)
  );

  // POSTERIOR MEMORY
  logic               llr_read_valid;
  logic [1:0]         llr_read_bank;
  logic [7:0]         llr_read_addr;
  logic               llr_write_valid;
  logic [1:0]         llr_write_bank;
  logic [7:0]         llr_write_addr;
  logic [8*LANES-1:0] llr_write_data;
  logic [8*LANES-1:0] posterior_read;
  logic [8*LANES-1:0] posterior_new;
  logic [8*LANES-1:0] posterior_back;

  assign llr_read_valid  = seq_read_valid || hd_read;
  assign llr_read_bank   = hd_read ? walk_bank : seq_read_bank;
  assign llr_read_addr   = hd_read ? walk_addr : seq_read_addr;
  assign llr_write_valid = (state == LOAD && llr_valid_q) || seq_write_valid;
  assign llr_write_bank  = state == LOAD ? walk_bank : seq_write_bank;
  assign llr_write_addr  = state == LOAD ? walk_addr : seq_write_addr;
  assign llr_write_data  = state == LOAD ? channel : posterior_back;

  llr_mem #(
    .LANES(LANES)
  ) u_llr_mem (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .read_valid(llr_read_valid),
    .read_bank(llr_read_bank),
    .read_addr(llr_read_addr),
    .write_valid(llr_write_valid),
    .write_bank(llr_write_bank),
    .write_addr(llr_write_addr),
    .write_data(llr_write_data),
    .read_data(posterior_read),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_flip(bist_flip[7:0]),
    .bist_err(bist_err[7:0])
  );

  // FORWARD SHIFT
  logic [8*LANES-1:0] aligned;

  shifter #(
    .LANES(LANES)
  ) u_forward_shift (
    .data_in(posterior_read),
    .down(forward_down),
    .up(forward_up),
    .lane_mask(lane_mask),
    .data_out(aligned)
  );

  // CHECK MESSAGES
  logic [32*LANES-1:0] message_a;
  logic [3*LANES-1:0]  message_b;
  logic [35*LANES-1:0] final_message;

  cm_mem #(
    .LANES(LANES)
  ) u_cm_mem (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .read_valid(message_read),
    .read_addr(message_read_addr),
    .read_two_word(message_read_two_word),
    .read_offset(message_read_offset),
    .write_valid(message_write),
    .write_addr(message_write_addr),
    .write_two_word(message_write_two_word),
    .write_offset(message_write_offset),
    .write_message(final_message),
    .read_word_a(message_a),
    .read_word_b(message_b),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_flip(bist_flip[31:8]),
    .bist_err(bist_err[31:8])
  );

  // CHECK-NODE LANES
  logic [8*LANES-1:0] variable_word;
  logic [LANES-1:0]   hard_read;
  logic [LANES-1:0]   row_parity;
  logic [6*LANES-1:0] check_message;

  cn_lanes #(
    .LANES(LANES)
  ) u_cn_lanes (
    .clk(clk),
    .scan_en(scan_en),
    .offset(offset),
    .lane_mask(lane_mask),
    .shift_valid(shift_valid),
    .aligned(aligned),
    .decode_pos(decode_pos),
    .decode_zero(decode_zero),
    .message_a(message_a),
    .message_b(message_b),
    .subtract_valid(subtract_valid),
    .variable_word(variable_word),
    .hard_read(hard_read),
    .update_valid(update_valid),
    .update_first(update_first),
    .update_pos(update_pos),
    .final_load(final_load),
    .row_parity(row_parity),
    .final_message(final_message),
    .select_valid(select_valid),
    .select_pos(select_pos),
    .delay_valid(delay_valid),
    .check_message(check_message)
  );

  // VARIABLE FIFO
  logic [8*LANES-1:0] variable_back;
  logic [LANES-1:0]   hard_back;

  vfifo #(
    .LANES(LANES)
  ) u_vfifo (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .flush(decode_end),
    .push(subtract_valid),
    .push_data(variable_word),
    .push_hard(hard_read),
    .pop(select_valid),
    .pop_data(variable_back),
    .pop_hard(hard_back),
    .bist_en(bist_en),
    .fifo_ce(fifo_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr[5:0]),
    .bist_data(bist_data),
    .fifo_cmp(fifo_cmp),
    .bist_expect(bist_expect),
    .bist_flip(bist_flip[35:32]),
    .bist_err(bist_err[35:32])
  );

  // VARIABLE-NODE UPDATE
  logic changed;

  vn_update #(
    .LANES(LANES)
  ) u_vn_update (
    .clk(clk),
    .scan_en(scan_en),
    .add_valid(add_valid),
    .variable_word(variable_back),
    .hard_read(hard_back),
    .check_message(check_message),
    .posterior(posterior_new),
    .changed(changed)
  );

  shifter #(
    .LANES(LANES)
  ) u_inverse_shift (
    .data_in(posterior_new),
    .down(inverse_down),
    .up(inverse_up),
    .lane_mask(lane_mask),
    .data_out(posterior_back)
  );

  // ITERATION CONTROL
  logic       clean;
  logic       stop;
  logic       iteration_continue;
  logic [5:0] iterations_done;
  logic [5:0] iteration_count;

  assign iteration_count    = iterations_done + 6'd1;
  assign stop               = clean || iteration_count == iter_max;
  assign iteration_continue = iteration_end && !stop;

  syndrome #(
    .LANES(LANES)
  ) u_syndrome (
    .clk(clk),
    .rst_n(reset_n),
    .clear(decode_start || decode_end),
    .row_valid(final_load),
    .row_tag(final_tag),
    .row_parity(row_parity),
    .change_valid(changed),
    .change_tag(add_tag),
    .release_valid(iteration_continue),
    .release_tag(iteration_tag),
    .query_tag(iteration_tag),
    .clean(clean)
  );

  // The next iteration is already issuing when an iteration ends. A stop flushes it in the
  // cycle of the ending iteration's last write-back, which the degree-drop rule keeps ahead
  // of the first write-back of the next one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_end      <= 1'b0;
      iterations_done <= '0;
      hd_iterations   <= '0;
      hd_parity_ok    <= 1'b0;
    end else begin
      decode_end <= state == DECODE && iteration_end && stop;
      if (decode_start) begin
        iterations_done <= '0;
      end else if (iteration_end) begin
        iterations_done <= iteration_count;
      end
      if (state == DECODE && iteration_end && stop) begin
        hd_iterations <= iteration_count;
        hd_parity_ok  <= clean;
      end
    end
  end

  // HARD-DECISION OUTPUT
  hd_out #(
    .LANES(LANES)
  ) u_hd_out (
    .clk(clk),
    .rst_n(reset_n),
    .start(decode_end),
    .word_count(hd_words),
    .read_request(hd_read),
    .read_data(posterior_read),
    .hd_ready(hd_ready_q),
    .hd_valid(hd_valid),
    .hd_data(hd_data),
    .hd_last(hd_last),
    .done(hd_done)
  );

  // MEMORY BIST
  core_bist u_bist (
    .clk(clk),
    .rst_n(reset_n),
    .start(bist_start_q),
    .inject_en(bist_inject_en_q),
    .inject_sel(bist_inject_sel_q),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .fifo_ce(fifo_ce),
    .fifo_cmp(fifo_cmp),
    .bist_flip(bist_flip),
    .bist_err(bist_err),
    .done(bist_done),
    .fail(bist_fail)
  );

endmodule
