// Stopping-rule flags of the two iterations in flight.
module syndrome #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             row_valid,
  input  logic             row_tag,
  input  logic [LANES-1:0] row_parity,
  input  logic             change_valid,     // already qualified by the add stage
  input  logic             change_tag,
  input  logic             release_valid,    // iteration decided, its flag is reused two later
  input  logic             release_tag,
  input  logic             query_tag,
  output logic             clean
);

  logic [1:0] failed;   // one flag per iteration parity

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      failed <= 2'b00;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (release_valid && release_tag == 1'(t)) begin
          failed[t] <= 1'b0;
        end else if ((row_valid && row_tag == 1'(t) && row_parity != '0)
                     || (change_valid && change_tag == 1'(t))) begin
          failed[t] <= 1'b1;
        end
      end
    end
  end

  assign clean = !failed[query_tag];

endmodule
