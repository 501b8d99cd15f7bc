// Two-stage multiplier for the engine's small floating-point format.
module colcal_fmul (
    input  logic        clk,
    input  logic [23:0] a,          // {sign, exponent[7:0], magnitude[14:0]}
    input  logic [23:0] b,
    output logic [23:0] product
);

    // STAGE 1: CARRY-SAVE PRODUCT AND EXPONENT CANDIDATES
    logic [29:0] partial_sum;
    logic [29:0] partial_carry;
    logic low_carry;
    logic signed [9:0] exp_sum;
    logic signed [9:0] exp_low;
    logic signed [9:0] exp_high;

    colcal_mul #(.A_WIDTH(15), .B_WIDTH(15)) u_mul (
        .a(a[14:0]),
        .b(b[14:0]),
        .sum(partial_sum),
        .carry(partial_carry)
    );

    // Bits 13:0 of the product are truncated, so only their carry into bit 14 is kept.
    colcal_adder #(.WIDTH(14)) u_low_add (
        .a(partial_sum[13:0]),
        .b(partial_carry[13:0]),
        .carry_in(1'b0),
        .sum(),
        .carry_out(low_carry)
    );

    assign exp_sum = 10'(signed'(a[22:15])) + 10'(signed'(b[22:15]));
    assign exp_low = exp_sum + 10'sd14;
    assign exp_high = exp_sum + 10'sd15;

    logic [15:0] high_sum_q;
    logic [15:0] high_carry_q;
    logic low_carry_q;
    logic sign_q;
    logic zero_q;
    logic [7:0] exp_low_q;
    logic [7:0] exp_high_q;
    logic under_low_q;
    logic under_high_q;
    logic over_low_q;
    logic over_high_q;

    always_ff @(posedge clk) begin
        high_sum_q <= partial_sum[29:14];
        high_carry_q <= partial_carry[29:14];
        low_carry_q <= low_carry;
        sign_q <= a[23] ^ b[23];
        zero_q <= ~a[14] | ~b[14];
        exp_low_q <= exp_low[7:0];
        exp_high_q <= exp_high[7:0];
        under_low_q <= exp_low < -10'sd128;
        under_high_q <= exp_high < -10'sd128;
        over_low_q <= exp_low > 10'sd127;
        over_high_q <= exp_high > 10'sd127;
    end

    // STAGE 2: FINAL ADD, NORMALISE AND SATURATE
    logic [15:0] mag_high;
    logic [14:0] mag_norm;
    logic [7:0] exp_norm;
    logic underflow;
    logic overflow;
    logic [23:0] result;

    colcal_adder #(.WIDTH(16)) u_high_add (
        .a(high_sum_q),
        .b(high_carry_q),
        .carry_in(low_carry_q),
        .sum(mag_high),
        .carry_out()
    );

    always_comb begin
        if (mag_high[15]) begin
            mag_norm = mag_high[15:1];
            exp_norm = exp_high_q;
            underflow = under_high_q;
            overflow = over_high_q;
        end else begin
            mag_norm = mag_high[14:0];
            exp_norm = exp_low_q;
            underflow = under_low_q;
            overflow = over_low_q;
        end

        if (zero_q || underflow) begin
            result = 24'd0;
        end else if (overflow) begin
            result = {sign_q, 8'd127, 15'h7FFF};
        end else begin
            result = {sign_q, exp_norm, mag_norm};
        end
    end

    always_ff @(posedge clk) begin
        product <= result;
    end

endmodule
