// Synchronizes rst_n into the clk domain and registers one copy per partition.
module reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       port_rst_n,  // asserted with the pin, released on the second edge
  output logic       top_rst_n,
  output logic [3:0] core_rst_n
);

  logic clear_n;
  logic synced_rst_n;
  logic internal_rst_n;

  // SYNCHRONIZER
  // The clear is held off in scan, so the pin reaches no output port through it in capture.
  assign clear_n = rst_n | test_mode;

  sync_2ff_clr u_sync (
    .clk(clk),
    .clear_n(clear_n),
    .d(1'b1),
    .q(synced_rst_n)
  );

  assign port_rst_n = synced_rst_n;

  // The pin drives the internal reset directly in scan so that capture can control it.
  assign internal_rst_n = test_mode ? rst_n : synced_rst_n;

  // DISTRIBUTION
  always_ff @(posedge clk) begin
    top_rst_n  <= internal_rst_n;
    core_rst_n <= {4{internal_rst_n}};
  end

endmodule
