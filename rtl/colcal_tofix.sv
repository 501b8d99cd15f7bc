// Conversion from the engine's floating-point format to a saturated 24-bit fixed-point integer, rounded down.
module colcal_tofix #(
    parameter int POINT = 9         // fraction bits of the result
) (
    input  logic [23:0] a,
    output logic [23:0] result
);

    logic signed [9:0] shift;
    logic signed [15:0] signed_mag;
    logic signed [23:0] extended;
    logic [4:0] right_shift;

    always_comb begin
        shift = 10'(signed'(a[22:15])) + 10'(POINT);
        signed_mag = a[23] ? -16'(a[14:0]) : 16'(a[14:0]);
        extended = 24'(signed_mag);
        right_shift = (shift < -10'sd16) ? 5'd16 : 5'(-shift);

        // A normalised magnitude shifted left by 9 or more is out of range.
        if (~a[14]) begin
            result = 24'd0;
        end else if (shift > 10'sd8) begin
            result = a[23] ? 24'h800000 : 24'h7FFFFF;
        end else if (shift >= 10'sd0) begin
            result = extended <<< shift[3:0];
        end else begin
            result = extended >>> right_shift;
        end
    end

endmodule
