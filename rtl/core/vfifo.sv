// Variable-to-check FIFO of four 64x64 register files, with the hard decisions read beside it.
module vfifo #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,

  input  logic               push,          // data registers load in this cycle
  input  logic [8*LANES-1:0] push_data,
  input  logic [LANES-1:0]   push_hard,
  input  logic               pop,           // data leaves two cycles later
  output logic [8*LANES-1:0] pop_data,
  output logic [LANES-1:0]   pop_hard,

  input  logic               bist_en,
  input  logic               fifo_ce,
  input  logic               bist_we,
  input  logic [5:0]         bist_addr,
  input  logic               bist_data,
  input  logic               fifo_cmp,
  input  logic               bist_expect,
  input  logic [3:0]         bist_flip,
  output logic [3:0]         bist_err
);

  // Entries in use peak at a row group of 19 and three pushes of the next. The hard decision
  // of each value does not fit beside v in eight bits, so it is kept in flip-flops.
  localparam int PARTS   = 8 * LANES / 64;
  localparam int ENTRIES = 24;

  logic       write_enable;
  logic [4:0] write_addr;
  logic       read_enable;
  logic [4:0] read_addr;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      write_enable  <= 1'b0;
      read_enable   <= 1'b0;
    end else begin
      write_enable <= push;
      read_enable  <= pop;
      if (push) begin
        write_pointer <= (write_pointer == 5'(ENTRIES - 1)) ? 5'd0 : write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 5'(ENTRIES - 1)) ? 5'd0 : read_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= write_pointer;
    read_addr  <= read_pointer;
  end

  // MACROS
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    rf_1r1w #(
      .DEPTH(64),
      .WIDTH(64)
    ) u_ram (
      .clk(clk),
      .ren(read_enable),
      .raddr({1'b0, read_addr}),
      .rdata(pop_data[64*part +: 64]),
      .wen(write_enable),
      .waddr({1'b0, write_addr}),
      .wdata(push_data[64*part +: 64]),
      .bist_en(bist_en),
      .bist_ce(fifo_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_flip(bist_flip[part]),
      .bist_cmp(fifo_cmp),
      .bist_expect(bist_expect),
      .bist_err(bist_err[part])
    );
  end

  // HARD DECISIONS
  logic [LANES-1:0] hard_store [ENTRIES];
  logic             read_clk;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             entry_clk;
    logic [LANES-1:0] hard;

    clock_gate u_gate (
      .clk(clk),
      .enable(write_enable && write_addr == 5'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      hard <= push_hard;
    end

    assign hard_store[entry] = hard;
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    pop_hard <= hard_store[read_addr];
  end

endmodule
