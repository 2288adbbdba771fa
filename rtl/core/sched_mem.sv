// Local schedule store, with each shift split into a word offset and a lane rotation on loading.
module sched_mem (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  words,
  input  logic        load_start,
  input  logic        load_valid,
  input  logic [31:0] load_entry,
  output logic        load_busy,

  input  logic        read_valid,
  input  logic [8:0]  read_index,
  output logic [19:0] read_entry,    // third cycle after the request

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic [1:0]  bist_flip,
  output logic [1:0]  bist_err
);

  // Stored entry: [3:0] shift mod W, [8:4] shift / W, [16:9] base x W, [18:17] bank,
  // [19] layer end.

  function automatic logic [9:0] divide_step(input logic [8:0] remainder, input logic [8:0] divisor);
    logic [9:0] difference;
    difference = {1'b0, remainder} - {1'b0, divisor};
    return difference[9] ? {1'b0, remainder} : {1'b1, difference[8:0]};
  endfunction

  // DIVIDE STAGE 1
  logic       first_valid;
  logic [8:0] first_remainder;
  logic [1:0] first_quotient;
  logic [1:0] first_bank;
  logic [4:0] first_base;
  logic       first_end;
  logic [1:0] first_quotient_next;
  logic [8:0] first_remainder_next;

  always_comb begin
    logic [9:0] step4;
    logic [9:0] step3;
    step4                = divide_step(load_entry[15:7], {1'b0, words, 4'b0000});
    step3                = divide_step(step4[8:0], {2'b00, words, 3'b000});
    first_quotient_next  = {step4[9], step3[9]};
    first_remainder_next = step3[8:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_remainder <= first_remainder_next;
    first_quotient  <= first_quotient_next;
    first_bank      <= load_entry[17:16];
    first_base      <= load_entry[22:18];
    first_end       <= load_entry[28];
  end

  // DIVIDE STAGE 2
  logic       second_valid;
  logic [4:0] second_remainder;
  logic [3:0] second_quotient;
  logic [1:0] second_bank;
  logic [4:0] second_base;
  logic       second_end;
  logic [9:0] step2;
  logic [9:0] step1;

  assign step2 = divide_step(first_remainder, {3'b000, words, 2'b00});
  assign step1 = divide_step(step2[8:0], {4'b0000, words, 1'b0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_remainder <= step1[4:0];
    second_quotient  <= {first_quotient, step2[9], step1[9]};
    second_bank      <= first_bank;
    second_base      <= first_base;
    second_end       <= first_end;
  end

  // LAST STEP AND WORD BASE
  logic [9:0] step0;
  logic [7:0] word_base;
  logic [8:0] write_index;
  logic [1:0] macro_ce;
  logic [1:0] macro_we;
  logic [7:0] macro_addr;
  logic [31:0] macro_wdata;

  assign step0     = divide_step({4'b0000, second_remainder}, {5'b00000, words});
  assign word_base = 8'(second_base * words);

  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      write_index <= '0;
    end else if (second_valid) begin
      write_index <= write_index + 9'd1;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        macro_ce[m] <= (second_valid && write_index[8] == 1'(m)) || (read_valid && read_index[8] == 1'(m));
        macro_we[m] <= second_valid && write_index[8] == 1'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    macro_addr  <= second_valid ? write_index[7:0] : read_index[7:0];
    macro_wdata <= {12'd0, second_end, second_bank, word_base[7:0], second_quotient, step0[9], step0[3:0]};
  end

  assign load_busy = first_valid || second_valid || macro_we != 2'b00;

  // MACROS
  logic [31:0] rdata [2];

  for (genvar part = 0; part < 2; part++) begin : g_macro
    sram_sp #(
      .DEPTH(256),
      .WIDTH(32)
    ) u_ram (
      .clk(clk),
      .ce(macro_ce[part]),
      .we(macro_we[part]),
      .addr(macro_addr),
      .wdata(macro_wdata),
      .rdata(rdata[part]),
      .bist_en(bist_en),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_flip(bist_flip[part]),
      .bist_cmp(bist_cmp),
      .bist_expect(bist_expect),
      .bist_err(bist_err[part])
    );
  end

  // READ SELECT
  logic [1:0] read_macro;
  logic [1:0] read_output;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro  <= '0;
      read_output <= '0;
    end else begin
      read_macro  <= {read_valid && read_index[8], read_valid && !read_index[8]};
      read_output <= read_macro;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= ({20{read_output[0]}} & rdata[0][19:0]) | ({20{read_output[1]}} & rdata[1][19:0]);
  end

endmodule
