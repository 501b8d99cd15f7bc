// Squarer of a 12-bit pixel that forms each cross product once, at twice its weight.
module colcal_squarer (
  input  logic [11:0] value,
  output logic [23:0] square
);

  logic [23:0] diagonal;
  logic [23:0] rows [1:11];

  // DIAGONAL TERMS
  for (genvar i = 0; i < 12; i++) begin : g_diagonal
    assign diagonal[2*i] = value[i];
    assign diagonal[2*i+1] = 1'b0;
  end

  // CROSS TERMS
  // Row j holds bit j times the bits below it, shifted one place further to double it.
  for (genvar j = 1; j < 12; j++) begin : g_cross
    logic [23:0] row;
    assign row = {{(24-j){1'b0}}, value[j-1:0] & {j{value[j]}}};
    assign rows[j] = row << (j + 1);
  end

  // SUM
  always_comb begin
    square = diagonal;
    for (int j = 1; j < 12; j++) begin
      square = square + rows[j];
    end
  end

endmodule
