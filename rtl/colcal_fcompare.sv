// Exact comparison of two values in the engine's floating-point format.
module colcal_fcompare (
    input  logic [23:0] a,
    input  logic [23:0] b,
    output logic        not_greater     // a <= b
);

    // Order keys: negative values below zero below positive values, each ordered by
    // exponent then magnitude, with both inverted for negative values.
    function automatic logic [24:0] order_key(input logic [23:0] value);
        logic [7:0] biased;
        biased = value[22:15] ^ 8'h80;
        if (~value[14]) begin
            return {2'b01, 23'd0};
        end else if (value[23]) begin
            return {2'b00, ~biased, ~value[14:0]};
        end else begin
            return {2'b10, biased, value[14:0]};
        end
    endfunction

    assign not_greater = order_key(a) <= order_key(b);

endmodule
