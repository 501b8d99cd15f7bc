// Two-stage rounding of three floating-point elements into a packed covariance word.
module colcal_covpack (
    input  logic        clk,
    input  logic [23:0] p11,
    input  logic [23:0] p12,
    input  logic [23:0] p22,
    input  logic [15:0] dither,
    input  logic        keep,       // write the stored word back unchanged
    input  logic [31:0] kept_word,
    output logic [31:0] word
);

    // STAGE 1: ROUND EACH ELEMENT
    function automatic logic [10:0] diagonal_code(input logic [23:0] value, input logic [7:0] offset);
        logic [15:0] rounded;
        logic signed [9:0] stored;
        rounded = 16'(value[14:0]) + 16'(offset);
        stored = 10'(signed'(value[22:15])) + 10'sd34 + 10'(rounded[15]);
        if (~value[14] || value[23] || stored < 0) begin
            return 11'd0;
        end else if (stored > 10'sd31) begin
            return 11'h7FF;
        end else begin
            return {stored[4:0], rounded[15] ? 6'd0 : rounded[13:8]};
        end
    endfunction

    logic [15:0] cross_rounded;
    logic signed [9:0] cross_exp;

    always_comb begin
        cross_rounded = 16'(p12[14:0]) + 16'(dither[12:4]);
        cross_exp = 10'(signed'(p12[22:15])) + 10'sd34 + 10'(cross_rounded[15]);
    end

    logic [10:0] code11_q;
    logic [10:0] code22_q;
    logic cross_zero_q;
    logic cross_sign_q;
    logic [4:0] cross_mantissa_q;
    logic signed [9:0] cross_exp_q;
    logic keep_q;
    logic [31:0] kept_word_q;

    always_ff @(posedge clk) begin
        code11_q <= diagonal_code(p11, dither[7:0]);
        code22_q <= diagonal_code(p22, dither[15:8]);
        cross_zero_q <= ~p12[14];
        cross_sign_q <= p12[23];
        cross_mantissa_q <= cross_rounded[15] ? 5'd0 : cross_rounded[13:9];
        cross_exp_q <= cross_exp;
        keep_q <= keep;
        kept_word_q <= kept_word;
    end

    // STAGE 2: CROSS TERM AGAINST THE ROUNDED DIAGONAL
    logic [5:0] reference;
    logic signed [10:0] relative;
    logic [9:0] code12;

    always_comb begin
        reference = ((6'(code11_q[10:6]) + 6'(code22_q[10:6])) >> 1) + 6'd1;
        relative = 11'(reference) - 11'(cross_exp_q);

        if (cross_zero_q || relative >= 11'sd15) begin
            code12 = 10'h1E0;
        end else if (relative < 0) begin
            code12 = {cross_sign_q, 4'd0, 5'd31};
        end else begin
            code12 = {cross_sign_q, relative[3:0], cross_mantissa_q};
        end
    end

    always_ff @(posedge clk) begin
        word <= keep_q ? kept_word_q : {code12, code22_q, code11_q};
    end

endmodule
