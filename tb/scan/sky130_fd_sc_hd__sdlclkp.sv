// Behavioural model of the kit's scan-enabled integrated clock gate, one module per drive strength.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_q;

  // The latch is open while CLK is low, so the enable is taken before the rising edge.
  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  sky130_fd_sc_hd__sdlclkp_1 u_gate (
    .CLK  (CLK),
    .GATE (GATE),
    .SCE  (SCE),
    .GCLK (GCLK)
  );

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  sky130_fd_sc_hd__sdlclkp_1 u_gate (
    .CLK  (CLK),
    .GATE (GATE),
    .SCE  (SCE),
    .GCLK (GCLK)
  );

endmodule
