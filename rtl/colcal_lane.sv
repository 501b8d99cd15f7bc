// Correction lane for one sensor tap, from the input pins to the output pins.
module colcal_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // PIXEL PINS
  input  logic [11:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_line_start,
  input  logic        pix_die_start,
  output logic [11:0] out_data,
  output logic        out_valid,
  output logic        out_line_start,
  output logic        out_die_start,

  // SETTINGS AND STATUS
  input  logic        run,
  input  logic [11:0] xc,
  input  logic [11:0] qc,
  output logic        running,
  output logic        armed,
  output logic        inc_short,
  output logic        inc_long,
  output logic        inc_die,

  // COEFFICIENT MEMORY, PORT 1
  output logic        coef_rd_en_next,
  output logic [8:0]  coef_rd_addr_next,
  input  logic [31:0] coef_rd_data,

  // QUALIFIER
  output logic [10:0] die_column,
  output logic [15:0] line,
  input  logic        qualified,

  // INPUT FLAGS FOR THE SERVED-LANE COUNT
  output logic        start_valid,
  output logic        start_line,
  output logic        start_die,

  // ENGINE
  output logic        early_valid,
  output logic [8:0]  early_column,
  output logic        lane_valid,
  output logic        lane_armed,
  output logic        lane_qualified,
  output logic        lane_clip,
  output logic [8:0]  lane_column,
  output logic [11:0] lane_x,
  output logic [20:0] lane_sum,
  output logic [31:0] lane_coef
);

  localparam logic [1:0] TAP = 2'(LANE);

  logic        gated_clk;

  // L1 INPUT
  logic        l1_valid;
  logic        l1_line_start;
  logic        l1_die_start;
  logic [11:0] l1_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    l1_line_start <= pix_line_start;
    l1_die_start <= pix_die_start;
    l1_pixel <= pix_data;
  end

  assign start_valid = l1_valid;
  assign start_line = l1_line_start;
  assign start_die = l1_die_start;

  // LINE TRACKING
  logic [8:0]  next_column;              // column of the next pixel of the line
  logic        line_done;                // column 511 has been taken
  logic        take_line;
  logic        take_pixel;
  logic        long_pixel;
  logic        accept;
  logic        short_line;
  logic        die_error;
  logic        new_die;
  logic [8:0]  pixel_column;

  assign take_line = l1_valid & run & l1_line_start;
  assign take_pixel = l1_valid & run & running & ~l1_line_start;
  assign long_pixel = take_pixel & line_done;
  assign accept = take_line | (take_pixel & ~line_done);
  assign short_line = take_line & running & ~line_done;
  assign die_error = take_pixel & l1_die_start;
  assign new_die = take_line & l1_die_start;
  assign pixel_column = take_line ? 9'd0 : next_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      armed <= 1'b0;
      next_column <= 9'd0;
      line_done <= 1'b0;
      line <= 16'd0;
      inc_short <= 1'b0;
      inc_long <= 1'b0;
      inc_die <= 1'b0;
    end else begin
      inc_short <= short_line;
      inc_long <= long_pixel;
      inc_die <= die_error;
      if (!run) begin
        running <= 1'b0;
        armed <= 1'b0;
      end else if (take_line) begin
        running <= 1'b1;
        armed <= armed | l1_die_start;
      end
      if (accept) begin
        next_column <= pixel_column + 9'd1;
        line_done <= pixel_column == 9'd511;
      end
      if (new_die) begin
        line <= 16'd0;
      end else if (take_line && line != 16'hFFFF) begin
        line <= line + 16'd1;
      end
    end
  end

  assign coef_rd_en_next = accept;
  assign coef_rd_addr_next = pixel_column;

  // LANE CLOCK GATE
  logic l2_valid;
  logic l3_valid;
  logic l4_valid;
  logic l5_valid;
  logic l6_valid;
  logic l7_valid;
  logic stage_enable;

  // Enabled while any stage holds a pixel, so the last pixels before a gap drain on time.
  assign stage_enable = l1_valid | l2_valid | l3_valid | l4_valid | l5_valid | l6_valid | l7_valid | ~rst_n;

  colcal_clkgate u_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // L2 ADDRESS
  logic        l2_line_start;
  logic        l2_die_start;
  logic        l2_armed;
  logic [8:0]  l2_column;
  logic [11:0] l2_pixel;
  logic [11:0] l2_square;
  logic [23:0] square;

  colcal_squarer u_squarer (
    .value  (l1_pixel),
    .square (square)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= accept;
    end
  end

  // A die start without a line start is ignored, so it does not travel with the pixel.
  always_ff @(posedge gated_clk) begin
    l2_line_start <= take_line;
    l2_die_start <= new_die;
    l2_armed <= armed | new_die;
    l2_column <= pixel_column;
    l2_pixel <= l1_pixel;
    l2_square <= square[23:12];
  end

  assign die_column = {TAP, l2_column};

  // L3 MACRO
  logic               l3_line_start;
  logic               l3_die_start;
  logic               l3_armed;
  logic [8:0]         l3_column;
  logic [11:0]        l3_pixel;
  logic signed [12:0] l3_centred;
  logic [11:0]        l3_pivot;
  logic signed [16:0] l3_quad;           // quadratic term, 1/32 DN
  logic signed [11:0] quad_coef;
  logic signed [12:0] square_signed;
  logic signed [24:0] quad_product;
  logic signed [16:0] quad_term;

  assign quad_coef = qc;
  assign square_signed = {1'b0, l2_square};
  assign quad_product = quad_coef * square_signed;
  assign quad_term = quad_product[24:8];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  // Both uses of the pivot are taken in this stage, so a pixel never mixes an old and a new
  // XC when software changes it while the lane runs.
  always_ff @(posedge gated_clk) begin
    l3_line_start <= l2_line_start;
    l3_die_start <= l2_die_start;
    l3_armed <= l2_armed;
    l3_column <= l2_column;
    l3_pixel <= l2_pixel;
    l3_centred <= {1'b0, l2_pixel} - {1'b0, xc};
    l3_pivot <= xc;
    l3_quad <= quad_term;
  end

  // L4 CAPTURE
  logic               l4_line_start;
  logic               l4_die_start;
  logic               l4_armed;
  logic               l4_qualified;
  logic [8:0]         l4_column;
  logic [11:0]        l4_pixel;
  logic signed [12:0] l4_centred;
  logic signed [18:0] l4_terms;          // pivot and quadratic term, 1/32 DN

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      l4_valid <= 1'b0;
    end else begin
      l4_valid <= l3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    l4_line_start <= l3_line_start;
    l4_die_start <= l3_die_start;
    l4_armed <= l3_armed;
    l4_qualified <= qualified;
    l4_column <= l3_column;
    l4_pixel <= l3_pixel;
    l4_centred <= l3_centred;
    l4_terms <= {2'b0, l3_pivot, 5'b0} + {{2{l3_quad[16]}}, l3_quad};
  end

  // L5 MULTIPLY 1
  logic               l5_line_start;
  logic               l5_die_start;
  logic               l5_armed;
  logic               l5_qualified;
  logic [8:0]         l5_column;
  logic [11:0]        l5_pixel;
  logic signed [18:0] l5_terms;
  logic [31:0]        l5_coef;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      l5_valid <= 1'b0;
    end else begin
      l5_valid <= l4_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    l5_line_start <= l4_line_start;
    l5_die_start <= l4_die_start;
    l5_armed <= l4_armed;
    l5_qualified <= l4_qualified;
    l5_column <= l4_column;
    l5_pixel <= l4_pixel;
    l5_terms <= l4_terms;
    l5_coef <= coef_rd_data;
  end

  assign early_valid = l5_valid & l5_qualified;
  assign early_column = l5_column;

  // L6 MULTIPLY 2
  logic               l6_line_start;
  logic               l6_die_start;
  logic               l6_armed;
  logic               l6_qualified;
  logic [8:0]         l6_column;
  logic [11:0]        l6_pixel;
  logic [31:0]        l6_coef;
  logic signed [18:0] l6_bias;           // pivot, offset and quadratic term, 1/32 DN
  logic signed [26:0] product;
  logic signed [12:0] offset;

  colcal_gainmul u_gainmul (
    .clk     (gated_clk),
    .gain    (coef_rd_data[13:0]),
    .centred (l4_centred),
    .product (product)
  );

  assign offset = l5_coef[26:14];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      l6_valid <= 1'b0;
    end else begin
      l6_valid <= l5_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    l6_line_start <= l5_line_start;
    l6_die_start <= l5_die_start;
    l6_armed <= l5_armed;
    l6_qualified <= l5_qualified;
    l6_column <= l5_column;
    l6_pixel <= l5_pixel;
    l6_coef <= l5_coef;
    l6_bias <= l5_terms + {{6{offset[12]}}, offset};
  end

  // L7 SUM
  logic               l7_line_start;
  logic               l7_die_start;
  logic [11:0]        l7_data;
  logic signed [20:0] sum;
  logic signed [20:0] rounded;
  logic               below;
  logic               above;

  assign sum = {{2{product[26]}}, product[26:8]} + {{2{l6_bias[18]}}, l6_bias};
  assign rounded = sum + 21'sd16;
  assign below = rounded[20];
  assign above = ~rounded[20] & (|rounded[19:17]);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      l7_valid <= 1'b0;
    end else begin
      l7_valid <= l6_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    l7_line_start <= l6_line_start;
    l7_die_start <= l6_die_start;
    lane_armed <= l6_armed;
    lane_qualified <= l6_qualified;
    lane_column <= l6_column;
    lane_x <= l6_pixel;
    lane_coef <= l6_coef;
    lane_sum <= sum;
    lane_clip <= below | above;
    if (below) begin
      l7_data <= 12'd0;
    end else if (above) begin
      l7_data <= 12'hFFF;
    end else begin
      l7_data <= rounded[16:5];
    end
  end

  assign lane_valid = l7_valid;

  // L8 OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_line_start <= 1'b0;
      out_die_start <= 1'b0;
      out_data <= 12'd0;
    end else begin
      out_valid <= l7_valid;
      out_line_start <= l7_valid & l7_line_start;
      out_die_start <= l7_valid & l7_die_start;
      out_data <= l7_valid ? l7_data : 12'd0;
    end
  end

endmodule
