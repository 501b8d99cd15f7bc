// Saturating event counter that a register write clears.
module colcal_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  // A clear in the cycle of an event wins, so that event is not counted.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (increment && !(&count)) begin
      count <= count + 1'b1;
    end
  end

endmodule
