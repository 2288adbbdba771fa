// Single-port SRAM wrapper with the memory BIST port and read compare.
module sram_sp #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 128,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,

  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  output logic [WIDTH-1:0]     rdata,

  input  logic                 bist_en,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic                 bist_data,    // background written
  input  logic                 bist_flip,    // fault injection on bit 0
  input  logic                 bist_cmp,     // rdata holds a BIST read
  input  logic                 bist_expect,  // background expected in rdata
  output logic                 bist_err
);

  logic                 ram_ce;
  logic                 ram_we;
  logic [ADDR_BITS-1:0] ram_addr;
  logic [WIDTH-1:0]     ram_wdata;
  logic [WIDTH-1:0]     bist_word;
  logic                 bist_select;   // local copy of bist_en

  // PORT SELECT
  // Each wrapper registers its own select, one cycle behind bist_en, because one shared select would fan out to
  // every data bit of every macro. The BIST controllers raise bist_en a cycle ahead of the first operation.
  always_ff @(posedge clk) begin
    bist_select <= bist_en;
  end

  assign bist_word = {WIDTH{bist_data}} ^ {{(WIDTH-1){1'b0}}, bist_flip};
  assign ram_ce    = bist_select ? bist_ce : ce;
  assign ram_we    = bist_select ? bist_we : we;
  assign ram_addr  = bist_select ? bist_addr : addr;
  assign ram_wdata = bist_select ? bist_word : wdata;

  // MACRO
  generate
    if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
      fakeram_256x128 u_ram (
        .clk(clk), .ce_in(ram_ce), .we_in(ram_we), .addr_in(ram_addr),
        .wd_in(ram_wdata), .rd_out(rdata)
      );
    end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
      fakeram7_256x32 u_ram (
        .clk(clk), .ce_in(ram_ce), .we_in(ram_we), .addr_in(ram_addr),
        .wd_in(ram_wdata), .rd_out(rdata)
      );
    end else if (DEPTH == 256 && WIDTH == 256) begin : g_256x256
      fakeram7_256x256 u_ram (
        .clk(clk), .ce_in(ram_ce), .we_in(ram_we), .addr_in(ram_addr),
        .wd_in(ram_wdata), .rd_out(rdata)
      );
    end else if (DEPTH == 2048 && WIDTH == 39) begin : g_2048x39
      fakeram7_2048x39 u_ram (
        .clk(clk), .ce_in(ram_ce), .we_in(ram_we), .addr_in(ram_addr),
        .wd_in(ram_wdata), .rd_out(rdata)
      );
    end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_ram (
        .clk(clk), .ce_in(ram_ce), .we_in(ram_we), .addr_in(ram_addr),
        .wd_in(ram_wdata), .rd_out(rdata)
      );
    end
  endgenerate

  // BIST COMPARE
  always_ff @(posedge clk) begin
    bist_err <= bist_cmp && (rdata != {WIDTH{bist_expect}});
  end

endmodule
