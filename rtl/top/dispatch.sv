// Sends each staged block to an idle core with its job header, schedule and corner-turned LLR words.
module dispatch (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                head_ready,
  input  logic [15:0]         head_tag,
  input  logic [2:0]          head_slot,
  input  logic                head_crc24,
  input  logic [13:0]         head_kprime,
  output logic                record_pop,
  output logic                read_valid,
  output logic [9:0]          read_addr,
  input  logic                read_grant,
  input  logic                read_data_valid,
  input  logic [255:0]        read_data,
  output logic [10:0]         read_ptr,

  output logic [2:0]          lookup_slot,
  input  logic                slot_bg,
  input  logic [8:0]          slot_zc,
  input  logic [3:0]          slot_words,
  input  logic [5:0]          slot_lanes,
  input  logic [5:0]          slot_rows,
  input  logic [3:0]          slot_offset,
  input  logic [5:0]          slot_iter_max,
  input  logic [9:0]          slot_sched_len,

  output logic                sched_read_valid,
  output logic [2:0]          sched_read_slot,
  output logic [8:0]          sched_read_index,
  input  logic                sched_data_valid,
  input  logic [31:0]         sched_data,
  input  logic                sched_corrected,
  input  logic                sched_failed,

  output logic                job_done,
  output logic [2:0]          job_done_slot,
  input  logic                rewrite,
  input  logic [2:0]          rewrite_slot,
  input  logic                bist_complete,
  output logic                cores_idle,

  output logic [3:0][15:0]    core_tag,
  output logic [3:0][13:0]    core_kprime,
  output logic [3:0]          core_crc24,
  output logic [3:0]          core_ecc_corrected,
  output logic [3:0]          core_ecc_failed,
  output logic [3:0][8:0]     core_zc,
  output logic [3:0][3:0]     core_words,

  output logic [3:0]          job_valid,
  input  logic [3:0]          job_ready,
  output logic                job_bg,
  output logic [8:0]          job_zc,
  output logic [3:0]          job_words,
  output logic [5:0]          job_lanes,
  output logic [5:0]          job_rows,
  output logic [3:0]          job_offset,
  output logic [5:0]          job_iter_max,
  output logic [9:0]          job_sched_len,
  output logic                job_sched_load,
  output logic [3:0]          sch_valid,
  output logic [31:0]         sch_data,
  output logic [3:0]          llr_valid,
  output logic [255:0]        llr_data,

  input  logic                core_bist_start,
  input  logic [3:0]          core_inject_en,
  input  logic [5:0]          core_inject_sel,
  output logic [3:0]          bist_start,
  output logic [3:0]          bist_inject_en,
  output logic [5:0]          bist_inject_sel,
  input  logic [3:0]          bist_done,
  input  logic [151:0]        bist_fail,
  output logic [3:0]          core_bist_done,
  output logic [151:0]        core_bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    PREPARE,
    START,
    SCHEDULE,
    LOAD,
    EMIT,
    FINISH
  } state_t;

  state_t      state;
  logic [1:0]  core;
  logic [3:0]  job_ready_q;
  logic [3:0]  busy;
  logic [3:0]  idle;
  logic [1:0]  first_idle;
  logic [3:0]  record_valid;
  logic [2:0]  record_slot [4];
  logic [6:0]  columns;
  logic [3:0]  beats_per_column;
  logic [11:0] word_select;      // one-hot of W
  logic [31:0] lane_enable;
  logic [9:0]  sched_issue;
  logic [9:0]  sched_return;
  logic [3:0]  beat_issue;
  logic [3:0]  beat_return;
  logic [3:0]  word_count;
  logic [6:0]  column_count;
  logic        last_word;
  logic        last_column;

  // CORE CHOICE
  assign idle = job_ready_q & ~busy;

  always_comb begin
    first_idle = 2'd3;
    for (int c = 3; c >= 0; c--) begin
      if (idle[c]) begin
        first_idle = 2'(c);
      end
    end
  end

  // SEQUENCE
  assign last_word   = (word_count == job_words - 4'd1);
  assign last_column = (column_count == columns - 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (head_ready && (idle != 4'd0)) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          state <= PREPARE;
        end
        PREPARE: begin
          state <= START;
        end
        START: begin
          if (job_sched_load) begin
            state <= SCHEDULE;
          end else begin
            state <= LOAD;
          end
        end
        SCHEDULE: begin
          if (sched_return == job_sched_len) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (beat_return == beats_per_column) begin
            state <= EMIT;
          end
        end
        EMIT: begin
          if (last_word && last_column) begin
            state <= FINISH;
          end else if (last_word) begin
            state <= LOAD;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      core <= first_idle;
    end
  end

  assign record_pop    = (state == FINISH);
  assign job_done      = (state == FINISH);
  assign job_done_slot = head_slot;
  assign lookup_slot   = head_slot;

  // JOB HEADER
  always_ff @(posedge clk) begin
    if (state == FETCH) begin
      job_bg        <= slot_bg;
      job_zc        <= slot_zc;
      job_words     <= slot_words;
      job_lanes     <= slot_lanes;
      job_rows      <= slot_rows;
      job_offset    <= slot_offset;
      job_iter_max  <= slot_iter_max;
      job_sched_len <= slot_sched_len;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      columns          <= (job_bg ? 7'd10 : 7'd22) + {1'b0, job_rows};
      beats_per_column <= 4'((job_zc + 9'd31) >> 5);
      job_sched_load   <= !(record_valid[core] && (record_slot[core] == head_slot));
      for (int w = 1; w <= 12; w++) begin
        word_select[w-1] <= (job_words == 4'(w));
      end
      for (int k = 0; k < 32; k++) begin
        lane_enable[k] <= (6'(k) < job_lanes);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        job_valid[c] <= (state == START) && (core == 2'(c));
      end
    end
  end

  // CORE STATE
  // Busy covers the cycles until the core's own job_ready has fallen and come back through the port registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ready_q <= 4'd0;
      busy        <= 4'd0;
      cores_idle  <= 1'b0;
    end else begin
      job_ready_q <= job_ready;
      for (int c = 0; c < 4; c++) begin
        if ((state == START) && (core == 2'(c))) begin
          busy[c] <= 1'b1;
        end else if (!job_ready_q[c]) begin
          busy[c] <= 1'b0;
        end
      end
      cores_idle <= (state == IDLE) && (job_ready_q == 4'hf) && (busy == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n || bist_complete) begin
        record_valid[c] <= 1'b0;
      end else if ((state == START) && (core == 2'(c)) && job_sched_load) begin
        record_valid[c] <= 1'b1;
      end else if ((state == SCHEDULE) && (core == 2'(c)) && (sched_return == job_sched_len) && core_ecc_failed[c]) begin
        record_valid[c] <= 1'b0;
      end else if (rewrite && (record_slot[c] == rewrite_slot)) begin
        record_valid[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if ((state == START) && (core == 2'(c))) begin
        record_slot[c] <= head_slot;
      end
    end
  end

  // EGRESS RECORDS
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if ((state == START) && (core == 2'(c))) begin
        core_tag[c]           <= head_tag;
        core_kprime[c]        <= head_kprime;
        core_crc24[c]         <= head_crc24;
        core_zc[c]            <= job_zc;
        core_words[c]         <= job_words;
        core_ecc_corrected[c] <= 1'b0;
        core_ecc_failed[c]    <= 1'b0;
      end else if (sched_data_valid && (core == 2'(c))) begin
        core_ecc_corrected[c] <= core_ecc_corrected[c] | sched_corrected;
        core_ecc_failed[c]    <= core_ecc_failed[c] | sched_failed;
      end
    end
  end

  // SCHEDULE STREAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_read_valid <= 1'b0;
    end else begin
      sched_read_valid <= (state == SCHEDULE) && (sched_issue != job_sched_len);
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      sched_issue  <= 10'd0;
      sched_return <= 10'd0;
    end else begin
      if ((state == SCHEDULE) && (sched_issue != job_sched_len)) begin
        sched_issue <= sched_issue + 10'd1;
      end
      if (sched_data_valid) begin
        sched_return <= sched_return + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sched_read_slot  <= head_slot;
    sched_read_index <= sched_issue[8:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_valid <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        sch_valid[c] <= sched_data_valid && (core == 2'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    sch_data <= sched_data;
  end

  // STAGING READS
  assign read_valid = (state == LOAD) && (beat_issue != beats_per_column);
  assign read_addr  = read_ptr[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= 11'd0;
    end else if (read_grant) begin
      read_ptr <= read_ptr + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == START) || (state == EMIT)) begin
      beat_issue  <= 4'd0;
      beat_return <= 4'd0;
    end else begin
      if (read_grant) begin
        beat_issue <= beat_issue + 4'd1;
      end
      if (read_data_valid) begin
        beat_return <= beat_return + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      word_count   <= 4'd0;
      column_count <= 7'd0;
    end else if (state == EMIT) begin
      word_count <= last_word ? 4'd0 : word_count + 4'd1;
      if (last_word) begin
        column_count <= column_count + 7'd1;
      end
    end
  end

  // CORNER TURN
  // LLR i of the column sits at byte i of the buffer. Each emitted word shifts the buffer down by
  // one LLR, so lane k always reads byte k x W and word w reads LLR w + k x W.
  logic [3071:0] buffer;
  logic [3071:0] buffer_shifted;
  logic [11:0]   row_enable;
  logic [11:0]   row_clk;
  logic [255:0]  lane_word;
  logic          shift;

  assign shift = (state == EMIT);

  assign buffer_shifted = {8'd0, buffer[3071:8]};

  for (genvar r = 0; r < 12; r++) begin : g_row
    assign row_enable[r] = shift || (read_data_valid && (beat_return == 4'(r)));

    clock_gate u_row_gate (
      .clk(clk),
      .enable(row_enable[r]),
      .test_enable(scan_en),
      .gated_clk(row_clk[r])
    );

    logic [255:0] row_q;

    always_ff @(posedge row_clk[r]) begin
      row_q <= shift ? buffer_shifted[256*r +: 256] : read_data;
    end

    assign buffer[256*r +: 256] = row_q;
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      lane_word[8*k +: 8] = 8'd0;
      for (int w = 1; w <= 12; w++) begin
        if (k * w < 384) begin
          lane_word[8*k +: 8] = lane_word[8*k +: 8] | ({8{word_select[w-1]}} & buffer[8*k*w +: 8]);
        end
      end
      lane_word[8*k +: 8] = lane_word[8*k +: 8] & {8{lane_enable[k]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        llr_valid[c] <= shift && (core == 2'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    llr_data <= lane_word;
  end

  // CORE TEST PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start     <= 4'd0;
      bist_inject_en <= 4'd0;
      core_bist_done <= 4'd0;
    end else begin
      bist_start     <= {4{core_bist_start}};
      bist_inject_en <= core_inject_en;
      core_bist_done <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    bist_inject_sel <= core_inject_sel;
    core_bist_fail  <= bist_fail;
  end

endmodule
