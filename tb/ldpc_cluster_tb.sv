module ldpc_cluster_tb;

  // LIMITS AND CODES
  localparam int MAX_INGRESS = 16384;
  localparam int MAX_EGRESS = 8192;
  localparam int MAX_PACKETS = 512;
  localparam int META_HEAD = 3;
  localparam int META_PER_PACKET = 2;
  localparam int MAX_META = META_HEAD + META_PER_PACKET * MAX_PACKETS;
  localparam int MAX_PACKET_BEATS = 256;
  localparam int MAX_PRINTED = 60;

  localparam int CLK_RESET_CYCLES = 16;
  localparam real TAP_RESET_NS = 40.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int CLOSING_EDGES = 2;
  localparam int QUIET_SAMPLES = 5;
  localparam int HEADER_CHECK_CYCLES = 2;
  localparam int BLOCK_INTERVAL = 819;
  localparam int DISCARD_BEATS = 300;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BIST_RESULT = 4'b0100;
  localparam logic [3:0] IR_TEST_CTRL = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1FEC4001;

  localparam logic [3:0] RESULT_VALID = 4'b0001;
  localparam logic [3:0] RUNNING = 4'b0010;
  localparam logic [3:0] REFUSED = 4'b0100;
  localparam logic [3:0] PENDING = 4'b1000;

  localparam logic [10:0] ECC_FLIP1 = 11'h200;
  localparam logic [10:0] ECC_FLIP2 = 11'h400;
  localparam logic [10:0] INJECT_BIST = 11'h100;

  localparam int ITERATION_BUDGET = 4300;
  localparam int BIST_BUDGET = 25000;
  localparam int PACKET_UNTRUSTED = 0;

  // RUN SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  int          failures = 0;
  longint      watchdog_cycles = 200000;
  longint      watchdog_start = 0;

  // CLOCKS
  real    clk_period_ns = 1.0;
  real    tck_offset_ns = 3.3;
  logic   clk = 1'b0;
  logic   tck = 1'b0;
  logic   tck_enable = 1'b1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // A stopped tck rests low. Its edges stay off the clk edges so that no sample races.
  initial begin
    #(tck_offset_ns);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck_enable || tck) begin
        tck = ~tck;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic         rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ldpc_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // EGRESS STREAM RULES
  int stream_violations;

  axis_monitor #(.WIDTH(64)) u_egress_rules (
    .clk        (clk),
    .rst_n      (rst_n),
    .tdata      (m_axis_tdata),
    .tuser      (m_axis_tuser),
    .tlast      (m_axis_tlast),
    .tvalid     (m_axis_tvalid),
    .tready     (m_axis_tready),
    .violations (stream_violations)
  );

  // REPORTING
  function automatic void miss(input string text);
    failures++;
    if (failures <= MAX_PRINTED) begin
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, text);
    end
  endfunction

  function automatic void note(input string text);
    $display("%s cycle %0d: %s", test_name, cycle, text);
  endfunction

  task automatic finish_run();
    failures += stream_violations;
    if (rx_open) begin
      miss($sformatf("egress packet still open at the end, %0d beats", rx_count));
    end
    note($sformatf("%0d egress packets checked, %0d cut by reset, %0d misses", packets_received, packets_cut, failures));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d misses", test_name, failures);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle - watchdog_start == watchdog_cycles) begin
      miss($sformatf("watchdog after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // RANDOM NUMBERS
  int unsigned random_state = 32'h9E3779B9;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // RESET WINDOW
  // Samples from the third edge with rst_n low through the fifth edge with rst_n high must show
  // both handshake outputs low. The rule is one of functional mode, since test_mode bypasses the
  // reset synchronizer that gates the ports.
  logic reset_seen = 1'b0;
  int   low_edges = 0;
  int   quiet_left = 0;
  logic quiet_reported = 1'b0;

  always @(posedge clk) begin
    if ((low_edges >= CLOSING_EDGES || quiet_left > 0) && (s_axis_tready || m_axis_tvalid) && !test_mode) begin
      if (!quiet_reported) begin
        miss($sformatf("s_axis_tready %b m_axis_tvalid %b in the reset window (%0d samples before the end)",
                       s_axis_tready, m_axis_tvalid, quiet_left));
      end
      quiet_reported = 1'b1;
    end

    if (reset_seen && rst_n && $isunknown({s_axis_tready, m_axis_tvalid})) begin
      miss("handshake output unknown after reset");
    end

    if (!rst_n) begin
      low_edges      <= low_edges + 1;
      reset_seen     <= 1'b1;
      quiet_left     <= low_edges >= CLOSING_EDGES ? QUIET_SAMPLES : 0;
      quiet_reported = 1'b0;
    end else begin
      low_edges <= 0;
      if (quiet_left > 0) begin
        quiet_left <= quiet_left - 1;
      end
    end
  end

  // HANDSHAKE EDGES
  // Neighbours sample s_axis_tready and m_axis_tvalid at the rising edge of clk, so both may change
  // only in the time step of a rising edge, also when rst_n falls or rises between edges. Test mode
  // is left out, since the tester then drives rst_n in step with clk.
  realtime    last_rise = 0.0;
  logic       edges_armed = 1'b0;
  logic [1:0] handshake_seen = 2'b00;

  always @(posedge clk) begin
    last_rise = $realtime;
    if (reset_seen && rst_n) begin
      edges_armed = 1'b1;
    end
  end

  always @(s_axis_tready or m_axis_tvalid) begin
    if ({s_axis_tready, m_axis_tvalid} !== handshake_seen) begin
      if (edges_armed && !test_mode && $realtime != last_rise) begin
        miss($sformatf("s_axis_tready %b m_axis_tvalid %b changed to %b %b %0d ps after a rising edge of clk",
                       handshake_seen[1], handshake_seen[0], s_axis_tready, m_axis_tvalid,
                       int'(($realtime - last_rise) * 1000.0)));
      end
      handshake_seen = {s_axis_tready, m_axis_tvalid};
    end
  end

  // TEST CASES
  logic [259:0] ingress_lines [MAX_INGRESS];
  logic [67:0]  egress_lines [MAX_EGRESS];
  logic [31:0]  meta_words [MAX_META];
  string        case_name = "";
  int           ingress_count = 0;
  int           ingress_next = 0;
  int           egress_count = 0;
  int           packet_count = 0;
  int           packet_first [MAX_PACKETS];
  int           packet_beats [MAX_PACKETS];
  logic [31:0]  packet_flags [MAX_PACKETS];
  logic         packet_waiting [MAX_PACKETS];
  int           waiting_count = 0;

  function automatic logic file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string stem;
    stem = {"tests/cases/", name};
    case_name = name;
    ingress_count = 0;
    ingress_next = 0;
    packet_count = 0;

    if (waiting_count > 0) begin
      miss($sformatf("case %s loaded while %0d packets are still due", name, waiting_count));
      waiting_count = 0;
    end

    if (!file_exists({stem, ".meta.hex"}) || !file_exists({stem, ".ingress.hex"}) || !file_exists({stem, ".egress.hex"})) begin
      miss($sformatf("case %s is missing from tests/cases", name));
      return;
    end

    for (int i = 0; i < MAX_META; i++) begin
      meta_words[i] = '1;
    end
    $readmemh({stem, ".meta.hex"}, meta_words);
    $readmemh({stem, ".ingress.hex"}, ingress_lines);
    $readmemh({stem, ".egress.hex"}, egress_lines);

    if (meta_words[0] == 0 || meta_words[0] > MAX_INGRESS || meta_words[1] > MAX_EGRESS || meta_words[2] > MAX_PACKETS) begin
      miss($sformatf("case %s has counts %0d %0d %0d beyond the bench's arrays", name, meta_words[0], meta_words[1], meta_words[2]));
      return;
    end
    ingress_count = meta_words[0];
    egress_count = meta_words[1];
    packet_count = meta_words[2];

    for (int p = 0; p < packet_count; p++) begin
      packet_first[p] = meta_words[META_HEAD + META_PER_PACKET * p];
      packet_flags[p] = meta_words[META_HEAD + META_PER_PACKET * p + 1];
      packet_waiting[p] = 1'b1;
    end
    for (int p = 0; p < packet_count; p++) begin
      packet_beats[p] = (p + 1 < packet_count ? packet_first[p + 1] : egress_count) - packet_first[p];
      if (packet_beats[p] < 1 || packet_beats[p] > MAX_PACKET_BEATS || !egress_lines[packet_first[p] + packet_beats[p] - 1][64]) begin
        miss($sformatf("case %s packet %0d is malformed in its egress file", name, p));
        packet_count = 0;
        return;
      end
    end
    waiting_count = packet_count;
    note($sformatf("case %s: %0d ingress beats, %0d egress packets", name, ingress_count, packet_count));
  endtask

  function automatic int first_header(input int from, input logic config_packet);
    for (int i = from; i < ingress_count; i++) begin
      if (ingress_lines[i][258] && ingress_lines[i][257] == config_packet) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int packet_end(input int from);
    for (int i = from; i < ingress_count; i++) begin
      if (ingress_lines[i][256]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void drop_expected(input string reason);
    if (waiting_count > 0) begin
      note($sformatf("%0d packets of case %s dropped by %s", waiting_count, case_name, reason));
    end
    for (int p = 0; p < packet_count; p++) begin
      packet_waiting[p] = 1'b0;
    end
    waiting_count = 0;
  endfunction

  // INGRESS
  int          gap_percent = 0;
  int          gap_longest = 1;
  longint      ingress_first_cycle = -1;
  logic        sent_config = 1'b0;
  logic [15:0] sent_tag = '0;
  logic [2:0]  sent_slot = '0;
  logic [5:0]  slot_iter_max [8];
  logic [5:0]  slot_lanes [8];
  longint      block_end_cycle [int];
  int          block_iter_max [int];
  int          block_lanes [int];
  logic        block_first_wave [int];
  int          block_order [$];
  int          blocks_ended = 0;
  int          last_block_line = -2;
  logic [2:0]  last_block_slot = '0;
  int          last_block_pending = 0;
  int          last_block_starts = 0;

  function automatic int expected_error(input logic [15:0] tag);
    for (int p = 0; p < packet_count; p++) begin
      if (egress_lines[packet_first[p] + packet_beats[p] - 1][15:0] == tag) begin
        return int'(egress_lines[packet_first[p] + packet_beats[p] - 1][29:27]);
      end
    end
    return -1;
  endfunction

  // A configuration for the slot of the block just received must wait longer than the
  // header check, since that job is at least staged. With four older blocks not yet
  // leaving it must also outlast a core's decode.
  function automatic void check_config_hold(input int index, input logic [2:0] slot, input int waited, input logic gap);
    if (index != last_block_line + 1 || slot != last_block_slot || gap || expected_error(sent_tag) != 0) begin
      return;
    end
    note($sformatf("configuration of busy slot %0d held %0d cycles", slot, waited));
    if (waited <= HEADER_CHECK_CYCLES) begin
      miss($sformatf("configuration of slot %0d accepted %0d cycles after a block on that slot", slot, waited));
    end
    if (last_block_pending >= 5 && egress_starts == last_block_starts) begin
      miss($sformatf("configuration of slot %0d accepted while its block waited for a core", slot));
    end
  endfunction

  function automatic void note_sent(input int index, input int waited, input logic gap);
    logic [259:0] line;
    logic [255:0] data;
    line = ingress_lines[index];
    data = line[255:0];
    if (ingress_first_cycle < 0) begin
      ingress_first_cycle = cycle;
    end

    if (line[258]) begin
      sent_config = line[257];
      if (line[257]) begin
        check_config_hold(index, data[2:0], waited, gap);
        slot_iter_max[data[2:0]] = data[38:33];
        slot_lanes[data[2:0]] = data[22:17];
      end else begin
        sent_tag = data[15:0];
        sent_slot = data[18:16];
      end
    end

    if (line[256] && !sent_config) begin
      block_end_cycle[sent_tag] = cycle;
      block_iter_max[sent_tag] = slot_iter_max[sent_slot];
      block_lanes[sent_tag] = slot_lanes[sent_slot];
      block_first_wave[sent_tag] = blocks_ended < 4 && packets_received == 0;
      block_order.push_back(sent_tag);
      blocks_ended++;
      last_block_line = index;
      last_block_slot = sent_slot;
      last_block_pending = blocks_ended - egress_starts;
      last_block_starts = egress_starts;
    end
  endfunction

  // Inputs change on the falling clk edge, since Verilator runs a task's non-blocking
  // assignments as blocking ones and a change at the rising edge would race the design.
  task automatic falling_edge();
    if (clk) begin
      @(negedge clk);
    end
  endtask

  int line_waited = 0;

  task automatic send_line(input int index);
    logic [259:0] line;
    int           waited;
    logic         gap;
    line = ingress_lines[index];
    waited = 0;
    gap = 1'b0;
    falling_edge();

    if (gap_percent > 0 && random_below(100) < gap_percent) begin
      s_axis_tvalid = 1'b0;
      repeat (1 + random_below(gap_longest)) @(negedge clk);
      gap = 1'b1;
    end

    s_axis_tdata  = line[255:0];
    s_axis_tlast  = line[256];
    s_axis_tuser  = line[258:257];
    s_axis_tvalid = 1'b1;
    @(posedge clk);
    while (!(s_axis_tready && rst_n)) begin
      waited++;
      @(posedge clk);
    end
    note_sent(index, waited, gap);
    ingress_next = index + 1;
    line_waited = waited;

    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_lines(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      send_line(i);
    end
  endtask

  task automatic send_rest();
    send_lines(ingress_next, ingress_count - 1);
  endtask

  // EGRESS
  int          stall_percent = 0;
  longint      stall_until = 0;
  logic [67:0] rx_beats [MAX_PACKET_BEATS];
  int          rx_count = 0;
  logic        rx_open = 1'b0;
  logic        egress_judged = 1'b1;
  int          egress_starts = 0;
  int          packets_received = 0;
  int          packets_cut = 0;
  logic [3:0]  cores_seen = '0;
  longint      block_done_cycle [int];
  logic [63:0] block_status [int];
  longint      egress_last_cycle = 0;

  always @(posedge clk) begin
    if (cycle < stall_until) begin
      m_axis_tready <= 1'b0;
    end else if (stall_percent > 0) begin
      m_axis_tready <= random_below(100) >= stall_percent;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  function automatic void check_packet();
    logic [63:0] status;
    logic [15:0] tag;
    int          match;
    int          wrong;
    int          first;
    int          beats;
    status = rx_beats[rx_count - 1][63:0];
    tag = status[15:0];
    match = -1;
    wrong = 0;
    packets_received++;
    egress_last_cycle = cycle;

    for (int p = 0; p < packet_count; p++) begin
      if (packet_waiting[p] && egress_lines[packet_first[p] + packet_beats[p] - 1][15:0] == tag) begin
        match = p;
        break;
      end
    end
    if (match < 0) begin
      miss($sformatf("unexpected egress packet: tag %h, %0d beats, status %h", tag, rx_count, status));
      return;
    end
    packet_waiting[match] = 1'b0;
    waiting_count--;
    first = packet_first[match];
    beats = packet_beats[match];

    if (rx_count != beats) begin
      miss($sformatf("block %h: %0d beats, expected %0d", tag, rx_count, beats));
    end

    for (int i = 0; i < beats && i < rx_count; i++) begin
      logic [67:0] want;
      logic [67:0] mask;
      want = egress_lines[first + i];
      mask = '1;
      if (i == beats - 1) begin
        if (want[29:27] == 3'd0 || want[29:27] == 3'd3) begin
          mask[26:25] = 2'b00;
        end
        if (packet_flags[match][PACKET_UNTRUSTED]) begin
          mask[63:0] = 64'h0000_0000_3800_FFFF;
        end
      end else if (packet_flags[match][PACKET_UNTRUSTED]) begin
        mask[63:0] = '0;
      end
      if (((want ^ rx_beats[i]) & mask) != 0) begin
        wrong++;
        if (wrong <= 3) begin
          miss($sformatf("block %h beat %0d of %0d: got %h, expected %h", tag, i, beats, rx_beats[i], want));
        end
      end
    end
    if (wrong > 3) begin
      miss($sformatf("block %h: %0d beats wrong in all", tag, wrong));
    end

    if (status[29:27] == 3'd0 || status[29:27] == 3'd3) begin
      cores_seen[status[26:25]] = 1'b1;
    end
    block_done_cycle[tag] = cycle;
    block_status[tag] = status;
  endfunction

  function automatic void take_beat(input logic [67:0] beat);
    if (beat[66]) begin
      if (rx_open) begin
        miss($sformatf("egress packet started after %0d beats of an unfinished one", rx_count));
      end
      rx_open = 1'b1;
      rx_count = 0;
      egress_starts++;
    end else if (!rx_open) begin
      miss($sformatf("egress beat %h outside a packet", beat));
      return;
    end

    if (rx_count < MAX_PACKET_BEATS) begin
      rx_beats[rx_count] = beat;
    end
    rx_count++;

    if (beat[65] != beat[64]) begin
      miss($sformatf("egress status mark %b with tlast %b", beat[65], beat[64]));
    end
    if (beat[64]) begin
      rx_open = 1'b0;
      if (rx_count > MAX_PACKET_BEATS) begin
        miss($sformatf("egress packet of %0d beats", rx_count));
      end else begin
        check_packet();
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (rx_open) begin
        packets_cut++;
        note($sformatf("egress packet cut by reset after %0d beats", rx_count));
      end
      rx_open = 1'b0;
    end else if (reset_seen && egress_judged && m_axis_tvalid && m_axis_tready) begin
      take_beat({1'b0, m_axis_tuser, m_axis_tlast, m_axis_tdata});
    end
  end

  task automatic wait_packets(input longint limit);
    longint start;
    start = cycle;
    while (waiting_count > 0 && cycle - start < limit) begin
      @(posedge clk);
    end
    for (int p = 0; p < packet_count; p++) begin
      if (packet_waiting[p]) begin
        miss($sformatf("case %s: block %h did not leave within %0d cycles", case_name,
                       egress_lines[packet_first[p] + packet_beats[p] - 1][15:0], limit));
        packet_waiting[p] = 1'b0;
      end
    end
    waiting_count = 0;
  endtask

  task automatic run_case(input string name, input longint limit);
    load_case(name);
    send_rest();
    wait_packets(limit);
  endtask

  // Blocks sent back to back to an idle cluster take the lowest idle core, so the first four
  // go to cores 0 to 3 when each decode outlasts the dispatch of the next block.
  task automatic run_spread_case(input string name, input longint limit);
    int first;
    first = block_order.size();
    run_case(name, limit);

    for (int i = 0; i < 4; i++) begin
      if (first + i >= block_order.size() || !block_status.exists(block_order[first + i])) begin
        miss($sformatf("case %s: block %0d has no decoded status", name, i));
      end else if (block_status[block_order[first + i]][26:25] != i[1:0]) begin
        miss($sformatf("case %s: block %0d went to core %0d", name, i, block_status[block_order[first + i]][26:25]));
      end
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // JTAG
  logic [3:0] tap_instruction = IR_IDCODE;
  logic       tap_in_reset = 1'b1;
  longint     tap_capture_cycle = 0;
  longint     tap_update_cycle = 0;
  event       tap_updated;

  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle();
    logic out;
    if (tap_in_reset) begin
      tap_step(1'b0, 1'b0, out);
      tap_in_reset = 1'b0;
    end
  endtask

  task automatic tap_load(input logic [3:0] code);
    logic       out;
    logic [3:0] captured;
    tap_idle();
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_instruction = code;
    if (captured !== 4'b0001) begin
      miss($sformatf("Capture-IR gave %b", captured));
    end
  endtask

  // The update lands on the falling tck edge in Update-DR, which is marked for the sweeps.
  task automatic tap_scan(input int length, input logic [159:0] data_in, output logic [159:0] data_out);
    logic out;
    data_out = '0;
    tap_idle();
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      if ($isunknown(out)) begin
        miss("tdo unknown while shifting");
      end
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    @(negedge tck);
    tap_update_cycle = cycle;
    -> tap_updated;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic tap_select(input logic [3:0] code);
    if (tap_instruction != code) begin
      tap_load(code);
    end
  endtask

  task automatic read_idcode();
    logic [159:0] value;
    tap_select(IR_IDCODE);
    tap_scan(32, '0, value);
    if (value[31:0] != IDCODE) begin
      miss($sformatf("IDCODE read %h", value[31:0]));
    end
  endtask

  task automatic read_bypass(input logic [3:0] code);
    logic [159:0] value;
    tap_select(code);
    tap_scan(8, 160'h5A, value);
    if (value[7:0] != 8'hB4) begin
      miss($sformatf("instruction %b returned %h for 5a, expected BYPASS", code, value[7:0]));
    end
  endtask

  task automatic set_test_ctrl(input logic [10:0] value);
    logic [159:0] unused;
    tap_select(IR_TEST_CTRL);
    tap_scan(11, {149'd0, value}, unused);
  endtask

  // Steps through count states, the first in bit 0, and returns tdo as seen in each step.
  task automatic tap_walk(input int count, input logic [63:0] modes, input logic [63:0] data, output logic [63:0] outs);
    logic out;
    outs = '0;
    tap_idle();
    for (int i = 0; i < count; i++) begin
      tap_step(modes[i], data[i], out);
      outs[i] = out;
    end
  endtask

  // Shifts interrupted in Pause-IR and Pause-DR, and captures updated without a shift.
  task automatic tap_pause_checks();
    logic [63:0]  outs;
    logic [159:0] value;
    logic [31:0]  id;
    logic [3:0]   captured;

    // Capture-IR straight to Update-IR selects the captured IDCODE
    tap_select(IR_BYPASS);
    tap_walk(6, 64'b0_11_0_11, '0, outs);
    tap_instruction = IR_IDCODE;
    read_idcode();

    // BIST_STATUS loaded with two pauses, left through Exit2-IR to Update-IR
    tap_walk(17, 64'b011_0_100_0_1_000_1_0011,
             {47'd0, IR_BIST_STATUS[3], IR_BIST_STATUS[2], IR_BIST_STATUS[1], 5'd0, IR_BIST_STATUS[0], 4'd0}, outs);
    tap_instruction = IR_BIST_STATUS;
    captured = {outs[12], outs[11], outs[10], outs[4]};
    if (captured !== 4'b0001) begin
      miss($sformatf("Capture-IR gave %b across a pause", captured));
    end
    tap_scan(12, 160'hA50, value);
    if (value[11:4] != 8'h50) begin
      miss($sformatf("BIST_STATUS loaded across a pause returned %h for 50, expected a 4-bit register", value[11:4]));
    end

    // IDCODE captured without a shift, then read in two parts split by Pause-DR
    tap_select(IR_IDCODE);
    tap_walk(47, 64'b0110_1_000000000000000000_0100_1_000000000000_0011101, '0, outs);
    id = {outs[42:24], outs[19:7]};
    if (id != IDCODE) begin
      miss($sformatf("IDCODE read across a pause %h", id));
    end
  endtask

  // In test_mode trst_n is held off inside the TAP, so the selected instruction survives it.
  task automatic tap_test_mode_reset();
    logic [159:0] value;
    tap_select(IR_BIST_STATUS);
    @(negedge clk);
    test_mode = 1'b1;
    #(TCK_PERIOD_NS);
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    #(TCK_PERIOD_NS);
    @(negedge clk);
    test_mode = 1'b0;
    tap_scan(32, 160'h5A5A_5A5A, value);
    if (value[31:4] != 28'hA5A5A5A) begin
      miss($sformatf("trst_n in test_mode reset the TAP, a 32-bit scan of BIST_STATUS gave %h", value[31:0]));
    end
  endtask

  // RESETS
  task automatic clk_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic tap_reset(input real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
    tap_in_reset = 1'b1;
    tap_instruction = IR_IDCODE;
  endtask

  // Random inputs before the first reset give the design an arbitrary start state.
  task automatic start_up(input logic random_start);
    if (random_start) begin
      rst_n = 1'b1;
      trst_n = 1'b1;
      repeat (200) begin
        @(negedge clk);
        s_axis_tdata = {8{random_word()}};
        s_axis_tuser = random_word();
        s_axis_tlast = random_word();
        s_axis_tvalid = random_word();
        tms = random_word();
        tdi = random_word();
      end
      s_axis_tvalid = 1'b0;
      rst_n = 1'b0;
      trst_n = 1'b0;
    end

    fork
      tap_reset(TAP_RESET_NS);
      begin
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    read_idcode();
  endtask

  // BIST
  longint bist_cycles = 0;

  task automatic bist_request();
    logic [159:0] unused;
    tap_select(IR_BIST_CTRL);
    tap_scan(1, 160'd1, unused);
  endtask

  task automatic bist_status(output logic [3:0] status);
    logic [159:0] value;
    tap_select(IR_BIST_STATUS);
    tap_scan(4, '0, value);
    status = value[3:0];
  endtask

  task automatic bist_result(output logic [159:0] result);
    tap_select(IR_BIST_RESULT);
    tap_scan(160, '0, result);
  endtask

  task automatic bist_poll(input logic [3:0] mask, input logic [3:0] want, input int polls,
                           output logic [3:0] status, output logic reached);
    reached = 1'b0;
    for (int i = 0; i < polls && !reached; i++) begin
      bist_status(status);
      reached = (status & mask) == want;
    end
  endtask

  task automatic bist_check_result(input logic [159:0] expected, input string when);
    logic [159:0] result;
    bist_result(result);
    if (result != expected) begin
      miss($sformatf("BIST result %h %s, expected %h", result, when, expected));
    end
  endtask

  // Start to end is taken between the status captures that first show running and then the result.
  task automatic bist_run(input logic [159:0] expected, input logic refuse_second);
    logic [3:0] status;
    logic       reached;
    longint     started;

    bist_request();
    bist_poll(RUNNING, RUNNING, 100, status, reached);
    if (!reached) begin
      miss($sformatf("BIST did not start, status %b", status));
      return;
    end
    started = tap_capture_cycle;
    if (status[2]) begin
      miss($sformatf("accepted BIST start shows refused, status %b", status));
    end

    if (refuse_second) begin
      bist_request();
      bist_poll(REFUSED | PENDING, REFUSED, 20, status, reached);
      if (!reached || !status[1]) begin
        miss($sformatf("second request during BIST gave status %b", status));
      end
    end

    bist_poll(RESULT_VALID | RUNNING, RESULT_VALID, 400, status, reached);
    if (!reached) begin
      miss($sformatf("BIST did not finish, status %b", status));
      return;
    end
    bist_cycles = tap_capture_cycle - started;
    note($sformatf("BIST ran %0d cycles between status captures", bist_cycles));
    bist_check_result(expected, "after BIST");
  endtask

  task automatic bist_expect_refused(input string when);
    logic [3:0] status;
    logic       reached;
    bist_request();
    bist_poll(PENDING, 4'b0000, 20, status, reached);
    if (!reached || status[2:1] != 2'b10) begin
      miss($sformatf("BIST request %s gave status %b, expected refused", when, status));
    end
  endtask

  // No BIST may start without a request: running stays low over many polls.
  task automatic bist_expect_quiet(input int polls, input string when);
    logic [3:0] status;
    for (int i = 0; i < polls; i++) begin
      bist_status(status);
      if (status[1]) begin
        miss($sformatf("BIST running %s, status %b", when, status));
        clk_reset(CLK_RESET_CYCLES);
        idle_cycles(100);
        return;
      end
    end
  endtask

  function automatic logic [159:0] macro_bit(input int index);
    return 160'd1 << index;
  endfunction

  // RUNS
  task automatic run_workload();
    int     low_iterations;
    int     high_iterations;
    longint low_latency;
    longint high_latency;
    longint fastest [int];
    int     lanes;
    int     slope;

    watchdog_cycles = 400000;
    load_case("workload");
    send_rest();
    wait_packets(300000);
    $display("FIGURE cycles %0d", egress_last_cycle - ingress_first_cycle);

    for (int i = 0; i < 4 && i < block_order.size(); i++) begin
      if (block_status.exists(block_order[i]) && block_status[block_order[i]][26:25] != i[1:0]) begin
        miss($sformatf("block %0d of an idle cluster went to core %0d", i, block_status[block_order[i]][26:25]));
      end
    end
    if (cores_seen != 4'b1111) begin
      miss($sformatf("cores used %b, expected all four", cores_seen));
    end

    // Only blocks that found a core free and new count. A waiting block's latency grows, and
    // a core that already holds the slot's schedule skips loading it.
    lanes = 0;
    foreach (block_status[tag]) begin
      logic [63:0] status;
      longint      latency;
      int          iterations;
      status = block_status[tag];
      iterations = status[24:19];
      if (block_end_cycle.exists(tag) && block_first_wave[tag] && status[29:27] == 3'd0 && !status[16]
          && iterations == block_iter_max[tag]) begin
        latency = block_done_cycle[tag] - block_end_cycle[tag];
        note($sformatf("block %h ran to its limit of %0d iterations, latency %0d", tag, iterations, latency));
        if (!fastest.exists(iterations) || latency < fastest[iterations]) begin
          fastest[iterations] = latency;
        end
        lanes = block_lanes[tag];
      end
    end

    if (fastest.num() < 2) begin
      miss("fewer than two iteration limits were reached, so the iteration cycles cannot be measured");
      return;
    end
    void'(fastest.first(low_iterations));
    void'(fastest.last(high_iterations));
    low_latency = fastest[low_iterations];
    high_latency = fastest[high_iterations];
    slope = int'((high_latency - low_latency) / (high_iterations - low_iterations));
    $display("FIGURE iteration_cycles %0d", slope);
    $display("FIGURE lanes %0d", lanes);
    if (lanes == 0 || slope > ITERATION_BUDGET * 32 / lanes || slope <= 0) begin
      miss($sformatf("%0d cycles an iteration at %0d lanes, budget %0d", slope, lanes, lanes ? ITERATION_BUDGET * 32 / lanes : 0));
    end
  endtask

  task automatic run_sizes();
    watchdog_cycles = 300000;
    run_case("bg2_small", 150000);
    run_case("bg1_sizes", 150000);
    run_case("lanes_and_fill", 150000);
  endtask

  task automatic run_slots();
    watchdog_cycles = 300000;
    run_case("slots8", 150000);
    run_case("rewrite", 150000);
    run_case("rewrite_busy", 150000);
  endtask

  task automatic run_limits();
    watchdog_cycles = 300000;
    run_case("iter_limit", 100000);
    run_case("full_range", 100000);
    run_case("crc_cases", 100000);

    // stuck decisions on every core
    run_spread_case("four_cores", 100000);
  endtask

  task automatic run_ecc();
    watchdog_cycles = 200000;
    set_test_ctrl(ECC_FLIP1);
    run_case("ecc_flip1", 60000);
    set_test_ctrl(ECC_FLIP1 | ECC_FLIP2);
    run_case("ecc_flip2", 60000);
    set_test_ctrl('0);
    run_case("ecc_flip1_clean", 60000);
  endtask

  task automatic run_errors();
    watchdog_cycles = 200000;
    run_case("invalid_slot", 60000);
    run_case("bad_length", 60000);
    run_case("bad_config", 60000);
    run_case("short_packets", 60000);

    // error reports queue behind a stalled egress
    stall_until = cycle + 3000;
    run_case("invalid_slot", 60000);
    stall_until = cycle + 3000;
    run_case("bad_length", 60000);
  endtask

  // Long stalls while cores finish, then random stalls against random ingress gaps.
  task automatic run_stalls();
    watchdog_cycles = 400000;
    gap_percent = 20;
    gap_longest = 6;
    stall_percent = 35;

    load_case("bg2_small");
    fork
      send_rest();
      begin
        idle_cycles(2000);
        stall_until = cycle + 6000;
        idle_cycles(9000);
        stall_until = cycle + 4000;
      end
    join
    wait_packets(150000);

    stall_until = cycle + 5000;
    run_case("crc_cases", 150000);
    stall_percent = 0;
    gap_percent = 0;
  endtask

  task automatic run_bist();
    int         first;
    int         last;
    logic [3:0] status;
    watchdog_cycles = 300000;

    // pass, with a second request refused while running
    run_case("crc_cases", 100000);
    bist_run('0, 1'b1);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles > BIST_BUDGET) begin
      miss($sformatf("BIST took %0d cycles, budget %0d", bist_cycles, BIST_BUDGET));
    end

    // every slot invalid after BIST
    run_case("after_bist", 100000);

    // refused while a block decodes
    load_case("iter_limit");
    send_rest();
    if (waiting_count == 0) begin
      miss("blocks left before the BIST request, so refusal while busy was not tested");
    end
    bist_expect_refused("while decoding");
    wait_packets(100000);

    // refused with a configuration packet paused halfway
    load_case("crc_cases");
    first = first_header(0, 1'b1);
    last = packet_end(first);
    if (first < 0 || last - first < 2) begin
      miss("crc_cases has no configuration packet of three beats or more");
    end else begin
      send_lines(0, (first + last) / 2);
      idle_cycles(50);
      bist_expect_refused("in a paused configuration packet");
      send_rest();
      wait_packets(100000);
    end

    // fault injection
    set_test_ctrl(INJECT_BIST | 11'd5);
    bist_run(macro_bit(5), 1'b0);
    set_test_ctrl('0);

    // result kept across a clk reset, and no start after it
    clk_reset(CLK_RESET_CYCLES);
    idle_cycles(100);
    bist_status(status);
    if (status[1:0] != 2'b01) begin
      miss($sformatf("status %b after a clk reset following BIST, expected the result kept", status));
    end
    bist_check_result(macro_bit(5), "after a clk reset");
    bist_expect_quiet(20, "after a clk reset following a BIST");

    // done is low after the clk reset, so a tck reset leaves no result
    tap_reset(TAP_RESET_NS);
    for (int poll = 0; poll < 6; poll++) begin
      bist_status(status);
      if (status[0]) begin
        miss($sformatf("result_valid %0d polls after trst_n that followed a clk reset, status %b", poll, status));
        break;
      end
    end
    run_case("after_bist", 100000);
  endtask

  task automatic run_clk_reset();
    int first;
    int last;
    int cut_before;
    watchdog_cycles = 400000;

    // mid ingress packet, with the next beat offered through the reset
    load_case("crc_cases");
    first = first_header(0, 1'b0);
    last = packet_end(first);
    send_lines(0, (first + last) / 2);
    drop_expected("a clk reset");
    fork
      send_line((first + last) / 2 + 1);
      clk_reset(CLK_RESET_CYCLES);
    join
    send_lines(ingress_next, last);
    idle_cycles(2000);
    run_case("crc_cases", 100000);

    // A staged block goes to core 0 at once, and its schedule of 197 entries then streams one
    // a cycle, so a reset 40 cycles after the last beat cuts the schedule load.
    load_case("crc_cases");
    last = packet_end(first_header(0, 1'b0));
    send_lines(0, last);
    drop_expected("a clk reset");
    idle_cycles(40);
    clk_reset(CLK_RESET_CYCLES);
    run_case("crc_cases", 100000);

    // mid configuration packet
    load_case("crc_cases");
    first = first_header(0, 1'b1);
    last = packet_end(first);
    send_lines(0, first + (last - first) / 2);
    drop_expected("a clk reset");
    clk_reset(CLK_RESET_CYCLES);
    send_lines(ingress_next, last);
    idle_cycles(500);

    // a header offered through the reset is taken in the first cycle after it
    load_case("crc_cases");
    fork
      send_line(0);
      clk_reset(CLK_RESET_CYCLES);
    join
    send_rest();
    wait_packets(100000);

    // mid egress packet: egress is held while the blocks go in, then let out slowly
    cut_before = packets_cut;
    load_case("crc_cases");
    stall_until = cycle + 40000;
    send_rest();
    stall_until = cycle;
    stall_percent = 50;
    while (!(rx_open && rx_count >= 2) && waiting_count > 0) begin
      @(posedge clk);
    end
    drop_expected("a clk reset");
    clk_reset(CLK_RESET_CYCLES);
    if (packets_cut == cut_before) begin
      miss("the reset did not land inside an egress packet");
    end
    idle_cycles(3000);
    stall_percent = 0;

    // decoding restarts from a fresh configuration
    run_case("crc_cases", 100000);
  endtask

  task automatic run_tap_reset();
    logic [3:0] status;
    logic       reached;
    logic       out;
    int         resync_offsets [7] = '{0, 10, 20, 30, 40, 50, 60};
    watchdog_cycles = 300000;

    // trst_n in the middle of a scan while blocks decode
    load_case("crc_cases");
    fork
      send_rest();
      begin
        tap_select(IR_IDCODE);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int i = 0; i < 13; i++) begin
          tap_step(1'b0, 1'b1, out);
        end
        tap_reset(TAP_RESET_NS);
        read_idcode();
        read_bypass(IR_BYPASS);
        read_bypass(4'b0000);
      end
    join
    wait_packets(100000);

    // trst_n with tck stopped
    tck_enable = 1'b0;
    #(60.0);
    tap_reset(TAP_RESET_NS);
    #(30.0);
    tck_enable = 1'b1;
    read_idcode();

    // shifts with pauses, and trst_n in test_mode
    tap_pause_checks();
    tap_test_mode_reset();

    // trst_n during a running BIST with a fault injected
    set_test_ctrl(INJECT_BIST | 11'd155);
    bist_request();
    bist_poll(RUNNING, RUNNING, 100, status, reached);
    if (!reached) begin
      miss($sformatf("BIST did not start, status %b", status));
    end
    idle_cycles(3000);
    tap_reset(TAP_RESET_NS);
    read_idcode();
    bist_poll(RESULT_VALID | RUNNING, RESULT_VALID, 400, status, reached);
    if (!reached) begin
      miss($sformatf("BIST did not finish after trst_n, status %b", status));
    end
    bist_check_result(macro_bit(155), "after trst_n during BIST");

    // A second trst_n walks over the transfer that restores result_valid after the first.
    foreach (resync_offsets[i]) begin
      tap_reset(TAP_RESET_NS);
      #(resync_offsets[i]);
      tap_reset(TAP_RESET_NS);
      bist_poll(RESULT_VALID, RESULT_VALID, 10, status, reached);
      if (!reached || status[1]) begin
        miss($sformatf("trst_n %0d ns into the result transfer: status %b", resync_offsets[i], status));
      end else begin
        bist_check_result(macro_bit(155), $sformatf("after trst_n %0d ns into the result transfer", resync_offsets[i]));
      end
    end
    set_test_ctrl('0);
    bist_expect_quiet(20, "after trst_n following a BIST");
    run_case("after_bist", 100000);

    // In test_mode rst_n drives the internal reset directly, so the slot written just before is invalid.
    @(negedge clk);
    test_mode = 1'b1;
    clk_reset(CLK_RESET_CYCLES);
    idle_cycles(4);
    @(negedge clk);
    test_mode = 1'b0;
    run_case("after_bist", 100000);

    // Both resets together at their minimum length, from random inputs. What the random
    // beats make egress send is not judged.
    egress_judged = 1'b0;
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      s_axis_tdata = {8{random_word()}};
      s_axis_tuser = random_word();
      s_axis_tlast = random_word();
      s_axis_tvalid = random_word();
      tdi = random_word();
    end
    s_axis_tvalid = 1'b0;
    drop_expected("both resets");
    fork
      clk_reset(CLK_RESET_CYCLES);
      tap_reset(TAP_RESET_NS);
    join
    rx_open = 1'b0;
    egress_judged = 1'b1;
    read_idcode();
    bist_expect_quiet(5, "after both resets");
    run_case("crc_cases", 100000);
  endtask

  // The reset instant walks over the request synchronizer in clk cycles and over the
  // acknowledge in tck half periods. A started BIST is ended by a clk reset at once.
  task automatic run_request_sweep();
    logic [3:0] status;
    logic       reached;
    int         clk_offsets [15] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 20, 30, 40, 50, 60, 80};
    int         tap_offsets [15] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 20, 30, 40, 50, 60, 80};
    watchdog_cycles = 250000;

    foreach (clk_offsets[i]) begin
      fork
        bist_request();
        begin
          @(tap_updated);
          repeat (clk_offsets[i]) @(posedge clk);
          clk_reset(CLK_RESET_CYCLES);
        end
      join
      idle_cycles(100);
      bist_status(status);
      if (status[0]) begin
        miss($sformatf("clk reset %0d cycles after the request: result_valid without a completed BIST", clk_offsets[i]));
      end

      // A request still pending in the TAP when the reset ends is served. A second clk reset aborts that BIST,
      // which must then leave no result behind.
      if (status[1]) begin
        note($sformatf("clk reset %0d cycles after the request: the pending request was served after the reset", clk_offsets[i]));
        clk_reset(CLK_RESET_CYCLES);
        idle_cycles(100);
        bist_status(status);
        if (status[0]) begin
          miss($sformatf("clk reset %0d cycles after the request: result_valid after the served BIST was aborted", clk_offsets[i]));
        end
      end
      bist_expect_quiet(12, $sformatf("after a clk reset %0d cycles into the request", clk_offsets[i]));
      tap_reset(TAP_RESET_NS);
      bist_expect_quiet(4, $sformatf("after trst_n following a clk reset %0d cycles into the request", clk_offsets[i]));
    end

    foreach (tap_offsets[i]) begin
      fork
        bist_request();
        begin
          @(tap_updated);
          #(tap_offsets[i] * clk_period_ns);
          tap_reset(TAP_RESET_NS);
        end
      join
      read_idcode();
      bist_status(status);
      if (status[3]) begin
        miss($sformatf("trst_n %0d ns after the request left it pending", tap_offsets[i]));
      end
      if (status[1]) begin
        note($sformatf("trst_n %0d ns after the request: BIST had started", tap_offsets[i]));
        clk_reset(CLK_RESET_CYCLES);
        idle_cycles(100);
      end
      bist_expect_quiet(12, $sformatf("after trst_n %0d ns into the request", tap_offsets[i]));
      bist_status(status);
      if (status[0]) begin
        miss($sformatf("trst_n %0d ns after the request: result_valid without a completed BIST", tap_offsets[i]));
      end
    end

    // the handshake still starts BIST, which a clk reset then aborts
    bist_request();
    bist_poll(RUNNING, RUNNING, 100, status, reached);
    if (!reached) begin
      miss($sformatf("BIST did not start after the sweep, status %b", status));
    end
    clk_reset(CLK_RESET_CYCLES);
    idle_cycles(100);
    bist_expect_quiet(12, "after a clk reset during BIST");
    bist_status(status);
    if (status[0]) begin
      miss($sformatf("aborted BIST reports a result, status %b", status));
    end

    // decodes on every core, then a clean BIST
    run_spread_case("four_cores", 100000);
    run_case("after_bist", 100000);

    // trst_n clears TEST_CTRL, so the injection written before it must leave this BIST clean
    set_test_ctrl(INJECT_BIST | 11'd140);
    tap_reset(TAP_RESET_NS);
    bist_run('0, 1'b0);
  endtask

  // The end of BIST is found at clk resolution from a configuration header that ingress
  // holds until BIST releases it. Each sweep point is a full BIST with a fault injected,
  // so that a false pass would show as result_valid with a clean result.
  task automatic run_result_sweep();
    logic [3:0]   status;
    logic         reached;
    longint       span;
    int           clk_offsets [8] = '{-6, -4, -3, -2, -1, 0, 2, 20};
    int           sweep_macros [8] = '{77, 77, 43, 120, 153, 159, 96, 71};
    logic [159:0] expected;
    watchdog_cycles = 400000;
    expected = macro_bit(77);

    // reference run
    load_case("after_bist");
    set_test_ctrl(INJECT_BIST | 11'd77);
    bist_request();
    span = tap_update_cycle;
    bist_poll(RUNNING, RUNNING, 100, status, reached);
    if (!reached) begin
      miss($sformatf("BIST did not start, status %b", status));
      return;
    end
    send_line(first_header(0, 1'b1));
    span = cycle - span;
    note($sformatf("ingress released %0d cycles after the BIST request", span));
    bist_poll(RESULT_VALID | RUNNING, RESULT_VALID, 100, status, reached);
    bist_check_result(expected, "in the reference run");
    send_lines(ingress_next, packet_end(ingress_next - 1));
    drop_expected("the sweep");

    // The injected macro moves between the points, over cores 1 to 3 and the top.
    foreach (clk_offsets[i]) begin
      expected = macro_bit(sweep_macros[i]);
      set_test_ctrl(INJECT_BIST | 11'(sweep_macros[i]));
      fork
        bist_request();
        begin
          @(tap_updated);
          repeat (span + clk_offsets[i]) @(posedge clk);
          clk_reset(CLK_RESET_CYCLES);
        end
      join
      idle_cycles(100);
      for (int poll = 0; poll < 6; poll++) begin
        bist_status(status);
        if (status[1]) begin
          miss($sformatf("clk reset %0d cycles after the end: BIST running, status %b", clk_offsets[i], status));
        end
      end
      if (status[0]) begin
        bist_check_result(expected, $sformatf("with a clk reset %0d cycles after the end", clk_offsets[i]));
      end
      note($sformatf("clk reset %0d cycles after the end: status %b", clk_offsets[i], status));
    end

    // trst_n during the original transfer
    expected = macro_bit(157);
    set_test_ctrl(INJECT_BIST | 11'd157);
    fork
      bist_request();
      begin
        @(tap_updated);
        repeat (span + 10) @(posedge clk);
        tap_reset(TAP_RESET_NS);
      end
    join
    bist_poll(RESULT_VALID | RUNNING, RESULT_VALID, 20, status, reached);
    if (!reached) begin
      miss($sformatf("trst_n in the result transfer: result not readable, status %b", status));
    end else begin
      bist_check_result(expected, "with trst_n in the result transfer");
    end

    set_test_ctrl('0);
    run_case("after_bist", 100000);
  endtask

  // SCHEDULES
  // Each block goes in with the configuration ahead of it once the one before has left, so every
  // block finds the cluster idle and goes to core 0.
  task automatic run_case_in_turn(input string name, input longint limit);
    int left;
    load_case(name);
    left = packet_count;
    while (ingress_next < ingress_count && left > 0) begin
      send_lines(ingress_next, packet_end(first_header(ingress_next, 1'b0)));
      left--;
      wait_left(left, limit);
    end
    wait_packets(limit);
  endtask

  task automatic run_schedules();
    watchdog_cycles = 300000;

    // columns 0 to 2 named last, and one-edge layers rotated over fewer than 32 lanes
    run_case_in_turn("last_entry", 20000);
    run_case("idle_lanes", 20000);

    // a layer of one circulant ahead of wider ones
    run_case("one_circulant", 20000);
    run_case("random_schedules", 100000);

    // the four 19-edge rows decoded last, then in graph order
    run_case("wide_rows_last", 150000);
  endtask

  // INGRESS RATE
  // Edges are counted as the neighbour sees them, from the first rising edge at which a header is
  // offered (edge 0), and a beat counts as lost for every edge at which it waited.
  task automatic send_timed(input int first, output int header_edge, output int lost, output longint header_cycle);
    int last;
    last = packet_end(first);
    send_line(first);
    header_edge = line_waited;
    header_cycle = cycle;
    lost = 0;
    for (int i = first + 1; i <= last; i++) begin
      send_line(i);
      lost += line_waited;
    end
  endtask

  task automatic wait_left(input int left, input longint limit);
    longint start;
    start = cycle;
    while (waiting_count > left && cycle - start < limit) begin
      @(posedge clk);
    end
    if (waiting_count > left) begin
      miss($sformatf("case %s: %0d packets still due after %0d cycles", case_name, waiting_count, limit));
    end
  endtask

  // Packets of case ingress_rate in order: configuration of slot 0, block A, then the discarded
  // kinds (a) invalid slot, (b) K' of 0, (c) 40 beats too many, (d) iter_max of 0, then blocks B
  // and C. Schedule beats pass at the schedule store's rate, and block A's header waits for the
  // last entries, so these two figures are reported and not judged.
  task automatic run_ingress_rate();
    string  names [6] = '{"configuration", "block A", "packet (a)", "packet (b)", "packet (c)", "packet (d)"};
    int     header;
    int     header_edge;
    int     lost;
    longint taken;
    longint taken_first;
    int     first;
    watchdog_cycles = 250000;

    load_case("ingress_rate");
    header = 0;
    for (int p = 0; p < 6; p++) begin
      if (p >= 3) begin
        idle_cycles(20);
      end
      send_timed(header, header_edge, lost, taken);
      note($sformatf("%s: header taken at edge %0d, %0d edges lost in %0d beats after it", names[p], header_edge, lost,
                     ingress_next - header - 1));
      if (p != 1 && header_edge > HEADER_CHECK_CYCLES) begin
        miss($sformatf("%s: header taken at edge %0d of an idle ingress", names[p], header_edge));
      end
      if (p != 0 && lost != 0) begin
        miss($sformatf("%s: %0d edges lost after the header", names[p], lost));
      end
      header = ingress_next;
    end
    wait_left(2, 100000);

    // Two blocks back to back into idle cores. Block C's body fills staging while block B still
    // drains from it, so its lost edges are reported and not judged.
    send_timed(header, header_edge, lost, taken_first);
    note($sformatf("block B: header taken at edge %0d, %0d edges lost", header_edge, lost));
    if (header_edge > HEADER_CHECK_CYCLES || lost != 0) begin
      miss($sformatf("block B: header at edge %0d and %0d edges lost", header_edge, lost));
    end
    send_timed(ingress_next, header_edge, lost, taken);
    note($sformatf("block C: header taken at edge %0d, %0d edges lost, %0d cycles after that of block B", header_edge, lost,
                   taken - taken_first));
    if (header_edge > HEADER_CHECK_CYCLES || taken - taken_first > BLOCK_INTERVAL) begin
      miss($sformatf("block C: header at edge %0d, %0d cycles after that of block B (at most %0d)", header_edge,
                     taken - taken_first, BLOCK_INTERVAL));
    end
    wait_packets(100000);

    // (e) beats without a first-beat mark after a reset, counted from the first edge with rst_n high
    clk_reset(CLK_RESET_CYCLES);
    first = first_header(0, 1'b0) + 1;
    send_line(first);
    note($sformatf("packet (e): first beat after the reset taken at edge %0d with rst_n high", line_waited + 1));
    lost = 0;
    for (int i = first + 1; i < first + DISCARD_BEATS; i++) begin
      send_line(i);
      lost += line_waited;
    end
    note($sformatf("packet (e): %0d edges lost in the %0d beats after the first", lost, DISCARD_BEATS - 1));
    if (lost != 0) begin
      miss($sformatf("packet (e): %0d edges lost in %0d discarded beats", lost, DISCARD_BEATS - 1));
    end

    // a header after the discarded beats
    drop_expected("a clk reset");
    run_case("after_bist", 60000);
  endtask

  // RESET BETWEEN EDGES
  logic stop_sending = 1'b0;

  // After a stop the current packet is finished, so that ingress is left between packets.
  task automatic send_until_stopped();
    for (int i = ingress_next; i < ingress_count; i++) begin
      send_line(i);
      if (stop_sending && ingress_lines[i][256]) begin
        break;
      end
    end
  endtask

  // rst_n falls offset_ps before a rising edge, in the cycle after an edge at which both streams
  // moved and with ingress inside a packet body, and rises offset_ps before the 17th edge. Both
  // outputs are sampled at each edge, L0 being the first edge with rst_n low and H1 the first with
  // rst_n high again.
  task automatic reset_between_edges(input int offset_ps);
    int  tries;
    int  low_from;
    int  open_at;
    logic [259:0] line;
    tries = 0;
    low_from = -1;
    open_at = -1;

    forever begin
      @(negedge clk);
      #(0.05);
      line = ingress_lines[ingress_next];
      if (s_axis_tvalid && s_axis_tready && m_axis_tvalid && m_axis_tready && !line[258] && !line[256]
          && ingress_next + 1 < ingress_count && !ingress_lines[ingress_next + 1][258] && !ingress_lines[ingress_next + 1][256]) begin
        break;
      end
      tries++;
      if (tries == 100000 || ingress_next + 1 >= ingress_count) begin
        miss($sformatf("reset %0d ps before an edge: the two streams never moved together", offset_ps));
        stop_sending = 1'b1;
        return;
      end
    end

    @(posedge clk);
    #(clk_period_ns - offset_ps / 1000.0);
    rst_n = 1'b0;
    stop_sending = 1'b1;
    for (int e = 0; e < CLK_RESET_CYCLES; e++) begin
      @(posedge clk);
      if (low_from < 0 && !s_axis_tready && !m_axis_tvalid) begin
        low_from = e;
      end
    end
    #(clk_period_ns - offset_ps / 1000.0);
    rst_n = 1'b1;

    for (int e = 1; e <= 20 && open_at < 0; e++) begin
      @(posedge clk);
      if (s_axis_tready) begin
        open_at = e;
      end
    end
    note($sformatf("rst_n fell and rose %0d ps before an edge: both outputs low from L%0d, s_axis_tready high again at H%0d",
                   offset_ps, low_from, open_at));
    if (low_from < 0) begin
      miss($sformatf("reset %0d ps before an edge: the outputs were never both low", offset_ps));
    end
  endtask

  task automatic run_reset_edges();
    int offsets_ps [6] = '{30, 500, 1, 250, 750, 970};
    watchdog_cycles = 300000;

    foreach (offsets_ps[i]) begin
      load_case("reset_traffic");
      stop_sending = 1'b0;
      fork
        send_until_stopped();
        reset_between_edges(offsets_ps[i]);
      join
      drop_expected("a clk reset");

      // the cluster decodes after each reset
      idle_cycles(20);
      run_case("after_bist", 60000);
    end
  endtask

  // MEASUREMENTS
  // These runs give the figures of the documents. They are left out of design.json because they
  // would double the simulation time of its runs, and scripts/measure.sh builds the bench and runs them.
  localparam int RANDOM_MAPS = 8;
  localparam int RANDOM_ORDERS = 4;
  localparam int STEADY_BLOCKS = 16;
  localparam int BLOCK_BITS = 8448;

  function automatic logic [15:0] expected_tag(input int p);
    return egress_lines[packet_first[p] + packet_beats[p] - 1][15:0];
  endfunction

  // The case's one LLR packet goes out again under the tag of expected packet p.
  task automatic send_block_as(input int header, input int p, input logic [2:0] slot);
    ingress_lines[header][15:0] = expected_tag(p);
    ingress_lines[header][18:16] = slot;
    send_lines(header, packet_end(header));
  endtask

  // Each map configures slots 0 and 1 at two iteration limits, and its two blocks go in one after
  // the other into an idle cluster. A block's latency runs from its tlast to its status beat, as
  // in the workload run.
  task automatic run_iteration_maps();
    int          header;
    int          config_line;
    int          maps;
    longint      latency [2];
    int          iterations [2];
    int          slope;
    int          lowest;
    int          highest;
    int          over;
    string       name;
    logic [15:0] tag;
    watchdog_cycles = 2000000;

    load_case("iteration_maps");
    header = first_header(0, 1'b0);
    config_line = first_header(0, 1'b1);
    maps = packet_count / 2;
    lowest = 0;
    highest = 0;
    over = 0;

    for (int m = 0; m < maps; m++) begin
      for (int k = 0; k < 2; k++) begin
        send_lines(config_line, packet_end(config_line));
        config_line = packet_end(config_line) + 1;
      end
      for (int k = 0; k < 2; k++) begin
        send_block_as(header, 2 * m + k, 3'(k));
        wait_left(packet_count - 2 * m - k - 1, 100000);
        tag = expected_tag(2 * m + k);
        latency[k] = block_done_cycle.exists(tag) ? block_done_cycle[tag] - block_end_cycle[tag] : 0;
        iterations[k] = block_status.exists(tag) ? int'(block_status[tag][24:19]) : 0;
      end
      if (iterations[1] <= iterations[0]) begin
        miss($sformatf("map %0d: iterations %0d and %0d", m, iterations[0], iterations[1]));
        continue;
      end
      slope = int'((latency[1] - latency[0]) / (iterations[1] - iterations[0]));

      if (m == 0) begin
        name = "default";
      end else if (m == 1) begin
        name = "bank_map";
      end else if (m < 2 + RANDOM_MAPS) begin
        name = $sformatf("random_map_%0d", m - 2);
        lowest = (lowest == 0 || slope < lowest) ? slope : lowest;
        highest = (slope > highest) ? slope : highest;
        over += int'(slope > ITERATION_BUDGET);
      end else begin
        name = $sformatf("random_order_%0d", m - 2 - RANDOM_MAPS);
      end
      $display("FIGURE iteration_cycles_%s %0d", name, slope);
      note($sformatf("%s: latencies %0d and %0d at %0d and %0d iterations", name, latency[0], latency[1], iterations[0],
                     iterations[1]));
      if (m < 2 && slope > ITERATION_BUDGET) begin
        miss($sformatf("%s: %0d cycles an iteration, budget %0d", name, slope, ITERATION_BUDGET));
      end
    end
    $display("FIGURE iteration_cycles_random_map_lowest %0d", lowest);
    $display("FIGURE iteration_cycles_random_map_highest %0d", highest);
    $display("FIGURE iteration_cycles_random_map_over_budget %0d", over);
    wait_packets(100000);
  endtask

  // Blocks back to back into four cores, first with the bank map of slot 0 and then with that of
  // slot 1. The rate is taken over STEADY_BLOCKS status beats from that of the fifth block, so that
  // every core has taken a block from a full staging memory and further blocks still follow.
  task automatic run_throughput();
    string  names [2] = '{"bank_map", "default"};
    int     header;
    int     per_map;
    longint done [$];
    longint span;
    watchdog_cycles = 1000000;

    load_case("throughput");
    header = first_header(0, 1'b0);
    send_lines(0, header - 1);
    per_map = packet_count / 2;

    for (int m = 0; m < 2; m++) begin
      for (int p = m * per_map; p < (m + 1) * per_map; p++) begin
        send_block_as(header, p, 3'(m));
      end
      wait_left(packet_count - (m + 1) * per_map, 200000);

      done.delete();
      for (int p = m * per_map; p < (m + 1) * per_map; p++) begin
        if (block_done_cycle.exists(expected_tag(p))) begin
          done.push_back(block_done_cycle[expected_tag(p)]);
        end
      end
      done.sort();
      if (done.size() != per_map || per_map < STEADY_BLOCKS + 8) begin
        miss($sformatf("%s: %0d of %0d blocks left, %0d needed", names[m], done.size(), per_map, STEADY_BLOCKS + 8));
        continue;
      end
      foreach (done[i]) begin
        note($sformatf("%s: block %0d left at cycle %0d", names[m], i, done[i]));
      end
      span = done[4 + STEADY_BLOCKS] - done[4];
      $display("FIGURE block_cycles_%s %0d.%02d", names[m], span / STEADY_BLOCKS, (span % STEADY_BLOCKS) * 100 / STEADY_BLOCKS);
      $display("FIGURE throughput_gbps_%s %0.3f", names[m], real'(BLOCK_BITS) * STEADY_BLOCKS / real'(span));
    end
    wait_packets(100000);
  endtask

  // A configuration packet into an idle cluster, beat by beat, then the header of the block
  // behind it offered in the cycle after tlast.
  task automatic run_ingress_figures();
    int first;
    int last;
    int beat_cycles;
    int lowest;
    int highest;
    int total;
    watchdog_cycles = 100000;

    load_case("ingress_rate");
    first = first_header(0, 1'b1);
    last = packet_end(first);
    send_line(first);
    $display("FIGURE config_header_edge %0d", line_waited);

    lowest = 0;
    highest = 0;
    total = 0;
    for (int i = first + 1; i <= last; i++) begin
      send_line(i);
      beat_cycles = line_waited + 1;
      if (i > first + 1) begin
        lowest = (lowest == 0 || beat_cycles < lowest) ? beat_cycles : lowest;
        highest = (beat_cycles > highest) ? beat_cycles : highest;
        total += beat_cycles;
      end
    end
    $display("FIGURE schedule_beat_cycles_lowest %0d", lowest);
    $display("FIGURE schedule_beat_cycles_highest %0d", highest);
    $display("FIGURE schedule_beat_cycles_mean %0.2f", real'(total) / real'(last - first - 1));

    send_line(last + 1);
    $display("FIGURE header_after_config_edge %0d", line_waited);
    send_lines(ingress_next, packet_end(ingress_next));
    wait_left(packet_count - 1, 100000);
    drop_expected("the end of the measurement");
  endtask

  task automatic run_test(input string name);
    watchdog_start = cycle;
    case (name)
      "workload":      run_workload();
      "sizes":         run_sizes();
      "slots":         run_slots();
      "limits":        run_limits();
      "ecc":           run_ecc();
      "errors":        run_errors();
      "stalls":        run_stalls();
      "bist":          run_bist();
      "clk_reset":     run_clk_reset();
      "tap_reset":     run_tap_reset();
      "request_sweep": run_request_sweep();
      "result_sweep":  run_result_sweep();
      "schedules":     run_schedules();
      "ingress_rate":  run_ingress_rate();
      "reset_edges":   run_reset_edges();
      "iteration_maps":  run_iteration_maps();
      "throughput":      run_throughput();
      "ingress_figures": run_ingress_figures();
      default:         miss($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= seed * 32'h2545F491;
    if (random_state == 0) begin
      random_state = 1;
    end

    start_up(test_name == "tap_reset");

    // A run may name several tests, separated by commas, which follow one another.
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          run_test(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end

    idle_cycles(200);
    finish_run();
  end

endmodule
