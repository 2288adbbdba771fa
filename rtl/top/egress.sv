// Collects hard decisions from the cores and sends each block with its status on the egress stream.
module egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  output logic [3:0]       hd_ready,
  input  logic [3:0]       hd_valid,
  input  logic [3:0][31:0] hd_data,
  input  logic [3:0]       hd_last,
  input  logic [3:0][5:0]  hd_iterations,
  input  logic [3:0]       hd_parity_ok,

  input  logic [3:0][15:0] core_tag,
  input  logic [3:0][13:0] core_kprime,
  input  logic [3:0]       core_crc24,
  input  logic [3:0]       core_ecc_corrected,
  input  logic [3:0]       core_ecc_failed,
  input  logic [3:0][8:0]  core_zc,
  input  logic [3:0][3:0]  core_words,

  input  logic             report_valid,
  input  logic [15:0]      report_tag,
  input  logic [2:0]       report_code,
  output logic             report_taken,
  output logic             egress_idle,

  output logic [63:0]      m_axis_tdata,
  output logic [1:0]       m_axis_tuser,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,

  input  logic             bist_en,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic [1:0]       bist_flip,
  input  logic             bist_cmp,
  input  logic             bist_expect,
  output logic [1:0]       bist_err
);

  // CRC-24B of 3GPP TS 38.212, section 5.1, bit 0 first
  function automatic logic [23:0] crc_update(input logic [23:0] crc, input logic [63:0] data);
    logic [23:0] state;
    logic        feedback;
    state = crc;
    for (int i = 0; i < 64; i++) begin
      feedback = state[23] ^ data[i];
      state    = {state[22:0], 1'b0} ^ ({24{feedback}} & 24'h800063);
    end
    return state;
  endfunction

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_RUN,
    FILL_FLUSH,
    FILL_WRITE,
    FILL_CHECK,
    FILL_STATUS
  } fill_state_t;

  // CORE PORT REGISTERS
  logic [3:0]       hd_valid_q;
  logic [3:0][31:0] hd_data_q;
  logic [3:0]       hd_last_q;
  logic [3:0][5:0]  hd_iterations_q;
  logic [3:0]       hd_parity_ok_q;
  logic [3:0]       ready_1;
  logic [3:0]       ready_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd_valid_q <= 4'd0;
      ready_1    <= 4'd0;
      ready_2    <= 4'd0;
    end else begin
      hd_valid_q <= hd_valid;
      ready_1    <= hd_ready;
      ready_2    <= ready_1;
    end
  end

  always_ff @(posedge clk) begin
    hd_data_q       <= hd_data;
    hd_last_q       <= hd_last;
    hd_iterations_q <= hd_iterations;
    hd_parity_ok_q  <= hd_parity_ok;
  end

  // REQUEST ORDER
  // Requesters 0 to 3 are the cores and 4 is the ingress error report. older[a][b] (a < b) says
  // that a asked first. Requests that arrive together keep index order.
  logic [4:0]  pending;
  logic [4:0]  waiting;
  logic [4:0]  arriving;
  logic [4:0]  eligible;
  logic [4:0]  claimed;
  logic [4:0]  winner;
  logic        older [5][5];
  logic [2:0]  winner_index;
  logic        any_winner;

  assign pending[3:0] = hd_valid_q & ~claimed[3:0];
  assign pending[4]   = report_valid & ~claimed[4];
  assign arriving     = pending & ~waiting;
  assign eligible     = pending & waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 5'd0;
    end else begin
      waiting <= pending;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        if ((b > a) && arriving[b]) begin
          older[a][b] <= 1'b1;
        end else if ((b > a) && arriving[a]) begin
          older[a][b] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      winner[i] = eligible[i];
      for (int j = 0; j < 5; j++) begin
        if (j < i) begin
          winner[i] = winner[i] && !(eligible[j] && older[j][i]);
        end else if (j > i) begin
          winner[i] = winner[i] && !(eligible[j] && !older[i][j]);
        end
      end
    end
  end

  always_comb begin
    winner_index = 3'd0;
    for (int i = 4; i >= 0; i--) begin
      if (winner[i]) begin
        winner_index = 3'(i);
      end
    end
  end

  assign any_winner = (winner != 5'd0);

  // FILL CONTROL
  fill_state_t fill_state;
  logic        fill_half;
  logic [1:0]  full;
  logic        grant;
  logic [1:0]  source;
  logic        take;
  logic        last_taken;
  logic [15:0] job_tag;
  logic        job_crc24;
  logic        job_ecc_corrected;
  logic        job_ecc_failed;
  logic [8:0]  job_zc;
  logic [3:0]  job_words;
  logic [11:0] word_select;      // one-hot of W
  logic [5:0]  job_iterations;
  logic        job_parity_ok;
  logic        chunk_valid;
  logic        chunk_final;
  logic [30:0] half_status [2];
  logic [7:0]  half_words [2];
  logic        status_done;

  assign grant        = (fill_state == FILL_IDLE) && !full[fill_half] && any_winner;
  assign report_taken = grant && (winner_index == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_half  <= 1'b0;
      hd_ready   <= 4'd0;
      claimed    <= 5'd0;
      last_taken <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (grant && (winner_index == 3'(c))) begin
          claimed[c] <= 1'b1;
        end else if (!hd_ready[c] && !hd_valid_q[c]) begin
          claimed[c] <= 1'b0;
        end
      end
      if (report_taken) begin
        claimed[4] <= 1'b1;
      end else if (!report_valid) begin
        claimed[4] <= 1'b0;
      end

      case (fill_state)
        FILL_IDLE: begin
          if (report_taken) begin
            fill_half <= !fill_half;
          end else if (grant) begin
            hd_ready[winner_index[1:0]] <= 1'b1;
            last_taken                  <= 1'b0;
            fill_state                  <= FILL_RUN;
          end
        end
        FILL_RUN: begin
          if (take && hd_last_q[source]) begin
            hd_ready[source] <= 1'b0;
            last_taken       <= 1'b1;
          end
          if (chunk_valid && chunk_final) begin
            fill_state <= FILL_FLUSH;
          end
        end
        FILL_FLUSH: begin
          fill_state <= FILL_WRITE;
        end
        FILL_WRITE: begin
          fill_state <= FILL_CHECK;
        end
        FILL_CHECK: begin
          fill_state <= FILL_STATUS;
        end
        FILL_STATUS: begin
          fill_half  <= !fill_half;
          fill_state <= FILL_IDLE;
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      source            <= winner_index[1:0];
      job_tag           <= core_tag[winner_index[1:0]];
      job_crc24         <= core_crc24[winner_index[1:0]];
      job_ecc_corrected <= core_ecc_corrected[winner_index[1:0]];
      job_ecc_failed    <= core_ecc_failed[winner_index[1:0]];
      job_zc            <= core_zc[winner_index[1:0]];
      job_words         <= core_words[winner_index[1:0]];
      for (int w = 1; w <= 12; w++) begin
        word_select[w-1] <= (core_words[winner_index[1:0]] == 4'(w));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && hd_last_q[source]) begin
      job_iterations <= hd_iterations_q[source];
      job_parity_ok  <= hd_parity_ok_q[source];
    end
  end

  // WORD CAPTURE
  // A word crossed the core's pins when hd_valid met the core's registered copy of hd_ready,
  // which is hd_ready two cycles back as seen from these port registers.
  logic        word_valid;
  logic        word_last;
  logic [31:0] word_q;

  assign take = (fill_state == FILL_RUN) && !last_taken && hd_valid_q[source] && ready_2[source];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    word_q    <= hd_data_q[source];
    word_last <= hd_last_q[source];
  end

  // REVERSE CORNER TURN
  // Lane k of word w is bit w + k x W of the column. The chain shifts down one bit per word and
  // lane k enters at bit (k + 1) x W - 1, so after W words the column stands in natural order.
  logic [383:0] chain;
  logic [383:0] chain_next;
  logic [383:0] insert_here;
  logic [383:0] inserted;
  logic         chain_clk;
  logic [3:0]   word_index;
  logic         column_full;
  logic         column_final;

  for (genvar x = 0; x < 384; x++) begin : g_chain
    logic [11:0] entry_width;   // W values for which a lane enters here
    logic [11:0] lane_bit;

    for (genvar w = 1; w <= 12; w++) begin : g_width
      if (((x + 1) % w == 0) && ((x + 1) / w <= 32)) begin : g_entry
        assign entry_width[w-1] = 1'b1;
        assign lane_bit[w-1]    = word_q[(x + 1) / w - 1];
      end else begin : g_pass
        assign entry_width[w-1] = 1'b0;
        assign lane_bit[w-1]    = 1'b0;
      end
    end

    assign insert_here[x] = |(word_select & entry_width);
    assign inserted[x]    = |(word_select & lane_bit);
  end

  assign chain_next = (insert_here & inserted) | (~insert_here & {1'b0, chain[383:1]});

  clock_gate u_chain_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain <= chain_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index   <= 4'd0;
      column_full  <= 1'b0;
      column_final <= 1'b0;
    end else begin
      if (grant) begin
        word_index <= 4'd0;
      end else if (word_valid) begin
        word_index <= (word_index == job_words - 4'd1) ? 4'd0 : word_index + 4'd1;
      end
      column_full  <= word_valid && (word_index == job_words - 4'd1);
      column_final <= word_valid && word_last;
    end
  end

  // COLUMN DRAIN
  // A column leaves in 64-bit chunks, ceil(Zc / 64) of them, which never exceeds the W cycles
  // before the next column is complete because Zc <= 32 x W.
  logic [383:0] drain;
  logic         drain_clk;
  logic         draining;
  logic         drain_final;
  logic [8:0]   column_left;
  logic [8:0]   column_rest;
  logic [13:0]  bits_left;
  logic [6:0]   chunk_raw_bits;
  logic [6:0]   chunk_left_bits;
  logic [6:0]   chunk_use_bits;
  logic [63:0]  chunk_mask;
  logic [63:0]  chunk;
  logic [6:0]   chunk_bits;

  assign column_rest     = column_left - {2'd0, chunk_raw_bits};
  assign chunk_left_bits = (bits_left >= 14'd64) ? 7'd64 : bits_left[6:0];
  assign chunk_use_bits = (chunk_left_bits < chunk_raw_bits) ? chunk_left_bits : chunk_raw_bits;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      chunk_mask[i] = (7'(i) < chunk_raw_bits) && (7'(i) < chunk_left_bits);
    end
  end

  clock_gate u_drain_gate (
    .clk(clk),
    .enable(column_full || draining),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain <= column_full ? chain : {64'd0, drain[383:64]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      chunk_valid <= 1'b0;
      chunk_final <= 1'b0;
    end else begin
      if (column_full) begin
        draining <= 1'b1;
      end else if (column_left <= 9'd64) begin
        draining <= 1'b0;
      end
      chunk_valid <= draining;
      chunk_final <= draining && drain_final && (column_left <= 9'd64);
    end
  end

  always_ff @(posedge clk) begin
    if (column_full) begin
      column_left    <= job_zc;
      chunk_raw_bits <= (job_zc >= 9'd64) ? 7'd64 : job_zc[6:0];
      drain_final    <= column_final;
    end else if (draining) begin
      column_left    <= column_rest;
      chunk_raw_bits <= (column_rest >= 9'd64) ? 7'd64 : column_rest[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      bits_left <= core_kprime[winner_index[1:0]];
    end else if (draining) begin
      bits_left <= (bits_left > {7'd0, chunk_raw_bits}) ? bits_left - {7'd0, chunk_raw_bits} : 14'd0;
    end
  end

  always_ff @(posedge clk) begin
    chunk      <= drain[63:0] & chunk_mask;
    chunk_bits <= chunk_use_bits;
  end

  // PACKING
  logic [127:0] chunk_placed;
  logic [63:0]  merged;
  logic [6:0]   packed_bits;
  logic [63:0]  partial;
  logic [5:0]   partial_bits;
  logic         emit_valid;
  logic [63:0]  emit_word;

  assign chunk_placed = {64'd0, chunk} << partial_bits;
  assign merged       = partial | chunk_placed[63:0];
  assign packed_bits  = {1'b0, partial_bits} + chunk_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else if (fill_state == FILL_FLUSH) begin
      emit_valid <= (partial_bits != 6'd0);
    end else begin
      emit_valid <= chunk_valid && packed_bits[6];
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      partial      <= 64'd0;
      partial_bits <= 6'd0;
    end else if (fill_state == FILL_FLUSH) begin
      emit_word    <= partial;
      partial      <= 64'd0;
      partial_bits <= 6'd0;
    end else if (chunk_valid) begin
      emit_word    <= merged;
      partial      <= packed_bits[6] ? chunk_placed[127:64] : merged;
      partial_bits <= packed_bits[5:0];
    end
  end

  // WRITE AND CRC
  // The remainder is linear, so each word's own term is formed a cycle ahead and added to the
  // advanced state, which halves the XOR depth of the 64-bit step.
  logic [7:0]  write_count;
  logic [23:0] crc;
  logic [23:0] crc_term;
  logic        crc_term_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_term_valid <= 1'b0;
    end else begin
      crc_term_valid <= emit_valid;
    end
  end

  always_ff @(posedge clk) begin
    crc_term <= crc_update(24'd0, emit_word);
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      write_count <= 8'd0;
      crc         <= 24'd0;
    end else begin
      if (emit_valid) begin
        write_count <= write_count + 8'd1;
      end
      if (crc_term_valid) begin
        crc <= crc_update(crc, 64'd0) ^ crc_term;
      end
    end
  end

  // STATUS
  // A report needs no data, so it takes a half with no words and goes out as the status beat alone.
  assign status_done = (fill_state == FILL_STATUS);

  always_ff @(posedge clk) begin
    if (report_taken) begin
      half_status[fill_half] <= {1'b0, report_code, 2'd0, 6'd0, 3'd0, report_tag};
      half_words[fill_half]  <= 8'd0;
    end else if (status_done) begin
      half_status[fill_half] <= {job_ecc_corrected,
                                 job_ecc_failed ? 3'd3 : 3'd0,
                                 source,
                                 job_iterations,
                                 job_crc24 && (crc == 24'd0),
                                 job_crc24,
                                 job_parity_ok,
                                 job_tag};
      half_words[fill_half]  <= write_count;
    end
  end

  // PING-PONG BUFFER
  logic        drain_half;
  logic [7:0]  drain_index;
  logic        status_issued;
  logic        issue;
  logic        issue_status;
  logic        stage_1_valid;
  logic        stage_1_status;
  logic        stage_1_first;
  logic        stage_2_valid;
  logic        stage_2_status;
  logic        stage_2_first;
  logic [2:0]  fifo_count;
  logic [1:0]  half_ce;
  logic [1:0]  half_we;
  logic [7:0]  half_addr [2];
  logic [63:0] half_wdata;
  logic [63:0] half_rdata [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if ((report_taken || status_done) && (fill_half == 1'(h))) begin
          full[h] <= 1'b1;
        end else if (stage_2_valid && stage_2_status && (drain_half == 1'(h))) begin
          full[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_ce <= 2'b00;
      half_we <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (full[h]) begin
          half_ce[h] <= issue && !issue_status && (drain_half == 1'(h));
          half_we[h] <= 1'b0;
        end else begin
          half_ce[h] <= emit_valid && (fill_half == 1'(h));
          half_we[h] <= emit_valid && (fill_half == 1'(h));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_addr[h] <= full[h] ? drain_index : write_count;
    end
    half_wdata <= emit_word;
  end

  sram_sp #(.DEPTH(256), .WIDTH(64)) u_half0 (
    .clk(clk),
    .ce(half_ce[0]),
    .we(half_we[0]),
    .addr(half_addr[0]),
    .wdata(half_wdata),
    .rdata(half_rdata[0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_flip(bist_flip[0]),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_err(bist_err[0])
  );

  sram_sp #(.DEPTH(256), .WIDTH(64)) u_half1 (
    .clk(clk),
    .ce(half_ce[1]),
    .we(half_we[1]),
    .addr(half_addr[1]),
    .wdata(half_wdata),
    .rdata(half_rdata[1]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_flip(bist_flip[1]),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_err(bist_err[1])
  );

  // DRAIN ISSUE
  // A read is issued only when the FIFO has room for it and for every read still in flight.
  assign issue        = full[drain_half] && !status_issued
                        && ({1'b0, fifo_count} + {3'd0, stage_1_valid} + {3'd0, stage_2_valid} < 4'd4);
  assign issue_status = (drain_index == half_words[drain_half]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_half    <= 1'b0;
      drain_index   <= 8'd0;
      status_issued <= 1'b0;
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
    end else begin
      if (stage_2_valid && stage_2_status) begin
        drain_half    <= !drain_half;
        drain_index   <= 8'd0;
        status_issued <= 1'b0;
      end else if (issue) begin
        drain_index   <= drain_index + 8'd1;
        status_issued <= issue_status;
      end
      stage_1_valid <= issue;
      stage_2_valid <= stage_1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_1_status <= issue_status;
    stage_1_first  <= (drain_index == 8'd0);
    stage_2_status <= stage_1_status;
    stage_2_first  <= stage_1_first;
  end

  // OUTPUT FIFO
  logic [66:0] fifo [4];
  logic [66:0] fifo_in;
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic        push;
  logic        pop;
  logic [2:0]  count_after_push;
  logic [2:0]  count_after_pop;
  logic        out_valid;

  // The half is chosen ahead of the FIFO register; the macro's 218 ps clock-to-output leaves room for the mux.
  assign push    = stage_2_valid;
  assign fifo_in = stage_2_status
                   ? {stage_2_first, 1'b1, 1'b1, 33'd0, half_status[drain_half]}
                   : {stage_2_first, 1'b0, 1'b0, half_rdata[drain_half]};

  // The sink's tready loads the output register directly, because a registered copy would
  // arrive one cycle after the transfer that it has to advance.
  assign pop              = (fifo_count != 3'd0) && (!out_valid || m_axis_tready);
  assign count_after_push = fifo_count + {2'd0, push};
  assign count_after_pop  = count_after_push - 3'd1;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_write] <= fifo_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read  <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
      out_valid  <= 1'b0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= pop ? count_after_pop : count_after_push;
      if (pop) begin
        out_valid <= 1'b1;
      end else if (m_axis_tready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tuser <= 2'b00;
      m_axis_tlast <= 1'b0;
    end else if (pop) begin
      {m_axis_tuser, m_axis_tlast} <= fifo[fifo_read][66:64];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= fifo[fifo_read][63:0];
    end
  end

  assign m_axis_tvalid = out_valid & port_rst_n;

  // IDLE FLAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_idle <= 1'b0;
    end else begin
      egress_idle <= (fill_state == FILL_IDLE) && (full == 2'b00) && (fifo_count == 3'd0)
                     && !out_valid && !report_valid;
    end
  end

endmodule
