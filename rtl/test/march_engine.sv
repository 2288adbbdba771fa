// March C- sequencer for the BIST port of a group of memory wrappers.
module march_engine #(
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic                 ce,
  output logic                 we,
  output logic [ADDR_BITS-1:0] addr,
  output logic                 data,
  output logic                 cmp,
  output logic                 expect_value
);

  // ELEMENTS
  localparam logic [2:0] FIRST_DOWN = 3'd3;
  localparam logic [2:0] LAST_DOWN  = 3'd4;
  localparam logic [2:0] LAST       = 3'd5;

  logic [2:0] element;        // up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0] next_element;
  logic       down;
  logic       next_down;
  logic       last_addr;
  logic       step;

  // ADDRESS ORDER
  assign down         = element == FIRST_DOWN || element == LAST_DOWN;
  assign next_element = element + 3'd1;
  assign next_down    = next_element == FIRST_DOWN || next_element == LAST_DOWN;
  assign last_addr    = down ? addr == '0 : addr == '1;

  // A write ends the visit of an address, and so does the read of the single-read element.
  assign step = we || element == LAST;

  // OPERATION SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce <= 1'b0;
    end else if (start) begin
      ce <= 1'b1;
    end else if (ce && step && last_addr && element == LAST) begin
      ce <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= '0;
      addr    <= '0;
      we      <= 1'b1;
    end else if (ce) begin
      if (!step) begin
        we <= 1'b1;
      end else if (!last_addr) begin
        addr <= down ? addr - ADDR_BITS'(1) : addr + ADDR_BITS'(1);
        we   <= element == '0;
      end else if (element != LAST) begin
        element <= next_element;
        addr    <= next_down ? '1 : '0;
        we      <= 1'b0;
      end
    end
  end

  // Each element writes the complement of what it reads, so bit 0 of the element gives both.
  assign data = element[0];

  // READ COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp <= 1'b0;
    end else begin
      cmp <= ce && !we;
    end
  end

  always_ff @(posedge clk) begin
    expect_value <= !element[0];
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && cmp && !ce;
      if (start) begin
        busy <= 1'b1;
      end else if (cmp && !ce) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
