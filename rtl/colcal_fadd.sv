// Three-stage adder for the engine's small floating-point format.
module colcal_fadd (
    input  logic        clk,
    input  logic [23:0] a,          // {sign, exponent[7:0], magnitude[14:0]}
    input  logic [23:0] b,
    output logic [23:0] sum
);

    // STAGE 1: ORDER AND ALIGN
    logic b_zero;
    logic a_zero;
    logic [8:0] diff_ab;
    logic [8:0] diff_ba;
    logic b_larger;
    logic swap;
    logic [16:0] aligned_b;
    logic [16:0] aligned_a;

    assign a_zero = ~a[14];
    assign b_zero = ~b[14];
    assign diff_ab = 9'(signed'(a[22:15])) - 9'(signed'(b[22:15]));
    assign diff_ba = 9'(signed'(b[22:15])) - 9'(signed'(a[22:15]));
    assign b_larger = diff_ab[8] || (diff_ab == 9'd0 && b[14:0] > a[14:0]);

    // A zero operand must never become the larger one, so the other is returned unchanged.
    assign swap = ~b_zero & (a_zero | b_larger);

    // Each operand is aligned for the case in which it is the smaller one; a negative
    // difference reads as a large shift, and that result is never selected.
    assign aligned_b = (diff_ab > 9'd16) ? 17'd0 : ({b[14:0], 2'b00} >> diff_ab[4:0]);
    assign aligned_a = (diff_ba > 9'd16) ? 17'd0 : ({a[14:0], 2'b00} >> diff_ba[4:0]);

    logic [14:0] large_q;
    logic [16:0] small_q;
    logic subtract_q;
    logic sign_q;
    logic [7:0] exp_q;

    always_ff @(posedge clk) begin
        large_q <= swap ? b[14:0] : a[14:0];
        small_q <= swap ? aligned_a : aligned_b;
        subtract_q <= a[23] ^ b[23];
        sign_q <= swap ? b[23] : a[23];
        exp_q <= swap ? b[22:15] : a[22:15];
    end

    // STAGE 2: ADD OR SUBTRACT, LEADING ZEROS
    logic [17:0] total;
    logic [4:0] zeros;

    colcal_adder #(.WIDTH(18)) u_add (
        .a({1'b0, large_q, 2'b00}),
        .b(subtract_q ? ~{1'b0, small_q} : {1'b0, small_q}),
        .carry_in(subtract_q),
        .sum(total),
        .carry_out()
    );

    always_comb begin
        zeros = 5'd18;
        for (int i = 0; i < 18; i++) begin
            if (total[i]) begin
                zeros = 5'(17 - i);
            end
        end
    end

    logic [17:0] total_q;
    logic [4:0] zeros_q;
    logic sign2_q;
    logic signed [9:0] exp2_q;

    always_ff @(posedge clk) begin
        total_q <= total;
        zeros_q <= zeros;
        sign2_q <= sign_q;
        exp2_q <= 10'(signed'(exp_q)) + 10'sd1;
    end

    // STAGE 3: NORMALISE AND SATURATE
    logic [17:0] normalised;
    logic signed [9:0] exp_norm;
    logic [23:0] result;

    always_comb begin
        normalised = total_q << zeros_q;
        exp_norm = exp2_q - 10'(zeros_q);

        if (zeros_q == 5'd18 || exp_norm < -10'sd128) begin
            result = 24'd0;
        end else if (exp_norm > 10'sd127) begin
            result = {sign2_q, 8'd127, 15'h7FFF};
        end else begin
            result = {sign2_q, exp_norm[7:0], normalised[17:3]};
        end
    end

    always_ff @(posedge clk) begin
        sum <= result;
    end

endmodule
