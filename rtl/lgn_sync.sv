// Two-flop synchronizer for one level signal.
module lgn_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], d};
  end

  assign q = sync_q[1];

endmodule
