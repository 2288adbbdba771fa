module axis_monitor #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] tdata,
  input  logic [1:0]       tuser,
  input  logic             tlast,
  input  logic             tvalid,
  input  logic             tready,
  output int               violations
);

  logic             armed = 1'b0;
  logic             held = 1'b0;
  logic [WIDTH+2:0] held_beat;
  int               count = 0;

  assign violations = count;

  function automatic void report(input string text);
    count++;
    if (count <= 20) begin
      $display("BENCH FAIL %m at %0t: %s", $time, text);
    end
  endfunction

  // Judging starts once a reset has been seen, since the outputs are free until then.
  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      held  <= 1'b0;
    end else if (armed) begin
      if ($isunknown(tvalid) || (tvalid && $isunknown({tuser, tlast, tdata}))) begin
        report("unknown value on the stream");
      end

      if (held && !tvalid) begin
        report("tvalid fell before the beat was accepted");
      end else if (held && {tuser, tlast, tdata} != held_beat) begin
        report($sformatf("beat changed while stalled: %h became %h", held_beat, {tuser, tlast, tdata}));
      end

      held      <= tvalid && !tready;
      held_beat <= {tuser, tlast, tdata};
    end
  end

endmodule
