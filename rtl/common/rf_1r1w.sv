// One-read one-write register file wrapper with the memory BIST port.
module rf_1r1w #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,

  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] raddr,
  output logic [WIDTH-1:0]     rdata,
  input  logic                 wen,
  input  logic [ADDR_BITS-1:0] waddr,
  input  logic [WIDTH-1:0]     wdata,

  input  logic                 bist_en,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_flip,
  input  logic                 bist_cmp,
  input  logic                 bist_expect,
  output logic                 bist_err
);

  logic                 ram_ren;
  logic                 ram_wen;
  logic [ADDR_BITS-1:0] ram_raddr;
  logic [ADDR_BITS-1:0] ram_waddr;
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
  assign ram_ren   = bist_select ? (bist_ce & ~bist_we) : ren;
  assign ram_wen   = bist_select ? (bist_ce & bist_we) : wen;
  assign ram_raddr = bist_select ? bist_addr : raddr;
  assign ram_waddr = bist_select ? bist_addr : waddr;
  assign ram_wdata = bist_select ? bist_word : wdata;

  // MACRO
  fakeregfile_64x64 u_ram (
    .rclk(clk), .ren_in(ram_ren), .raddr_in(ram_raddr), .rdata_out(rdata),
    .wclk(clk), .wen_in(ram_wen), .waddr_in(ram_waddr), .wdata_in(ram_wdata),
    .wmask_in({WIDTH{1'b1}})
  );

  // BIST COMPARE
  always_ff @(posedge clk) begin
    bist_err <= bist_cmp && (rdata != {WIDTH{bist_expect}});
  end

endmodule
