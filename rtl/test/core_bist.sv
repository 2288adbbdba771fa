// Memory BIST of one core, March C- on its 38 macros with a fail flag for each.
module core_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        inject_en,
  input  logic [5:0]  inject_sel,
  output logic        bist_en,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_expect,
  output logic        fifo_ce,
  output logic        fifo_cmp,
  output logic [37:0] bist_flip,
  input  logic [37:0] bist_err,
  output logic        done,
  output logic [37:0] fail
);

  localparam int MACROS     = 38;
  localparam int FIFO_DEPTH = 64;

  logic       march_busy;
  logic       march_done;
  logic       march_ce;
  logic       march_we;
  logic [7:0] march_addr;
  logic       march_data;
  logic       march_cmp;
  logic       march_expect;
  logic       march_done_q;   // in step with the last error flag

  // MARCH ENGINE
  march_engine #(
    .ADDR_BITS(8)
  ) u_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(march_busy),
    .done(march_done),
    .ce(march_ce),
    .we(march_we),
    .addr(march_addr),
    .data(march_data),
    .cmp(march_cmp),
    .expect_value(march_expect)
  );

  // MACRO BUS
  // The bus is registered once more here because it fans out to all 38 wrappers across the core.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en      <= 1'b0;
      bist_ce      <= 1'b0;
      bist_cmp     <= 1'b0;
      fifo_ce      <= 1'b0;
      fifo_cmp     <= 1'b0;
      march_done_q <= 1'b0;
    end else begin
      bist_en      <= march_busy || start;
      bist_ce      <= march_ce;
      bist_cmp     <= march_cmp;
      fifo_ce      <= march_ce && march_addr < 8'(FIFO_DEPTH);
      fifo_cmp     <= march_cmp && fifo_ce;
      march_done_q <= march_done;
    end
  end

  always_ff @(posedge clk) begin
    bist_we     <= march_we;
    bist_addr   <= march_addr;
    bist_data   <= march_data;
    bist_expect <= march_expect;
  end

  // FAULT INJECTION
  always_ff @(posedge clk) begin
    for (int i = 0; i < MACROS; i++) begin
      bist_flip[i] <= inject_en && inject_sel == 6'(i);
    end
  end

  // FAIL FLAGS
  always_ff @(posedge clk) begin
    if (start) begin
      fail <= '0;
    end else begin
      fail <= fail | bist_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else if (march_done_q) begin
      done <= 1'b1;
    end
  end

endmodule
