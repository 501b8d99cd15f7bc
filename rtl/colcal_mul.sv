// Unsigned multiply by radix-4 Booth recoding, reduced to carry-save form by a tree of full adders.
module colcal_mul #(
    parameter int A_WIDTH = 15,
    parameter int B_WIDTH = 15
) (
    input  logic [A_WIDTH-1:0]         a,
    input  logic [B_WIDTH-1:0]         b,
    output logic [A_WIDTH+B_WIDTH-1:0] sum,
    output logic [A_WIDTH+B_WIDTH-1:0] carry
);

    localparam int WIDTH = A_WIDTH + B_WIDTH;
    localparam int DIGITS = B_WIDTH / 2 + 1;
    localparam int ROWS = DIGITS + 1;
    localparam int PRODUCT_BITS = A_WIDTH + 2;

    function automatic int rows_after(input int levels);
        int count;
        count = ROWS;
        for (int i = 0; i < levels; i++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int levels;
        levels = 0;
        while (rows_after(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    // Two's complement rows carry 2^(A_WIDTH+1) each through the inverted sign bit.
    function automatic logic [WIDTH-1:0] sign_constant();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int i = 0; i < DIGITS; i++) begin
            total = total - (WIDTH'(1) << (2 * i + PRODUCT_BITS - 1));
        end
        return total;
    endfunction

    localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

    // BOOTH DIGITS AND PARTIAL PRODUCTS
    // Each row is kept in two's complement with its sign bit inverted. The last row adds
    // the constant that this leaves and the +1 of every negated row; the top digit is never
    // negative, so the +1 bits stay clear of the constant.
    logic [2*DIGITS:0] padded_b;
    logic [WIDTH-1:0] rows [LEVELS+1][ROWS];
    logic [WIDTH-1:0] correction;

    assign padded_b = {(2*DIGITS-B_WIDTH)'(0), b, 1'b0};

    always_comb begin
        correction = SIGN_CONSTANT;
        for (int i = 0; i < DIGITS; i++) begin
            logic [2:0] group;
            logic negative;
            logic [PRODUCT_BITS-1:0] magnitude;
            logic [PRODUCT_BITS-1:0] partial;
            group = padded_b[2*i +: 3];
            negative = group[2] & ~(group[1] & group[0]);
            case (group)
                3'b001, 3'b010, 3'b101, 3'b110: magnitude = PRODUCT_BITS'(a);
                3'b011, 3'b100: magnitude = PRODUCT_BITS'(a) << 1;
                default: magnitude = '0;
            endcase
            partial = negative ? ~magnitude : magnitude;
            rows[0][i] = WIDTH'({~partial[PRODUCT_BITS-1], partial[PRODUCT_BITS-2:0]}) << (2 * i);
            correction = correction | (WIDTH'(negative) << (2 * i));
        end
        rows[0][DIGITS] = correction;
    end

    // CARRY-SAVE TREE
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int IN_ROWS = rows_after(level);
        localparam int GROUPS = IN_ROWS / 3;
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            assign rows[level+1][2*g] = rows[level][3*g] ^ rows[level][3*g+1] ^ rows[level][3*g+2];
            assign rows[level+1][2*g+1] = ((rows[level][3*g] & rows[level][3*g+1]) | (rows[level][3*g] & rows[level][3*g+2]) | (rows[level][3*g+1] & rows[level][3*g+2])) << 1;
        end
        for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
            assign rows[level+1][2*GROUPS + r - 3*GROUPS] = rows[level][r];
        end
    end

    assign sum = rows[LEVELS][0];
    assign carry = rows[LEVELS][1];

endmodule
