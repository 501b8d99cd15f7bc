// Expansion of a packed covariance word into three floating-point elements.
module colcal_covunpack (
    input  logic [31:0] word,
    output logic [23:0] p11,
    output logic [23:0] p12,
    output logic [23:0] p22
);

    logic [4:0] exp11;
    logic [4:0] exp22;
    logic [5:0] reference;
    logic [3:0] relative;
    logic [7:0] exp12;

    always_comb begin
        exp11 = word[10:6];
        exp22 = word[21:17];

        // Diagonal codes: value (64 + f) / 64 * 2^(e - 20)
        p11 = {1'b0, 8'(exp11) - 8'd34, 1'b1, word[5:0], 8'd0};
        p22 = {1'b0, 8'(exp22) - 8'd34, 1'b1, word[16:11], 8'd0};

        // Cross term exponent counts down from one above the mean diagonal exponent
        reference = ((6'(exp11) + 6'(exp22)) >> 1) + 6'd1;
        relative = word[30:27];
        exp12 = 8'(reference) - 8'(relative) - 8'd34;

        if (relative == 4'd15) begin
            p12 = 24'd0;
        end else begin
            p12 = {word[31], exp12, 1'b1, word[26:22], 9'd0};
        end
    end

endmodule
