// Five-stage reciprocal: table seed and one Newton step.
module colcal_frecip (
    input  logic        clk,
    input  logic [23:0] a,          // {sign, exponent[7:0], magnitude[14:0]}
    output logic [23:0] reciprocal
);

    // SEED TABLE
    function automatic logic [14:0] seed(input int index);
        return 15'((((1 << 23) / (129 + 2 * index)) + 1) >> 1);
    endfunction

    logic [14:0] seed_table [64];

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            seed_table[i] = seed(i);
        end
    end

    // STAGE 1: SEED LOOKUP
    logic [14:0] seed_q;
    logic [14:0] mag1_q;
    logic sign1_q;
    logic zero1_q;
    logic signed [9:0] exp1_q;

    always_ff @(posedge clk) begin
        seed_q <= seed_table[a[13:8]];
        mag1_q <= a[14:0];
        sign1_q <= a[23];
        zero1_q <= ~a[14];
        exp1_q <= -10'(signed'(a[22:15])) - 10'sd29;
    end

    // STAGE 2: F * Y0 IN CARRY-SAVE FORM
    logic [29:0] first_sum;
    logic [29:0] first_carry;
    logic first_low_carry;

    colcal_mul #(.A_WIDTH(15), .B_WIDTH(15)) u_first_mul (
        .a(mag1_q),
        .b(seed_q),
        .sum(first_sum),
        .carry(first_carry)
    );

    colcal_adder #(.WIDTH(14)) u_first_low (
        .a(first_sum[13:0]),
        .b(first_carry[13:0]),
        .carry_in(1'b0),
        .sum(),
        .carry_out(first_low_carry)
    );

    logic [15:0] first_sum_q;
    logic [15:0] first_carry_q;
    logic first_low_carry_q;
    logic [14:0] seed2_q;
    logic sign2_q;
    logic zero2_q;
    logic signed [9:0] exp2_q;

    always_ff @(posedge clk) begin
        first_sum_q <= first_sum[29:14];
        first_carry_q <= first_carry[29:14];
        first_low_carry_q <= first_low_carry;
        seed2_q <= seed_q;
        sign2_q <= sign1_q;
        zero2_q <= zero1_q;
        exp2_q <= exp1_q;
    end

    // STAGE 3: C = 2 - F * Y0
    // c = -(sum + carry + low carry) modulo 2^16, as ~sum + ~carry + 2 - low carry.
    logic [15:0] negate_sum;
    logic [15:0] negate_carry;
    logic [15:0] correction;
    logic [15:0] correction_sum;
    logic [15:0] correction_carry;
    logic [15:0] difference;

    always_comb begin
        negate_sum = ~first_sum_q;
        negate_carry = ~first_carry_q;
        correction = first_low_carry_q ? 16'd1 : 16'd2;
        correction_sum = negate_sum ^ negate_carry ^ correction;
        correction_carry = ((negate_sum & negate_carry) | (negate_sum & correction) | (negate_carry & correction)) << 1;
    end

    colcal_adder #(.WIDTH(16)) u_difference (
        .a(correction_sum),
        .b(correction_carry),
        .carry_in(1'b0),
        .sum(difference),
        .carry_out()
    );

    logic [15:0] difference_q;
    logic [14:0] seed3_q;
    logic sign3_q;
    logic zero3_q;
    logic signed [9:0] exp3_q;

    always_ff @(posedge clk) begin
        difference_q <= difference;
        seed3_q <= seed2_q;
        sign3_q <= sign2_q;
        zero3_q <= zero2_q;
        exp3_q <= exp2_q;
    end

    // STAGE 4: Y0 * C IN CARRY-SAVE FORM
    logic [30:0] second_sum;
    logic [30:0] second_carry;
    logic second_low_carry;

    colcal_mul #(.A_WIDTH(15), .B_WIDTH(16)) u_second_mul (
        .a(seed3_q),
        .b(difference_q),
        .sum(second_sum),
        .carry(second_carry)
    );

    colcal_adder #(.WIDTH(15)) u_second_low (
        .a(second_sum[14:0]),
        .b(second_carry[14:0]),
        .carry_in(1'b0),
        .sum(),
        .carry_out(second_low_carry)
    );

    logic [15:0] second_sum_q;
    logic [15:0] second_carry_q;
    logic second_low_carry_q;
    logic sign4_q;
    logic zero4_q;
    logic [7:0] exp4_q;
    logic underflow4_q;

    always_ff @(posedge clk) begin
        second_sum_q <= second_sum[30:15];
        second_carry_q <= second_carry[30:15];
        second_low_carry_q <= second_low_carry;
        sign4_q <= sign3_q;
        zero4_q <= zero3_q;
        exp4_q <= exp3_q[7:0];
        underflow4_q <= exp3_q < -10'sd128;
    end

    // STAGE 5: Y1, ALREADY NORMALISED
    logic [15:0] refined;
    logic [23:0] result;

    colcal_adder #(.WIDTH(16)) u_refined (
        .a(second_sum_q),
        .b(second_carry_q),
        .carry_in(second_low_carry_q),
        .sum(refined),
        .carry_out()
    );

    // The exponent -exp - 29 never exceeds 99, so only underflow is possible.
    always_comb begin
        if (zero4_q) begin
            result = {1'b0, 8'd127, 15'h7FFF};
        end else if (underflow4_q) begin
            result = 24'd0;
        end else begin
            result = {sign4_q, exp4_q, refined[14:0]};
        end
    end

    always_ff @(posedge clk) begin
        reciprocal <= result;
    end

endmodule
