// Posterior store of four banks, each two 256x128 macros wide, one access per bank a cycle.
module llr_mem #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               read_valid,
  input  logic [1:0]         read_bank,
  input  logic [7:0]         read_addr,
  input  logic               write_valid,
  input  logic [1:0]         write_bank,
  input  logic [7:0]         write_addr,
  input  logic [8*LANES-1:0] write_data,
  output logic [8*LANES-1:0] read_data,     // third cycle after the request

  input  logic               bist_en,
  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_cmp,
  input  logic               bist_expect,
  input  logic [7:0]         bist_flip,
  output logic [7:0]         bist_err
);

  localparam int BANKS = 4;
  localparam int HALF  = 4 * LANES;

  logic [BANKS-1:0]   bank_ce;
  logic [BANKS-1:0]   bank_we;
  logic [7:0]         bank_addr [BANKS];
  logic [8*LANES-1:0] wdata;
  logic [8*LANES-1:0] rdata [BANKS];
  logic [BANKS-1:0]   read_macro;      // bank read in the macro cycle
  logic [BANKS-1:0]   read_output;     // bank whose output is valid
  logic               write_clk;
  logic               read_clk;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce     <= '0;
      bank_we     <= '0;
      read_macro  <= '0;
      read_output <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_ce[b]    <= (read_valid && read_bank == 2'(b)) || (write_valid && write_bank == 2'(b));
        bank_we[b]    <= write_valid && write_bank == 2'(b);
        read_macro[b] <= read_valid && read_bank == 2'(b);
      end
      read_output <= read_macro;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_addr[b] <= (write_valid && write_bank == 2'(b)) ? write_addr : read_addr;
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wdata <= write_data;
  end

  // MACROS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_sp #(
        .DEPTH(256),
        .WIDTH(HALF)
      ) u_ram (
        .clk(clk),
        .ce(bank_ce[bank]),
        .we(bank_we[bank]),
        .addr(bank_addr[bank]),
        .wdata(wdata[HALF*half +: HALF]),
        .rdata(rdata[bank][HALF*half +: HALF]),
        .bist_en(bist_en),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_flip(bist_flip[2*bank+half]),
        .bist_cmp(bist_cmp),
        .bist_expect(bist_expect),
        .bist_err(bist_err[2*bank+half])
      );
    end
  end

  // READ SELECT
  clock_gate u_read_gate (
    .clk(clk),
    .enable(|read_output),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int i = 0; i < 8*LANES; i++) begin
      read_data[i] <= (read_output[0] & rdata[0][i]) | (read_output[1] & rdata[1][i])
                    | (read_output[2] & rdata[2][i]) | (read_output[3] & rdata[3][i]);
    end
  end

endmodule
