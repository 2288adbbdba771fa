`timescale 1ns / 1ps

module fourstate_tb;

  localparam int      RESET_CYCLES = 16;
  localparam real     TAP_RESET_NS = 40.0;
  localparam real     CLK_PERIOD_NS = 1.0;
  localparam real     TCK_PERIOD_NS = 20.0;
  localparam real     TCK_OFFSET_NS = 3.3;
  localparam int      IDLE_CYCLES = 300;
  localparam int      DECODE_LIMIT = 200000;
  localparam int      MAX_LINES = 4096;
  localparam int      MAX_PRINTED = 20;
  localparam [31:0]   IDCODE = 32'h1FEC4001;

  string  case_name = "iter_limit";
  string  phase = "reset";
  int     misses = 0;
  longint cycle = 0;

  // CLOCKS
  // tck rests low until the TAP reset has ended, as the interface allows.
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic tck_run = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    wait (tck_run);
    #(TCK_OFFSET_NS);
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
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
  logic         m_axis_tready = 1'b1;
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

  // REPORTING
  function automatic void miss(input string text);
    misses++;
    if (misses <= MAX_PRINTED) begin
      $display("fourstate: FAIL cycle %0d (%s): %s", cycle, phase, text);
    end
  endfunction

  // CONTROL OUTPUTS
  // Handshake outputs are judged from the second clk edge with rst_n low, after which the reset synchronizer holds them
  // low, and the rest once their own reset has ended.
  // m_axis_tdata and m_axis_tuser are payload and are judged only while m_axis_tvalid is high.
  logic        handshake_checked = 1'b0;
  logic        clk_released = 1'b0;
  logic        tap_released = 1'b0;
  logic [15:0] reported = '0;

  task automatic judge(input int index, input string name, input logic unknown, input string value);
    if (unknown && !reported[index]) begin
      reported[index] = 1'b1;
      miss($sformatf("%s is %s", name, value));
    end
  endtask

  always @(negedge clk) begin
    if (handshake_checked) begin
      judge(0, "s_axis_tready", $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready));
      judge(1, "m_axis_tvalid", $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
    end
    if (tap_released) begin
      judge(3, "tdo", $isunknown(tdo), $sformatf("%b", tdo));
    end
    if (clk_released) begin
      judge(2, "m_axis_tlast", $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast));
      judge(4, "scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      if (m_axis_tvalid === 1'b1) begin
        judge(5, "m_axis_tuser with m_axis_tvalid high", $isunknown(m_axis_tuser), $sformatf("%b", m_axis_tuser));
        judge(6, "m_axis_tdata with m_axis_tvalid high", $isunknown(m_axis_tdata), $sformatf("%h", m_axis_tdata));
      end
    end
  end

  int low_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges <= low_edges + 1;
      if (low_edges >= 1) begin
        handshake_checked <= 1'b1;
      end
    end
  end

  // EGRESS
  logic [67:0] egress_lines [MAX_LINES];
  int          beats_expected = 0;
  int          beats_seen = 0;
  int          packets_expected = 0;
  int          packets_seen = 0;

  always @(posedge clk) begin
    if (clk_released && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (beats_seen >= beats_expected) begin
        miss($sformatf("egress beat %h beyond the %0d expected", m_axis_tdata, beats_expected));
      end else begin
        logic [67:0] want;
        logic [67:0] got;
        logic [67:0] mask;
        want = egress_lines[beats_seen];
        got = {1'b0, m_axis_tuser, m_axis_tlast, m_axis_tdata};
        mask = {1'b0, {67{1'b1}}};
        if (want[64]) begin
          mask[26:25] = 2'b00;
        end
        if (((got ^ want) & mask) !== '0) begin
          miss($sformatf("egress beat %0d is %h, expected %h", beats_seen, got, want));
        end
      end
      beats_seen++;
      if (m_axis_tlast === 1'b1) begin
        packets_seen++;
      end
    end
  end

  // STIMULUS
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic read_idcode();
    logic        out;
    logic [31:0] value;
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, out);
      value[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (value !== IDCODE) begin
      miss($sformatf("IDCODE read %h, expected %h", value, IDCODE));
    end
  endtask

  logic [259:0] ingress_lines [MAX_LINES];
  logic [31:0]  meta [3];

  function automatic logic readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic decode_case();
    string stem;
    int    waited;
    stem = {"tests/cases/", case_name};
    if (!readable({stem, ".meta.hex"}) || !readable({stem, ".ingress.hex"}) || !readable({stem, ".egress.hex"})) begin
      miss($sformatf("case %s is missing from tests/cases", case_name));
      disable decode_case;
    end
    $readmemh({stem, ".meta.hex"}, meta, 0, 2);
    $readmemh({stem, ".ingress.hex"}, ingress_lines, 0, meta[0] - 1);
    $readmemh({stem, ".egress.hex"}, egress_lines, 0, meta[1] - 1);
    beats_expected = meta[1];
    packets_expected = meta[2];

    for (int i = 0; i < meta[0]; i++) begin
      @(negedge clk);
      s_axis_tdata  = ingress_lines[i][255:0];
      s_axis_tlast  = ingress_lines[i][256];
      s_axis_tuser  = ingress_lines[i][258:257];
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;
    s_axis_tdata  = '0;

    waited = 0;
    while (packets_seen < packets_expected && waited < DECODE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (packets_seen < packets_expected) begin
      miss($sformatf("%0d of %0d egress packets after %0d cycles", packets_seen, packets_expected, DECODE_LIMIT));
    end else if (beats_seen != beats_expected) begin
      miss($sformatf("%0d egress beats, expected %0d", beats_seen, beats_expected));
    end
    $display("fourstate: case %s, %0d ingress beats, %0d egress beats, done at cycle %0d", case_name, meta[0],
             beats_seen, cycle);
  endtask

  // SEQUENCE
  // Both resets start together at their minimum lengths, from the simulator's unknown start state.
  initial begin
    void'($value$plusargs("case=%s", case_name));

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        clk_released = 1'b1;
        phase = "idle after reset";
      end
      begin
        #(TAP_RESET_NS);
        trst_n = 1'b1;
        tap_released = 1'b1;
      end
    join
    tck_run = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    phase = "IDCODE read";
    read_idcode();

    phase = "decode";
    decode_case();

    phase = "idle after decode";
    repeat (IDLE_CYCLES) @(posedge clk);

    if (misses == 0) begin
      $display("fourstate: PASS, %0d cycles without an unknown control output", cycle);
    end else begin
      $display("fourstate: FAIL, %0d misses", misses);
    end
    $finish;
  end

endmodule
