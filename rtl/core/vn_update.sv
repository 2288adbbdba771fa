// Posterior update: L = clip(v + c2v) for each lane, with the hard-decision change flag.
module vn_update #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               scan_en,

  input  logic               add_valid,
  input  logic [8*LANES-1:0] variable_word,   // v per lane
  input  logic [LANES-1:0]   hard_read,       // hard decision of L as read
  input  logic [6*LANES-1:0] check_message,   // {sign before v, magnitude} per lane
  output logic [8*LANES-1:0] posterior,
  output logic               changed          // some hard decision differs from the one read
);

  logic             add_clk;
  logic [LANES-1:0] flipped;
  logic [7:0]       sum [LANES];

  // Both sums are formed at once and the sign picks one, which keeps the path from the FIFO
  // output short. Clipping keeps the sign, so the change flag looks at the sum alone.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [8:0] value;
      logic [8:0] magnitude;
      logic [8:0] raised;
      logic [8:0] lowered;
      logic       negative;
      value     = {variable_word[8*k+7], variable_word[8*k +: 8]};
      magnitude = {4'b0000, check_message[6*k +: 5]};
      raised    = value + magnitude;
      lowered   = value - magnitude;
      negative  = check_message[6*k+5] ^ variable_word[8*k+7];
      if (negative) begin
        sum[k] = (lowered[8] && (!lowered[7] || lowered[6:0] == 7'd0)) ? 8'h81 : lowered[7:0];   // -127
      end else begin
        sum[k] = (!raised[8] && raised[7]) ? 8'd127 : raised[7:0];
      end
      flipped[k] = (negative ? lowered[8] : raised[8]) != hard_read[k];
    end
  end

  assign changed = add_valid && flipped != '0;

  clock_gate u_add_gate (
    .clk(clk),
    .enable(add_valid),
    .test_enable(scan_en),
    .gated_clk(add_clk)
  );

  always_ff @(posedge add_clk) begin
    for (int k = 0; k < LANES; k++) begin
      posterior[8*k +: 8] <= sum[k];
    end
  end

endmodule
