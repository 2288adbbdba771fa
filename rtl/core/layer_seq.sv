// Layer sequencer with schedule prefetch, out-of-order circulant issue and the write-back queue.
module layer_seq #(
  parameter int LANES = 32,
  localparam int SHIFT_BITS = $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            words,
  input  logic [5:0]            lanes,
  input  logic [9:0]            sched_len,
  input  logic [5:0]            iter_max,
  input  logic                  start,
  input  logic                  flush,

  // schedule memory
  output logic                  sched_read,
  output logic [8:0]            sched_index,
  input  logic [19:0]           sched_entry,      // third cycle after the request

  // posterior reads
  output logic                  read_valid,
  output logic [1:0]            read_bank,
  output logic [7:0]            read_addr,

  // check messages
  output logic                  message_read,
  output logic [9:0]            message_read_addr,
  output logic [5:0]            message_read_offset,
  output logic                  message_read_two_word,
  output logic                  message_write,
  output logic [9:0]            message_write_addr,
  output logic [5:0]            message_write_offset,
  output logic                  message_write_two_word,

  // forward datapath
  output logic                  shift_valid,
  output logic [SHIFT_BITS-1:0] forward_down,
  output logic [SHIFT_BITS:0]   forward_up,
  output logic [4:0]            decode_pos,
  output logic                  decode_zero,
  output logic                  subtract_valid,
  output logic                  update_valid,
  output logic                  update_first,
  output logic [4:0]            update_pos,
  output logic                  final_load,
  output logic                  final_tag,

  // write-back datapath
  output logic                  select_valid,
  output logic [4:0]            select_pos,
  output logic                  delay_valid,
  output logic                  add_valid,
  output logic                  add_tag,
  output logic [SHIFT_BITS-1:0] inverse_down,
  output logic [SHIFT_BITS:0]   inverse_up,
  output logic                  write_valid,
  output logic [1:0]            write_bank,
  output logic [7:0]            write_addr,
  output logic                  iteration_end,
  output logic                  iteration_tag
);

  localparam int SLOTS   = 19;   // largest layer degree
  localparam int QUEUE   = 24;   // a row group of 19 and the next one's issues until its first pop
  localparam int RECORDS = 4;

  // A column is named by its key {bank, base x W}. Scoreboard masks hold one bit per word
  // of a column and mark write-backs issued in earlier layers that have not landed yet.

  logic       reset;
  logic [3:0] words_last;
  logic [4:0] rotation_last;

  assign reset         = !rst_n || start || flush;
  assign words_last    = words - 4'd1;
  assign rotation_last = 5'(lanes - 6'd1);

  // STAGES SEEN BY THE SCOREBOARD
  logic                  issue_valid;
  logic [9:0]            issue_key;
  logic [3:0]            issue_word;
  logic [4:0]            issue_rotation;
  logic [4:0]            issue_pos;
  logic                  issue_first;
  logic                  issue_last;
  logic                  issue_end;
  logic                  issue_tag;
  logic                  issue_zero;
  logic [4:0]            issue_link;
  logic                  issue_linked;
  logic [9:0]            issue_message;
  logic [5:0]            issue_extension;
  logic                  issue_two_word;
  logic                  swapped;
  logic [9:0]            select_key;
  logic [3:0]            select_word;
  logic [4:0]            select_rotation;
  logic                  select_tag;
  logic                  select_end;
  logic [9:0]            delay_key;
  logic [3:0]            delay_word;
  logic [7:0]            delay_addr;
  logic [4:0]            delay_rotation;
  logic                  delay_tag;
  logic                  delay_end;
  logic [9:0]            add_key;
  logic [3:0]            add_word;
  logic [7:0]            add_addr;
  logic [SHIFT_BITS-1:0] add_down;
  logic [SHIFT_BITS:0]   add_up;
  logic                  add_end;
  logic [9:0]            queue_key      [QUEUE];
  logic [3:0]            queue_word     [QUEUE];
  logic [4:0]            queue_rotation [QUEUE];
  logic [4:0]            queue_pos      [QUEUE];
  logic [QUEUE-1:0]      queue_last;
  logic [QUEUE-1:0]      queue_tag;
  logic [QUEUE-1:0]      queue_end;
  logic [QUEUE-1:0]      queue_valid;

  // SCHEDULE FETCH
  logic       active;
  logic       issue_done;
  logic       next_complete;
  logic [8:0] fetch_index;
  logic [8:0] land_index;
  logic [8:0] land_following;
  logic [2:0] fetch_live;
  logic       landing;
  logic       land_end;
  logic [9:0] landing_key;
  logic [3:0] landing_word;
  logic [4:0] landing_rotation;

  assign sched_read       = active && !next_complete && !issue_done;
  assign sched_index      = fetch_index;
  assign landing          = fetch_live[2];
  assign land_end         = landing && sched_entry[19];
  assign land_following   = ({1'b0, land_index} == sched_len - 10'd1) ? 9'd0 : land_index + 9'd1;
  assign landing_key      = sched_entry[18:9];
  assign landing_word     = sched_entry[3:0];
  assign landing_rotation = sched_entry[8:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_index <= '0;
      land_index  <= '0;
      fetch_live  <= '0;
    end else begin
      // Requests already in flight past the end of the layer are dropped and fetched again.
      fetch_live <= land_end ? 3'b000 : {fetch_live[1:0], sched_read};
      if (land_end) begin
        fetch_index <= land_following;
      end else if (sched_read) begin
        fetch_index <= ({1'b0, fetch_index} == sched_len - 10'd1) ? 9'd0 : fetch_index + 9'd1;
      end
      if (landing) begin
        land_index <= land_following;
      end
    end
  end

  // NEXT LAYER
  logic [9:0]  next_key      [SLOTS];
  logic [3:0]  next_word     [SLOTS];
  logic [4:0]  next_rotation [SLOTS];
  logic [11:0] next_mask     [SLOTS];
  logic [11:0] next_mask_new [SLOTS];
  logic [4:0]  next_count;
  logic        next_first;         // layer that starts an iteration
  logic        next_final;         // layer that ends an iteration

  // CURRENT LAYER
  logic [9:0]       layer_key      [SLOTS];
  logic [3:0]       layer_word     [SLOTS];
  logic [4:0]       layer_rotation [SLOTS];
  logic [11:0]      layer_mask     [SLOTS];
  logic [11:0]      layer_mask_new [SLOTS];
  logic [4:0]       layer_link     [SLOTS];   // slot of the same column in the next layer
  logic [SLOTS-1:0] layer_linked;
  logic [SLOTS-1:0] layer_pending;            // not yet issued in this row group
  logic [4:0]       layer_degree;
  logic             layer_active;
  logic             layer_final;
  logic [3:0]       group;
  logic             group_fresh;
  // Message words: the first words of the layers of more than 16 circulants (at most four) take
  // words 0 to 4W - 1 in the order of the layers, and the other layers follow from word 4W; the
  // second words of the wide layers take extension offsets 0 to 4W - 1 in tier 2. A wide row's
  // first word therefore never lies in tier 2, whatever the order of the layers.
  logic [9:0]       message_base;           // next word of a layer of at most 16 circulants
  logic [5:0]       extension_base;         // next word of a layer of more than 16
  logic             tag;
  logic             first_iteration;
  logic [5:0]       iteration;              // iterations begun
  logic [4:0]       degree_last;            // degree - 1
  logic [4:0]       issued;                 // issues in this row group
  logic [4:0]       quiet;                  // cycles since the last issue of a layer
  logic [4:0]       hold;                   // cycles left before the layer may issue
  logic             spacing;                // the cycle after an issue of a one-circulant layer

  // ISSUE CHOICE
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] chosen;
  logic [SLOTS-1:0] landing_match;
  logic [4:0]       drop_wait;
  logic [4:0]       drop_left;
  logic             may_issue;
  logic             issue;
  logic             group_done;
  logic             layer_done;
  logic [9:0]       pick_key;
  logic [3:0]       pick_word;
  logic [4:0]       pick_rotation;
  logic [4:0]       pick_pos;
  logic [4:0]       pick_link;
  logic             pick_linked;
  logic [SLOTS-1:0] degree_mask;
  logic [SLOTS-1:0] next_degree_mask;

  // Each degree drop d to d' leaves d - d' cycles after the last issue so that write-backs
  // never meet.
  assign drop_wait = (layer_degree > next_count) ? layer_degree - next_count : 5'd0;
  assign drop_left = (drop_wait > quiet + 5'd1) ? drop_wait - quiet - 5'd1 : 5'd0;

  // The message memory takes a read or a write a cycle and defers a write that meets a read by one
  // cycle, so no two row groups may begin in consecutive cycles: a layer of one circulant issues
  // every other cycle.
  assign may_issue = layer_active && hold == 5'd0 && !spacing;

  // In the cycle after a swap the last issue of the old layer is not in the masks yet, so
  // the slot it links to is held back directly.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      degree_mask[k]      = 5'(k) < layer_degree;
      next_degree_mask[k] = 5'(k) < next_count;
      landing_match[k]    = landing && layer_key[k] == landing_key;
      eligible[k]         = may_issue && layer_pending[k]
                            && !layer_mask[k][layer_word[k]]
                            && !(add_valid && layer_key[k][9:8] == add_key[9:8])
                            && !(swapped && issue_valid && issue_linked && issue_link == 5'(k) && issue_word == layer_word[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      chosen[k] = eligible[k] && (eligible & SLOTS'((1 << k) - 1)) == '0;
    end
  end

  assign issue      = eligible != '0;
  assign group_done = issue && issued == degree_last;
  assign layer_done = group_done && group == words_last;

  always_comb begin
    pick_key      = '0;
    pick_word     = '0;
    pick_rotation = '0;
    pick_pos      = '0;
    pick_link     = '0;
    pick_linked   = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (chosen[k]) begin
        pick_key      = pick_key | layer_key[k];
        pick_word     = pick_word | layer_word[k];
        pick_rotation = pick_rotation | layer_rotation[k];
        pick_pos      = pick_pos | 5'(k);
        pick_link     = pick_link | layer_link[k];
        pick_linked   = pick_linked | layer_linked[k];
      end
    end
    if ((chosen & landing_match) != '0) begin
      pick_link   = next_count;
      pick_linked = 1'b1;
    end
  end

  // LAYER SWAP
  logic new_iteration;
  logic may_swap;
  logic stop_issue;
  logic swap;

  assign new_iteration = next_first;
  assign may_swap      = active && next_complete && !issue_done && (!layer_active || layer_done);
  assign stop_issue    = may_swap && new_iteration && iteration == iter_max;
  assign swap          = may_swap && !stop_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      active     <= start;
      issue_done <= 1'b0;
    end else if (stop_issue) begin
      issue_done <= 1'b1;
    end
  end

  // SCOREBOARD
  logic [11:0] landing_mask;

  // A layer that lands takes every write-back still on its way to one of its columns.
  always_comb begin
    landing_mask = '0;
    if (issue_valid && issue_key == landing_key) begin
      landing_mask[issue_word] = 1'b1;
    end
    for (int i = 0; i < QUEUE; i++) begin
      if (queue_valid[i] && queue_key[i] == landing_key) begin
        landing_mask[queue_word[i]] = 1'b1;
      end
    end
    if (select_valid && select_key == landing_key) begin
      landing_mask[select_word] = 1'b1;
    end
    if (delay_valid && delay_key == landing_key) begin
      landing_mask[delay_word] = 1'b1;
    end
  end

  // Later issues reach the next layer through the link of their slot. A write-back clears its
  // bit when it leaves the add stage, two cycles before it lands.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      next_mask_new[k]  = next_mask[k];
      layer_mask_new[k] = layer_mask[k];
      if (issue_valid && issue_linked && issue_link == 5'(k)) begin
        if (swapped) begin
          layer_mask_new[k][issue_word] = 1'b1;
        end else begin
          next_mask_new[k][issue_word] = 1'b1;
        end
      end
      if (add_valid && next_key[k] == add_key) begin
        next_mask_new[k][add_word] = 1'b0;
      end
      if (add_valid && layer_key[k] == add_key) begin
        layer_mask_new[k][add_word] = 1'b0;
      end
      if (landing && next_count == 5'(k)) begin
        next_mask_new[k] = landing_mask;
      end
    end
  end

  // NEXT LAYER REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      next_complete <= 1'b0;
      next_count    <= '0;
      next_first    <= 1'b0;
      next_final    <= 1'b0;
    end else if (swap) begin
      next_complete <= 1'b0;
      next_count    <= '0;
    end else if (landing) begin
      next_count <= next_count + 5'd1;
      if (next_count == 5'd0) begin
        next_first <= land_index == 9'd0;
      end
      if (sched_entry[19]) begin
        next_complete <= 1'b1;
        next_final    <= land_following == 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      next_mask[k] <= next_mask_new[k];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_next
    logic       slot_clk;
    logic [9:0] key;
    logic [3:0] word;
    logic [4:0] rotation;

    clock_gate u_gate (
      .clk(clk),
      .enable(landing && next_count == 5'(slot)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      key      <= landing_key;
      word     <= landing_word;
      rotation <= landing_rotation;
    end

    assign next_key[slot]      = key;
    assign next_word[slot]     = word;
    assign next_rotation[slot] = rotation;
  end

  // CURRENT LAYER REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      layer_active    <= 1'b0;
      layer_pending   <= '0;
      layer_linked    <= '0;
      layer_degree    <= '0;
      layer_final     <= 1'b0;
      group           <= '0;
      group_fresh     <= 1'b0;
      message_base    <= '0;
      extension_base  <= '0;
      tag             <= 1'b0;
      first_iteration <= 1'b0;
      iteration       <= '0;
      degree_last     <= '0;
      issued          <= '0;
      quiet           <= '0;
      hold            <= '0;
      spacing         <= 1'b0;
    end else begin
      spacing <= issue && degree_last == 5'd0;
      if (layer_done) begin
        quiet <= '0;
      end else if (quiet != 5'd31) begin
        quiet <= quiet + 5'd1;
      end
      if (swap) begin
        hold <= layer_done ? drop_wait : drop_left;
      end else if (hold != 5'd0) begin
        hold <= hold - 5'd1;
      end
      if (swap || group_done) begin
        issued <= '0;
      end else if (issue) begin
        issued <= issued + 5'd1;
      end

      for (int k = 0; k < SLOTS; k++) begin
        if (landing_match[k]) begin
          layer_linked[k] <= 1'b1;
        end
      end

      if (swap) begin
        layer_active  <= 1'b1;
        layer_pending <= next_degree_mask;
        layer_linked  <= '0;
        layer_degree  <= next_count;
        degree_last   <= next_count - 5'd1;
        layer_final   <= next_final;
        group         <= '0;
        group_fresh   <= 1'b1;
        if (new_iteration) begin
          iteration       <= iteration + 6'd1;
          tag             <= iteration != 6'd0 && !tag;
          first_iteration <= iteration == 6'd0;
          message_base    <= {4'd0, words, 2'b00};
          extension_base  <= '0;
        end else if (layer_degree > 5'd16) begin
          extension_base <= extension_base + {2'b00, words};
        end else begin
          message_base <= message_base + {6'd0, words};
        end
      end else if (issue) begin
        group_fresh <= 1'b0;
        if (layer_done) begin
          layer_active  <= 1'b0;
          layer_pending <= '0;
        end else if (group_done) begin
          layer_pending <= degree_mask;
          group         <= group + 4'd1;
          group_fresh   <= 1'b1;
        end else begin
          layer_pending <= layer_pending & ~chosen;
        end
      end
    end
  end

  logic advance;
  logic swap_clk;
  logic advance_clk;

  assign advance = group_done && !layer_done;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (landing_match[k]) begin
        layer_link[k] <= next_count;
      end
      layer_mask[k] <= swap ? next_mask_new[k] : layer_mask_new[k];
    end
  end

  clock_gate u_swap_gate (
    .clk(clk),
    .enable(swap),
    .test_enable(scan_en),
    .gated_clk(swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      layer_key[k] <= next_key[k];
    end
  end

  // Each row group moves every column one word on, and into the next lane rotation on a wrap.
  clock_gate u_advance_gate (
    .clk(clk),
    .enable(swap || advance),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (swap) begin
        layer_word[k]     <= next_word[k];
        layer_rotation[k] <= next_rotation[k];
      end else if (layer_word[k] == words_last) begin
        layer_word[k]     <= '0;
        layer_rotation[k] <= (layer_rotation[k] == rotation_last) ? 5'd0 : layer_rotation[k] + 5'd1;
      end else begin
        layer_word[k] <= layer_word[k] + 4'd1;
      end
    end
  end

  // ISSUE STAGE
  logic [1:0] record_head;
  logic [1:0] record_tail;
  logic [9:0] record_addr      [RECORDS];
  logic [5:0] record_offset    [RECORDS];
  logic       record_two_word  [RECORDS];

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      swapped     <= 1'b0;
    end else begin
      issue_valid <= issue;
      swapped     <= swap;
    end
  end

  always_ff @(posedge clk) begin
    issue_key       <= pick_key;
    issue_word      <= pick_word;
    issue_rotation  <= pick_rotation;
    issue_pos       <= pick_pos;
    issue_link      <= pick_link;
    issue_linked    <= pick_linked;
    issue_first     <= group_fresh;
    issue_last      <= group_done;
    issue_end       <= layer_done && layer_final;
    issue_tag       <= tag;
    issue_zero      <= first_iteration;
    issue_message   <= (layer_degree > 5'd16) ? {4'd0, extension_base} + {6'd0, group}
                                                  : message_base + {6'd0, group};
    issue_extension <= extension_base + {2'b00, group};
    issue_two_word  <= layer_degree > 5'd16;
  end

  assign read_valid = issue_valid;
  assign read_bank  = issue_key[9:8];
  assign read_addr  = issue_key[7:0] + {4'd0, issue_word};

  assign message_read          = issue_valid && issue_first && !issue_zero;
  assign message_read_addr     = issue_message;
  assign message_read_offset   = issue_extension;
  assign message_read_two_word = issue_two_word;

  // The message address of each row group waits here until its new message is ready.
  always_ff @(posedge clk) begin
    if (reset) begin
      record_head <= '0;
      record_tail <= '0;
    end else begin
      if (issue_valid && issue_first) begin
        record_tail <= record_tail + 2'd1;
      end
      if (final_load) begin
        record_head <= record_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && issue_first) begin
      record_addr[record_tail]     <= issue_message;
      record_offset[record_tail]   <= issue_extension;
      record_two_word[record_tail] <= issue_two_word;
    end
  end

  assign message_write          = final_load;
  assign message_write_addr     = record_addr[record_head];
  assign message_write_offset   = record_offset[record_head];
  assign message_write_two_word = record_two_word[record_head];

  // FORWARD STAGES
  logic                  access_valid;
  logic [4:0]            access_pos;
  logic                  access_first;
  logic                  access_last;
  logic                  access_tag;
  logic                  access_zero;
  logic [SHIFT_BITS-1:0] access_down;
  logic [SHIFT_BITS:0]   access_up;
  logic                  capture_valid;
  logic [4:0]            capture_pos;
  logic                  capture_first;
  logic                  capture_last;
  logic                  capture_tag;
  logic                  capture_zero;
  logic [SHIFT_BITS-1:0] capture_down;
  logic [SHIFT_BITS:0]   capture_up;
  logic                  align_valid;
  logic [4:0]            align_pos;
  logic                  align_first;
  logic                  align_last;
  logic                  align_tag;
  logic                  align_zero;
  logic [SHIFT_BITS-1:0] align_down;
  logic [SHIFT_BITS:0]   align_up;
  logic [4:0]            subtract_pos;
  logic                  subtract_first;
  logic                  subtract_last;
  logic                  subtract_tag;
  logic                  update_last;
  logic                  update_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid   <= 1'b0;
      capture_valid  <= 1'b0;
      align_valid    <= 1'b0;
      subtract_valid <= 1'b0;
      update_valid   <= 1'b0;
      final_load     <= 1'b0;
    end else begin
      access_valid   <= issue_valid;
      capture_valid  <= access_valid;
      align_valid    <= capture_valid;
      subtract_valid <= align_valid;
      update_valid   <= subtract_valid;
      final_load     <= update_valid && update_last;
    end
  end

  always_ff @(posedge clk) begin
    access_pos     <= issue_pos;
    access_first   <= issue_first;
    access_last    <= issue_last;
    access_tag     <= issue_tag;
    access_zero    <= issue_zero;
    access_down    <= SHIFT_BITS'(issue_rotation);
    access_up      <= (SHIFT_BITS+1)'(lanes - {1'b0, issue_rotation});
    capture_pos    <= access_pos;
    capture_first  <= access_first;
    capture_last   <= access_last;
    capture_tag    <= access_tag;
    capture_zero   <= access_zero;
    capture_down   <= access_down;
    capture_up     <= access_up;
    align_pos      <= capture_pos;
    align_first    <= capture_first;
    align_last     <= capture_last;
    align_tag      <= capture_tag;
    align_zero     <= capture_zero;
    align_down     <= capture_down;
    align_up       <= capture_up;
    subtract_pos   <= align_pos;
    subtract_first <= align_first;
    subtract_last  <= align_last;
    subtract_tag   <= align_tag;
    update_pos     <= subtract_pos;
    update_first   <= subtract_first;
    update_last    <= subtract_last;
    update_tag     <= subtract_tag;
    final_tag      <= update_tag;
  end

  assign shift_valid  = align_valid;
  assign forward_down = align_down;
  assign forward_up   = align_up;
  assign decode_pos   = align_pos;
  assign decode_zero  = align_zero;

  // WRITE-BACK QUEUE
  logic [4:0]       queue_head;
  logic [4:0]       queue_tail;
  logic             popping;
  logic             pop;

  // A row group's write-backs leave one a cycle from the cycle after its last two-minimum update.
  assign pop = final_load || popping;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_valid <= '0;
      popping     <= 1'b0;
    end else begin
      if (issue_valid) begin
        queue_tail <= (queue_tail == 5'(QUEUE - 1)) ? 5'd0 : queue_tail + 5'd1;
      end
      if (pop) begin
        queue_head <= (queue_head == 5'(QUEUE - 1)) ? 5'd0 : queue_head + 5'd1;
        popping    <= !queue_last[queue_head];
      end
      for (int i = 0; i < QUEUE; i++) begin
        if (issue_valid && queue_tail == 5'(i)) begin
          queue_valid[i] <= 1'b1;
        end else if (pop && queue_head == 5'(i)) begin
          queue_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    logic       entry_clk;
    logic [9:0] key;
    logic [3:0] word;
    logic [4:0] rotation;
    logic [4:0] pos;
    logic       last;
    logic       entry_tag;
    logic       ends;

    clock_gate u_gate (
      .clk(clk),
      .enable(issue_valid && queue_tail == 5'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key       <= issue_key;
      word      <= issue_word;
      rotation  <= issue_rotation;
      pos       <= issue_pos;
      last      <= issue_last;
      entry_tag <= issue_tag;
      ends      <= issue_end;
    end

    assign queue_key[entry]      = key;
    assign queue_word[entry]     = word;
    assign queue_rotation[entry] = rotation;
    assign queue_pos[entry]      = pos;
    assign queue_last[entry]     = last;
    assign queue_tag[entry]      = entry_tag;
    assign queue_end[entry]      = ends;
  end

  // WRITE-BACK STAGES
  logic                  inverse_valid;
  logic [1:0]            inverse_bank;
  logic [7:0]            inverse_addr;
  logic                  inverse_tag;
  logic                  inverse_end;
  logic [SHIFT_BITS-1:0] back_down;

  assign back_down = (delay_rotation == 5'd0) ? '0 : SHIFT_BITS'(lanes - {1'b0, delay_rotation});

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid  <= 1'b0;
      delay_valid   <= 1'b0;
      add_valid     <= 1'b0;
      inverse_valid <= 1'b0;
    end else begin
      select_valid  <= pop;
      delay_valid   <= select_valid;
      add_valid     <= delay_valid;
      inverse_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_key      <= queue_key[queue_head];
    select_word     <= queue_word[queue_head];
    select_rotation <= queue_rotation[queue_head];
    select_pos      <= queue_pos[queue_head];
    select_tag      <= queue_tag[queue_head];
    select_end      <= queue_end[queue_head];
    delay_key       <= select_key;
    delay_word      <= select_word;
    delay_addr      <= select_key[7:0] + {4'd0, select_word};
    delay_rotation  <= select_rotation;
    delay_tag       <= select_tag;
    delay_end       <= select_end;
    add_key         <= delay_key;
    add_word        <= delay_word;
    add_addr        <= delay_addr;
    add_down        <= back_down;
    add_up          <= (SHIFT_BITS+1)'(lanes - {1'b0, back_down});
    add_tag         <= delay_tag;
    add_end         <= delay_end;
    inverse_bank    <= add_key[9:8];
    inverse_addr    <= add_addr;
    inverse_down    <= add_down;
    inverse_up      <= add_up;
    inverse_tag     <= add_tag;
    inverse_end     <= add_end;
  end

  assign write_valid   = inverse_valid && !flush;
  assign write_bank    = inverse_bank;
  assign write_addr    = inverse_addr;
  assign iteration_end = inverse_valid && inverse_end && !flush;
  assign iteration_tag = inverse_tag;

endmodule
