// Parses the ingress stream into slot configurations and staged code blocks.
module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic [255:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         header_write,
  output logic [2:0]   header_slot,
  output logic         header_bg,
  output logic [8:0]   header_zc,
  output logic [3:0]   header_words,
  output logic [5:0]   header_lanes,
  output logic [5:0]   header_rows,
  output logic [3:0]   header_offset,
  output logic [5:0]   header_iter_max,
  output logic [9:0]   header_sched_len,
  output logic [2:0]   lookup_slot,
  input  logic         lookup_bg,
  input  logic [8:0]   lookup_zc,
  input  logic [5:0]   lookup_rows,

  output logic         entry_valid,
  output logic [2:0]   entry_slot,
  output logic [8:0]   entry_index,
  output logic [31:0]  entry_data,
  input  logic         entry_ready,

  output logic         stage_write,
  output logic [9:0]   stage_addr,
  output logic [255:0] stage_data,
  input  logic [10:0]  read_ptr,

  output logic         record_open,
  output logic [15:0]  record_tag,
  output logic [2:0]   record_slot,
  output logic         record_crc24,
  output logic [13:0]  record_kprime,
  output logic         record_commit,
  output logic         record_cancel,
  input  logic         records_full,

  input  logic         job_done,
  input  logic [2:0]   job_done_slot,
  output logic         rewrite,
  output logic [2:0]   rewrite_slot,

  output logic         report_valid,
  output logic [15:0]  report_tag,
  output logic [2:0]   report_code,
  input  logic         report_taken,

  input  logic         ingress_hold,
  input  logic         bist_complete,
  output logic         ingress_idle
);

  typedef enum logic [2:0] {
    IDLE,
    HEAD,
    CONFIG_BODY,
    CONFIG_FINISH,
    LLR_BODY,
    DISCARD
  } state_t;

  // PORT REGISTERS
  logic         port_valid;
  logic         port_taken;
  logic [255:0] port_data;
  logic [1:0]   port_user;
  logic         port_last;
  logic         ready_q;
  logic         ready_next;
  logic         ready_if_room;   // ready_next for a beat that staging must take

  // PARSER STATE
  state_t       state;
  state_t       state_next;
  logic [48:0]  head_q;
  logic         head_config;
  logic         head_last;
  logic         head_taken;
  logic [2:0]   discard_code;
  logic [2:0]   discard_code_next;
  logic [9:0]   body_left;
  logic [6:0]   config_left;
  logic [9:0]   config_entries_left;
  logic [2:0]   config_slot;
  logic [10:0]  write_ptr;
  logic [10:0]  record_start;
  logic [7:0]   slot_valid;
  logic [1:0]   job_count [8];

  // HEADER CHECKS
  logic         fields_ok;
  logic [9:0]   lanes_by_words;
  logic         config_ok;
  logic [6:0]   config_beats;
  logic         slot_ok;
  logic         slot_bg;
  logic [8:0]   slot_zc;
  logic [13:0]  kprime_max;
  logic [6:0]   columns;
  logic [3:0]   beats_per_column;
  logic [9:0]   body_beats;
  logic [2:0]   llr_code;
  logic         head_settled;   // HEAD in the previous cycle too
  logic         complete_q;
  logic         checks_fresh;
  logic         can_go;
  logic         port_can_go;
  logic         head_go;
  logic         head_go_next;

  // ACTIONS
  logic         capture;
  logic         capture_taken;
  logic         act_config;
  logic         open_now;
  logic         commit_now;
  logic         cancel_now;
  logic         config_start;
  logic         config_load;
  logic         validate_now;
  logic         header_write_now;
  logic         post_report;
  logic [2:0]   post_code;
  logic         presented;
  logic         junk;
  logic         stop;
  logic         llr_taken;
  logic [10:0]  staged_beats;
  logic         space_ok;

  // STAGE ONE
  logic         beat_clk;
  logic         beat_load;
  logic [255:0] beat_q;
  logic         beat_write_q;
  logic [9:0]   beat_addr_q;
  logic [3:0]   entries_left;
  logic [2:0]   entry_select;
  logic [5:0]   entry_beat;
  logic         entry_valid_q;
  logic         entry_advance;

  // PORT REGISTERS
  assign s_axis_tready = ready_q & port_rst_n;

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_user <= s_axis_tuser;
    port_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid;
      port_taken <= s_axis_tvalid & s_axis_tready;
      ready_q    <= (ready_next | (ready_if_room & space_ok)) & ~stop;
    end
  end

  // A beat that was not taken stays on the bus, so its register copy can be read before tready rises.
  assign presented = port_valid & ~port_taken & ~ready_q;
  assign junk      = port_valid & ~port_user[1] & ~(port_taken & port_last);

  // ready_next cannot see the beat that the current edge takes, so the pins lower tready after a tlast, and after a
  // header that comes outside a packet. The next header is then checked before it is taken, and the body of one that
  // was taken unchecked waits for its checks.
  assign stop = s_axis_tvalid & ready_q & (s_axis_tlast | (s_axis_tuser[1] & ((state == IDLE) | (state == DISCARD))));

  // HEADER CHECKS
  // The first stage reads the header, and the settings of its slot, while the port register holds it, so both stages
  // hold the results two cycles after the capture. Only slot_ok can change while the header waits.
  assign lookup_slot = port_data[18:16];

  always_ff @(posedge clk) begin
    if (capture) begin
      fields_ok        <= (port_data[12:4] >= 9'd2) && (port_data[12:4] <= 9'd384)
                          && (port_data[16:13] != 4'd0) && (port_data[16:13] <= 4'd12)
                          && (port_data[22:17] != 6'd0) && (port_data[22:17] <= 6'd32)
                          && (port_data[28:23] != 6'd0) && (port_data[28:23] <= (port_data[3] ? 6'd42 : 6'd46))
                          && (port_data[38:33] != 6'd0)
                          && (port_data[48:39] != 10'd0) && (port_data[48:39] <= 10'd512);
      lanes_by_words   <= {4'd0, port_data[22:17]} * {6'd0, port_data[16:13]};
      config_beats     <= 7'((port_data[48:39] + 10'd7) >> 3);
      slot_bg          <= lookup_bg;
      slot_zc          <= lookup_zc;
      columns          <= (lookup_bg ? 7'd10 : 7'd22) + {1'b0, lookup_rows};
      beats_per_column <= 4'((lookup_zc + 9'd31) >> 5);
    end
  end

  always_ff @(posedge clk) begin
    slot_ok <= slot_valid[capture ? port_data[18:16] : head_q[18:16]] && !bist_complete;
  end

  // kb x Zc as three shifted terms, which map to a shallower tree than a product
  assign kprime_max = (slot_bg ? {2'd0, slot_zc, 3'd0} : {1'd0, slot_zc, 4'd0})
                      + (slot_bg ? 14'd0 : {3'd0, slot_zc, 2'd0})
                      + {4'd0, slot_zc, 1'd0};

  always_ff @(posedge clk) begin
    config_ok  <= fields_ok && (lanes_by_words == {1'b0, head_q[12:4]});
    body_beats <= {3'd0, columns} * {6'd0, beats_per_column};
    if (!slot_ok) begin
      llr_code <= 3'd1;
    end else if ((head_q[33:20] == 14'd0) || (head_q[33:20] > kprime_max)) begin
      llr_code <= 3'd2;
    end else begin
      llr_code <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_settled <= 1'b0;
      complete_q   <= 1'b0;
      head_go      <= 1'b0;
    end else begin
      head_settled <= (state == HEAD);
      complete_q   <= bist_complete;
      head_go      <= head_go_next;
    end
  end

  // BIST completion clears every slot, so llr_code is stale in that cycle and the next.
  assign checks_fresh = !bist_complete && !complete_q;

  // Only a valid LLR packet needs a free record, so with both records in use the header waits for llr_code.
  always_comb begin
    can_go = !ingress_hold && !report_valid;
    if (head_config) begin
      can_go = can_go && (job_count[head_q[2:0]] == 2'd0) && (entries_left == 4'd0) && !entry_valid_q;
    end else begin
      can_go = can_go && (!records_full || (head_settled && checks_fresh && (llr_code != 3'd0)));
    end
  end

  // The same conditions on a header in the port register, which raise tready in the cycle that captures it
  always_comb begin
    port_can_go = !ingress_hold && !report_valid;
    if (port_user[0]) begin
      port_can_go = port_can_go && (job_count[port_data[2:0]] == 2'd0) && (entries_left == 4'd0) && !entry_valid_q;
    end else begin
      port_can_go = port_can_go && !records_full;
    end
  end

  // STAGING SPACE
  assign staged_beats = write_ptr + {10'd0, port_taken} + {10'd0, ready_q} - read_ptr;
  assign space_ok     = (staged_beats < 11'd1024);

  // PARSER
  always_comb begin
    state_next        = state;
    ready_next        = 1'b0;
    ready_if_room     = 1'b0;
    capture           = 1'b0;
    capture_taken     = 1'b0;
    act_config        = 1'b0;
    open_now          = 1'b0;
    commit_now        = 1'b0;
    cancel_now        = 1'b0;
    config_start      = 1'b0;
    config_load       = 1'b0;
    validate_now      = 1'b0;
    header_write_now  = 1'b0;
    post_report       = 1'b0;
    post_code         = discard_code;
    discard_code_next = discard_code;
    llr_taken         = 1'b0;
    head_go_next      = 1'b0;

    case (state)
      IDLE: begin
        if (port_taken && port_user[1]) begin
          capture       = 1'b1;
          capture_taken = 1'b1;
          state_next    = HEAD;
        end else if (presented && port_user[1]) begin
          capture    = 1'b1;
          state_next = HEAD;
          ready_next = port_can_go;
        end else begin
          ready_next = junk && !ingress_hold && !report_valid;
        end
      end

      // A waiting header is taken at the second edge after the decision and handled in the cycle after that edge. A
      // header that was taken unchecked is handled in the cycle after the decision, whose closing edge takes its first
      // body beat.
      HEAD: begin
        if (head_taken ? head_go : port_taken) begin
          if (head_config) begin
            act_config = 1'b1;
            if (head_last) begin
              state_next = IDLE;
            end else if (config_ok) begin
              header_write_now = 1'b1;
              config_start     = 1'b1;
              state_next       = CONFIG_BODY;
              ready_next       = !ingress_hold && !ready_q;
            end else begin
              discard_code_next = 3'd0;
              state_next        = DISCARD;
              ready_next        = !ingress_hold;
            end
          end else if (head_last) begin
            post_report = 1'b1;
            post_code   = (llr_code == 3'd0) ? 3'd2 : llr_code;
            state_next  = IDLE;
          end else if (llr_code != 3'd0) begin
            discard_code_next = llr_code;
            state_next        = DISCARD;
            ready_next        = !ingress_hold;
          end else begin
            open_now      = 1'b1;
            state_next    = LLR_BODY;
            ready_if_room = !ingress_hold;
          end
        end else if (head_taken) begin
          // A schedule beat can follow at once, since can_go waited for the entry path to empty.
          head_go_next  = can_go && checks_fresh;
          ready_next    = can_go && checks_fresh && !head_last && head_config;
          ready_if_room = can_go && checks_fresh && !head_last && !head_config;
        end else if (ready_q) begin
          ready_next    = !head_last && !ingress_hold && head_config;
          ready_if_room = !head_last && !ingress_hold && !head_config;
        end else begin
          ready_next = can_go;
        end
      end

      CONFIG_BODY: begin
        if (port_taken) begin
          config_load = 1'b1;
          if (port_last && (config_left == 7'd1)) begin
            state_next = CONFIG_FINISH;
          end else if (port_last) begin
            state_next = IDLE;
          end else if (config_left == 7'd1) begin
            discard_code_next = 3'd0;
            state_next        = DISCARD;
          end
        end else begin
          ready_next = !ingress_hold && !ready_q && (entries_left == 4'd0) && (config_left != 7'd0);
        end
      end

      CONFIG_FINISH: begin
        if ((entries_left == 4'd0) && !entry_valid_q) begin
          validate_now = 1'b1;
          state_next   = IDLE;
        end
      end

      LLR_BODY: begin
        ready_if_room = !ingress_hold;
        if (port_taken) begin
          llr_taken = 1'b1;
          if (port_last) begin
            ready_if_room = 1'b0;
            if (body_left == 10'd1) begin
              commit_now = 1'b1;
            end else begin
              cancel_now  = 1'b1;
              post_report = 1'b1;
              post_code   = 3'd2;
            end
            state_next = IDLE;
          end else if (body_left == 10'd1) begin
            cancel_now        = 1'b1;
            discard_code_next = 3'd2;
            state_next        = DISCARD;
          end
        end
      end

      // A first-beat mark ends the discarded packet as tlast does.
      DISCARD: begin
        if (port_taken && port_user[1]) begin
          post_report   = (discard_code != 3'd0);
          capture       = 1'b1;
          capture_taken = 1'b1;
          state_next    = HEAD;
        end else if (port_taken && port_last) begin
          post_report = (discard_code != 3'd0);
          state_next  = IDLE;
        end else if (presented && port_user[1]) begin
          post_report = (discard_code != 3'd0);
          capture     = 1'b1;
          state_next  = HEAD;
        end else begin
          ready_next = !ingress_hold;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      discard_code <= 3'd0;
      head_taken   <= 1'b0;
    end else begin
      state        <= state_next;
      discard_code <= discard_code_next;
      if (capture) begin
        head_taken <= capture_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      head_q      <= port_data[48:0];
      head_config <= port_user[0];
      head_last   <= port_last;
    end
  end

  // PACKET COUNTERS
  always_ff @(posedge clk) begin
    if (open_now) begin
      body_left <= body_beats;
    end else if (llr_taken) begin
      body_left <= body_left - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_left <= 7'd0;
    end else if (config_start) begin
      config_left <= config_beats;
    end else if (config_load) begin
      config_left <= config_left - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (config_start) begin
      config_slot         <= head_q[2:0];
      config_entries_left <= head_q[48:39];
    end else if (config_load) begin
      config_entries_left <= (config_entries_left > 10'd8) ? config_entries_left - 10'd8 : 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 11'd0;
    end else if (cancel_now) begin
      write_ptr <= record_start;
    end else if (llr_taken) begin
      write_ptr <= write_ptr + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_now) begin
      record_start <= write_ptr;
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n || bist_complete) begin
      slot_valid <= 8'd0;
    end else begin
      if (act_config) begin
        slot_valid[head_q[2:0]] <= 1'b0;
      end
      if (validate_now) begin
        slot_valid[config_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        job_count[s] <= 2'd0;
      end else begin
        job_count[s] <= job_count[s]
                        + {1'b0, open_now && (head_q[18:16] == 3'(s))}
                        - {1'b0, cancel_now && (head_q[18:16] == 3'(s))}
                        - {1'b0, job_done && (job_done_slot == 3'(s))};
      end
    end
  end

  // STAGE ONE
  assign beat_load = port_taken && ((state == LLR_BODY) || (state == CONFIG_BODY));

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= port_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_q <= 1'b0;
    end else begin
      beat_write_q <= llr_taken;
    end
  end

  always_ff @(posedge clk) begin
    beat_addr_q <= write_ptr[9:0];
  end

  assign stage_write = beat_write_q;
  assign stage_addr  = beat_addr_q;
  assign stage_data  = beat_q;

  // SCHEDULE ENTRIES
  assign entry_advance = (entries_left != 4'd0) && (!entry_valid_q || entry_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_left  <= 4'd0;
      entry_valid_q <= 1'b0;
    end else if (config_load) begin
      entries_left <= (config_entries_left > 10'd8) ? 4'd8 : config_entries_left[3:0];
      if (entry_ready) begin
        entry_valid_q <= 1'b0;
      end
    end else if (entry_advance) begin
      entries_left  <= entries_left - 4'd1;
      entry_valid_q <= 1'b1;
    end else if (entry_ready) begin
      entry_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_load) begin
      entry_select <= 3'd0;
      entry_beat   <= 6'(config_beats - config_left);
    end else if (entry_advance) begin
      entry_select <= entry_select + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_advance) begin
      entry_data  <= beat_q[32*entry_select +: 32];
      entry_index <= {entry_beat, entry_select};
    end
  end

  assign entry_valid = entry_valid_q;
  assign entry_slot  = config_slot;

  // SLOT HEADER WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write <= 1'b0;
      rewrite      <= 1'b0;
    end else begin
      header_write <= header_write_now;
      rewrite      <= act_config;
    end
  end

  assign header_slot      = head_q[2:0];
  assign header_bg        = head_q[3];
  assign header_zc        = head_q[12:4];
  assign header_words     = head_q[16:13];
  assign header_lanes     = head_q[22:17];
  assign header_rows      = head_q[28:23];
  assign header_offset    = head_q[32:29];
  assign header_iter_max  = head_q[38:33];
  assign header_sched_len = head_q[48:39];
  assign rewrite_slot     = head_q[2:0];

  // STAGED BLOCK RECORDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_open   <= 1'b0;
      record_commit <= 1'b0;
      record_cancel <= 1'b0;
    end else begin
      record_open   <= open_now;
      record_commit <= commit_now;
      record_cancel <= cancel_now;
    end
  end

  assign record_tag    = head_q[15:0];
  assign record_slot   = head_q[18:16];
  assign record_crc24  = head_q[19];
  assign record_kprime = head_q[33:20];

  // ERROR REPORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else if (post_report) begin
      report_valid <= 1'b1;
    end else if (report_taken) begin
      report_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (post_report) begin
      report_tag  <= head_q[15:0];
      report_code <= post_code;
    end
  end

  // IDLE FLAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_idle <= 1'b0;
    end else begin
      ingress_idle <= ((state == IDLE) || ((state == HEAD) && !head_taken))
                      && !ready_q && !port_taken && !beat_write_q
                      && (entries_left == 4'd0) && !entry_valid_q;
    end
  end

endmodule
