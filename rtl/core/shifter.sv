// Rotation of the active lanes of a word, one lane being eight bits.
module shifter #(
  parameter int LANES = 32,
  localparam int SHIFT_BITS = $clog2(LANES)
) (
  input  logic [8*LANES-1:0]  data_in,      // lanes at and above the active count are zero
  input  logic [SHIFT_BITS-1:0] down,       // lane k takes lane k + down
  input  logic [SHIFT_BITS:0]   up,         // lane k takes lane k - up
  input  logic [LANES-1:0]      lane_mask,
  output logic [8*LANES-1:0]  data_out
);

  logic [8*LANES-1:0] lowered;
  logic [8*LANES-1:0] raised;

  // Rotating by q over P lanes is the OR of a shift down by q and a shift up by P - q,
  // because each shift fills with zeros where the other one carries data.
  assign lowered = data_in >> {down, 3'b000};
  assign raised  = data_in << {up, 3'b000};

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      data_out[8*k +: 8] = (lowered[8*k +: 8] | raised[8*k +: 8]) & {8{lane_mask[k]}};
    end
  end

endmodule
