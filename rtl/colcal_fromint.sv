// Conversion of a signed fixed-point integer to the engine's floating-point format.
module colcal_fromint #(
    parameter int WIDTH = 13,       // two's complement input width
    parameter int POINT = 12        // fraction bits of the input
) (
    input  logic [WIDTH-1:0] value,
    output logic [23:0]      result
);

    localparam int SPAN = (WIDTH > 15) ? WIDTH : 15;

    logic negative;
    logic [WIDTH-1:0] magnitude;
    logic [SPAN-1:0] padded;
    logic [SPAN-1:0] normalised;
    logic [5:0] zeros;
    logic signed [10:0] exponent;

    always_comb begin
        negative = value[WIDTH-1];
        magnitude = negative ? WIDTH'(-value) : value;
        padded = SPAN'(magnitude) << (SPAN - WIDTH);

        zeros = 6'(SPAN);
        for (int i = 0; i < SPAN; i++) begin
            if (padded[i]) begin
                zeros = 6'(SPAN - 1 - i);
            end
        end

        normalised = padded << zeros;
        exponent = 11'(WIDTH - 15 - POINT) - 11'(zeros);

        if (zeros == 6'(SPAN) || exponent < -11'sd128) begin
            result = 24'd0;
        end else if (exponent > 11'sd127) begin
            result = {negative, 8'd127, 15'h7FFF};
        end else begin
            result = {negative, exponent[7:0], normalised[SPAN-1 -: 15]};
        end
    end

endmodule
