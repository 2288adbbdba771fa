// Synchronizes rst_n into the clk domain and registers one copy per partition.
module reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       port_rst_n,  // synchronized rst_n, gates the stream handshakes
  output logic       top_rst_n,
  output logic [3:0] core_rst_n
);

  logic synced_rst_n;
  logic internal_rst_n;

  // SYNCHRONIZER
  // rst_n is sampled like any other asynchronous input, both edges of it. An asynchronous clear here would drop the
  // stream handshakes between clock edges, in the setup window of the neighbours' registers.
  sync_2ff u_sync (
    .clk(clk),
    .d(rst_n),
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
