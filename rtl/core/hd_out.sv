// Hard-decision output of the information columns, one word a cycle once the grant is seen.
module hd_out #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic [8:0]         word_count,
  output logic               read_request,
  input  logic [8*LANES-1:0] read_data,      // third cycle after the request

  input  logic               hd_ready,
  output logic               hd_valid,
  output logic [LANES-1:0]   hd_data,
  output logic               hd_last,
  output logic               done
);

  // Credits cover the output register, the buffer and the three cycles of read latency,
  // so that words keep coming one a cycle once the grant is seen.
  localparam int DEPTH   = 4;
  localparam int CREDITS = DEPTH + 1;

  logic [8:0]       remaining;
  logic [2:0]       live;          // reads in flight
  logic [2:0]       live_last;
  logic [LANES:0]   buffer [DEPTH];
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       stored;
  logic             taken;
  logic             arrive;
  logic             advance;
  logic [2:0]       in_flight;
  logic [3:0]       occupied;
  logic [LANES-1:0] signs;

  assign taken     = hd_valid && hd_ready;
  assign arrive    = live[2];
  assign advance   = (!hd_valid || taken) && stored != 3'd0;
  assign in_flight = {2'b00, live[0]} + {2'b00, live[1]} + {2'b00, live[2]};
  assign occupied  = {3'b000, hd_valid} + {1'b0, stored} + {1'b0, in_flight};

  assign read_request = remaining != 9'd0 && occupied - {3'b000, taken} < 4'(CREDITS);

  // READS IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      live      <= '0;
    end else begin
      if (start) begin
        remaining <= word_count;
      end else if (read_request) begin
        remaining <= remaining - 9'd1;
      end
      live <= {live[1:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    live_last <= {live_last[1:0], read_request && remaining == 9'd1};
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      signs[k] = read_data[8*k+7];
    end
  end

  // BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head   <= '0;
      tail   <= '0;
      stored <= '0;
    end else begin
      if (arrive) begin
        tail <= tail + 2'd1;
      end
      if (advance) begin
        head <= head + 2'd1;
      end
      stored <= stored + {2'b00, arrive} - {2'b00, advance};
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      buffer[tail] <= {live_last[2], signs};
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd_valid <= 1'b0;
      hd_last  <= 1'b0;
      done     <= 1'b0;
    end else begin
      if (advance) begin
        hd_valid <= 1'b1;
        hd_last  <= buffer[head][LANES];
      end else if (taken) begin
        hd_valid <= 1'b0;
        hd_last  <= 1'b0;
      end
      done <= taken && hd_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      hd_data <= buffer[head][LANES-1:0];
    end
  end

endmodule
