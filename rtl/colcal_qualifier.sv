// Region qualifier that tests every lane's pixel against every window in die coordinates.
module colcal_qualifier #(
  parameter int NUM_WINDOWS = 4
) (
  input  logic                      clk,
  input  logic [43:0]               die_column,
  input  logic [63:0]               line,
  input  logic [NUM_WINDOWS*11-1:0] win_col_lo,
  input  logic [NUM_WINDOWS*11-1:0] win_col_hi,
  input  logic [NUM_WINDOWS*16-1:0] win_line_lo,
  input  logic [NUM_WINDOWS*16-1:0] win_line_hi,
  input  logic [NUM_WINDOWS-1:0]    win_en,
  output logic [3:0]                qualified
);

  // Bounds are compared by a ripple from the least significant bit. It is about a third
  // smaller than an adder-based compare and fits the cycle, which has no other logic.
  function automatic logic at_least(input logic [15:0] value, input logic [15:0] bound);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 16; i++) begin
      result = (value[i] & ~bound[i]) | (~(value[i] ^ bound[i]) & result);
    end
    return result;
  endfunction

  logic [NUM_WINDOWS-1:0] hit [4];

  // WINDOW COMPARE
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [15:0] column;
    logic [15:0] row;

    assign column = {5'd0, die_column[11*k +: 11]};
    assign row = line[16*k +: 16];

    for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_window
      logic [15:0] column_low;
      logic [15:0] column_high;

      assign column_low = {5'd0, win_col_lo[11*w +: 11]};
      assign column_high = {5'd0, win_col_hi[11*w +: 11]};
      assign hit[k][w] = win_en[w]
                       & at_least(column, column_low)
                       & at_least(column_high, column)
                       & at_least(row, win_line_lo[16*w +: 16])
                       & at_least(win_line_hi[16*w +: 16], row);
    end

    always_ff @(posedge clk) begin
      qualified[k] <= |hit[k];
    end
  end

endmodule
