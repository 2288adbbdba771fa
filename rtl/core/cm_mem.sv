// Check-message store of three tiers of 1024-bit words, each tier eight 256x128 macros wide.
module cm_mem #(
  parameter int LANES = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                read_valid,
  input  logic [9:0]          read_addr,
  input  logic                read_two_word,
  input  logic [5:0]          read_offset,     // second word, within the extension area
  input  logic                write_valid,
  input  logic [9:0]          write_addr,
  input  logic                write_two_word,
  input  logic [5:0]          write_offset,
  input  logic [35*LANES-1:0] write_message,   // held until the write is done
  output logic [32*LANES-1:0] read_word_a,     // third cycle after the request
  output logic [3*LANES-1:0]  read_word_b,

  input  logic                bist_en,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_cmp,
  input  logic                bist_expect,
  input  logic [3*LANES/4-1:0] bist_flip,
  output logic [3*LANES/4-1:0] bist_err
);

  // A row of more than 16 edges keeps signs 16 to 18 in a second word at 720 + offset,
  // which is tier 2. The sequencer puts the first words of such rows at words 0 to 47,
  // in tier 0, so both words are read or written in one cycle.
  localparam int TIERS       = 3;
  localparam int COLUMNS     = LANES / 4;
  localparam int WIDE        = 32 * LANES;
  localparam logic [7:0] EXTENSION = 8'd208;

  // DEFERRED WRITE
  logic       pending;
  logic [9:0] pending_addr;
  logic       pending_two_word;
  logic [5:0] pending_offset;
  logic       write_now;
  logic [9:0] write_word;
  logic       write_pair;
  logic [5:0] write_extension;

  // A read takes the port and the write waits in one register. Reads and writes each come once
  // per row group, and the sequencer begins no two row groups in consecutive cycles (a layer of
  // one circulant issues every other cycle), so the waiting write lands in the next cycle, before
  // another write comes and before the row result is replaced.
  assign write_now       = (write_valid || pending) && !read_valid;
  assign write_word      = pending ? pending_addr : write_addr;
  assign write_pair      = pending ? pending_two_word : write_two_word;
  assign write_extension = pending ? pending_offset : write_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (write_valid && read_valid) begin
      pending <= 1'b1;
    end else if (write_now) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && read_valid) begin
      pending_addr     <= write_addr;
      pending_two_word <= write_two_word;
      pending_offset   <= write_offset;
    end
  end

  // PORT REGISTERS
  logic [TIERS-1:0] tier_ce;
  logic [TIERS-1:0] tier_we;
  logic [7:0]       tier_addr [TIERS];
  logic             extension_write;   // tier 2 takes the second word
  logic [9:0]       access_word;
  logic             access_pair;
  logic [5:0]       access_extension;

  assign access_word      = read_valid ? read_addr : write_word;
  assign access_pair      = read_valid ? read_two_word : write_pair;
  assign access_extension = read_valid ? read_offset : write_extension;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tier_ce <= '0;
      tier_we <= '0;
    end else begin
      for (int t = 0; t < TIERS; t++) begin
        tier_ce[t] <= (read_valid || write_now)
                      && (access_word[9:8] == 2'(t) || (access_pair && t == TIERS - 1));
        tier_we[t] <= !read_valid && write_now
                      && (access_word[9:8] == 2'(t) || (access_pair && t == TIERS - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TIERS - 1; t++) begin
      tier_addr[t] <= access_word[7:0];
    end
    tier_addr[TIERS-1] <= access_pair ? EXTENSION + {2'b00, access_extension} : access_word[7:0];
    extension_write    <= access_pair;
  end

  // WRITE DATA
  logic [WIDE-1:0] tier_wdata [TIERS];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int t = 0; t < TIERS; t++) begin
        tier_wdata[t][32*k +: 32] = write_message[35*k +: 32];
      end
      if (extension_write) begin
        tier_wdata[TIERS-1][32*k+16 +: 3] = write_message[35*k+32 +: 3];
      end
    end
  end

  // MACROS
  logic [WIDE-1:0] rdata [TIERS];

  for (genvar tier = 0; tier < TIERS; tier++) begin : g_tier
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      sram_sp #(
        .DEPTH(256),
        .WIDTH(128)
      ) u_ram (
        .clk(clk),
        .ce(tier_ce[tier]),
        .we(tier_we[tier]),
        .addr(tier_addr[tier]),
        .wdata(tier_wdata[tier][128*column +: 128]),
        .rdata(rdata[tier][128*column +: 128]),
        .bist_en(bist_en),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_flip(bist_flip[COLUMNS*tier+column]),
        .bist_cmp(bist_cmp),
        .bist_expect(bist_expect),
        .bist_err(bist_err[COLUMNS*tier+column])
      );
    end
  end

  // READ SELECT
  logic [TIERS-1:0] read_macro;
  logic [TIERS-1:0] read_output;
  logic             read_launch;
  logic             read_arrival;
  logic             read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro   <= '0;
      read_output  <= '0;
      read_arrival <= 1'b0;
      read_launch  <= 1'b0;
    end else begin
      for (int t = 0; t < TIERS; t++) begin
        read_macro[t] <= read_valid && read_addr[9:8] == 2'(t);
      end
      read_launch  <= read_valid;
      read_output  <= read_macro;
      read_arrival <= read_launch;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_arrival),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int i = 0; i < WIDE; i++) begin
      read_word_a[i] <= (read_output[0] & rdata[0][i]) | (read_output[1] & rdata[1][i])
                      | (read_output[2] & rdata[2][i]);
    end
    for (int k = 0; k < LANES; k++) begin
      read_word_b[3*k +: 3] <= rdata[TIERS-1][32*k+16 +: 3];
    end
  end

endmodule
