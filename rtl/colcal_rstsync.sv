// Two-flop reset synchronizer with a test-mode bypass.
module colcal_rstsync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] sync_q;

  // Both edges of the pin are sampled, so assertion is synchronous as well as release.
  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_n_in};
  end

  assign rst_n = test_mode ? rst_n_in : sync_q[1];

endmodule
