// Two-stage multiply of the column gain by the centred pixel.
module colcal_gainmul (
  input  logic               clk,
  input  logic [13:0]        gain,
  input  logic signed [12:0] centred,
  output logic signed [26:0] product
);

  logic [20:0]        low_q;             // gain times centred[6:0]
  logic signed [19:0] high_q;            // gain times centred[12:7], signed
  logic signed [14:0] gain_signed;
  logic signed [5:0]  centred_high;

  assign gain_signed = {1'b0, gain};
  assign centred_high = centred[12:7];

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    low_q <= gain * centred[6:0];
    high_q <= gain_signed * centred_high;
  end

  // FINAL SUM
  always_ff @(posedge clk) begin
    product <= {high_q, 7'b0} + {6'b0, low_q};
  end

endmodule
