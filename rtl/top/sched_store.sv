// Holds the eight schedule slots in two SECDED-protected macros, with their header registers.
module sched_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  ecc_flip,     // TEST_CTRL bits 10:9

  input  logic        header_write,
  input  logic [2:0]  header_slot,
  input  logic        header_bg,
  input  logic [8:0]  header_zc,
  input  logic [3:0]  header_words,
  input  logic [5:0]  header_lanes,
  input  logic [5:0]  header_rows,
  input  logic [3:0]  header_offset,
  input  logic [5:0]  header_iter_max,
  input  logic [9:0]  header_sched_len,

  input  logic [2:0]  ingress_slot,
  output logic        ingress_bg,
  output logic [8:0]  ingress_zc,
  output logic [5:0]  ingress_rows,

  input  logic [2:0]  dispatch_slot,
  output logic        dispatch_bg,
  output logic [8:0]  dispatch_zc,
  output logic [3:0]  dispatch_words,
  output logic [5:0]  dispatch_lanes,
  output logic [5:0]  dispatch_rows,
  output logic [3:0]  dispatch_offset,
  output logic [5:0]  dispatch_iter_max,
  output logic [9:0]  dispatch_sched_len,

  input  logic        entry_valid,
  input  logic [2:0]  entry_slot,
  input  logic [8:0]  entry_index,
  input  logic [31:0] entry_data,
  output logic        entry_ready,

  input  logic        read_valid,
  input  logic [2:0]  read_slot,
  input  logic [8:0]  read_index,
  output logic        read_data_valid,
  output logic [31:0] read_data,
  output logic        read_corrected,
  output logic        read_failed,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic        bist_data,
  input  logic [1:0]  bist_flip,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  output logic [1:0]  bist_err
);

  // (39,32) Hsiao code: data bit i is covered by the check bits set in CHECK_COLUMNS[7i+6:7i],
  // every column has weight three, and the check bits sit in codeword bits 38:32.
  // The table is listed from data bit 31 down to data bit 0.
  localparam logic [223:0] CHECK_COLUMNS = {
    7'h70, 7'h68, 7'h58, 7'h64, 7'h54, 7'h34, 7'h4c, 7'h2c,
    7'h1c, 7'h62, 7'h52, 7'h32, 7'h4a, 7'h2a, 7'h1a, 7'h46,
    7'h26, 7'h16, 7'h0e, 7'h51, 7'h31, 7'h49, 7'h29, 7'h19,
    7'h45, 7'h25, 7'h15, 7'h0d, 7'h43, 7'h23, 7'h13, 7'h0b
  };

  function automatic logic [6:0] check_bits(input logic [31:0] data);
    logic [6:0] check;
    check = 7'd0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        check = check ^ CHECK_COLUMNS[7*i +: 7];
      end
    end
    return check;
  endfunction

  // SLOT HEADERS
  logic       slot_bg        [8];
  logic [8:0] slot_zc        [8];
  logic [3:0] slot_words     [8];
  logic [5:0] slot_lanes     [8];
  logic [5:0] slot_rows      [8];
  logic [3:0] slot_offset    [8];
  logic [5:0] slot_iter_max  [8];
  logic [9:0] slot_sched_len [8];

  always_ff @(posedge clk) begin
    if (header_write) begin
      slot_bg[header_slot]        <= header_bg;
      slot_zc[header_slot]        <= header_zc;
      slot_words[header_slot]     <= header_words;
      slot_lanes[header_slot]     <= header_lanes;
      slot_rows[header_slot]      <= header_rows;
      slot_offset[header_slot]    <= header_offset;
      slot_iter_max[header_slot]  <= header_iter_max;
      slot_sched_len[header_slot] <= header_sched_len;
    end
  end

  assign ingress_bg         = slot_bg[ingress_slot];
  assign ingress_zc         = slot_zc[ingress_slot];
  assign ingress_rows       = slot_rows[ingress_slot];
  assign dispatch_bg        = slot_bg[dispatch_slot];
  assign dispatch_zc        = slot_zc[dispatch_slot];
  assign dispatch_words     = slot_words[dispatch_slot];
  assign dispatch_lanes     = slot_lanes[dispatch_slot];
  assign dispatch_rows      = slot_rows[dispatch_slot];
  assign dispatch_offset    = slot_offset[dispatch_slot];
  assign dispatch_iter_max  = slot_iter_max[dispatch_slot];
  assign dispatch_sched_len = slot_sched_len[dispatch_slot];

  // PORT ARBITRATION
  // Slots 0 to 3 live in macro 0 and slots 4 to 7 in macro 1. A read from dispatch feeds a
  // core without back-pressure, so it wins the macro and the entry write waits.
  logic [1:0]  read_hit;
  logic [1:0]  write_hit;
  logic [1:0]  macro_ce;
  logic [1:0]  macro_we;
  logic [10:0] macro_addr [2];
  logic [38:0] macro_wdata;
  logic [38:0] codeword;
  logic [38:0] flip;
  logic [38:0] macro_rdata [2];

  assign entry_ready = !(read_valid && (read_slot[2] == entry_slot[2]));
  assign flip        = {37'd0, ecc_flip[1], ecc_flip[0] | ecc_flip[1]};
  assign codeword    = {check_bits(entry_data), entry_data} ^ flip;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_hit[m]  = read_valid && (read_slot[2] == 1'(m));
      write_hit[m] = entry_valid && (entry_slot[2] == 1'(m)) && !read_hit[m];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 2'b00;
      macro_we <= 2'b00;
    end else begin
      macro_ce <= read_hit | write_hit;
      macro_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      macro_addr[m] <= read_hit[m] ? {read_slot[1:0], read_index} : {entry_slot[1:0], entry_index};
    end
    macro_wdata <= codeword;
  end

  // MACROS
  sram_sp #(.DEPTH(2048), .WIDTH(39)) u_bank0 (
    .clk(clk),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .addr(macro_addr[0]),
    .wdata(macro_wdata),
    .rdata(macro_rdata[0]),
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

  sram_sp #(.DEPTH(2048), .WIDTH(39)) u_bank1 (
    .clk(clk),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .addr(macro_addr[1]),
    .wdata(macro_wdata),
    .rdata(macro_rdata[1]),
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

  // READ PIPELINE
  logic        read_valid_1;
  logic        read_valid_2;
  logic        read_valid_3;
  logic        read_macro_1;
  logic        read_macro_2;
  logic [38:0] read_word;
  logic [6:0]  syndrome;
  logic [31:0] error_bits;
  logic        check_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1    <= 1'b0;
      read_valid_2    <= 1'b0;
      read_valid_3    <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_valid_1    <= read_valid;
      read_valid_2    <= read_valid_1;
      read_valid_3    <= read_valid_2;
      read_data_valid <= read_valid_3;
    end
  end

  // The macro is chosen ahead of the output register; its 218 ps clock-to-output leaves room for one mux.
  always_ff @(posedge clk) begin
    read_macro_1 <= read_slot[2];
    read_macro_2 <= read_macro_1;
    read_word    <= read_macro_2 ? macro_rdata[1] : macro_rdata[0];
  end

  // DECODE
  assign syndrome = check_bits(read_word[31:0]) ^ read_word[38:32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      error_bits[i] = (syndrome == CHECK_COLUMNS[7*i +: 7]);
    end
  end

  assign check_error = (syndrome == 7'h01) || (syndrome == 7'h02) || (syndrome == 7'h04)
                       || (syndrome == 7'h08) || (syndrome == 7'h10) || (syndrome == 7'h20)
                       || (syndrome == 7'h40);

  always_ff @(posedge clk) begin
    read_data      <= read_word[31:0] ^ error_bits;
    read_corrected <= (|error_bits) || check_error;
    read_failed    <= (syndrome != 7'd0) && !(|error_bits) && !check_error;
  end

endmodule
