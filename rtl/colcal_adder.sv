// Carry-select adder with carry in, used where a ripple carry would not fit the cycle.
module colcal_adder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    localparam int BLOCK = 4;
    localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;
    localparam int PADDED = BLOCKS * BLOCK;

    logic [PADDED-1:0] wide_a;
    logic [PADDED-1:0] wide_b;
    logic [PADDED-1:0] wide_sum;
    logic [BLOCKS:0] block_carry;

    assign wide_a = PADDED'(a);
    assign wide_b = PADDED'(b);
    assign block_carry[0] = carry_in;

    for (genvar k = 0; k < BLOCKS; k++) begin : g_block
        logic [BLOCK:0] sum_zero;
        logic [BLOCK:0] sum_one;

        assign sum_zero = {1'b0, wide_a[BLOCK*k +: BLOCK]} + {1'b0, wide_b[BLOCK*k +: BLOCK]};
        assign sum_one = {1'b0, wide_a[BLOCK*k +: BLOCK]} + {1'b0, wide_b[BLOCK*k +: BLOCK]} + (BLOCK+1)'(1);
        assign wide_sum[BLOCK*k +: BLOCK] = block_carry[k] ? sum_one[BLOCK-1:0] : sum_zero[BLOCK-1:0];
        assign block_carry[k+1] = block_carry[k] ? sum_one[BLOCK] : sum_zero[BLOCK];
    end

    assign sum = wide_sum[WIDTH-1:0];
    assign carry_out = (PADDED == WIDTH) ? block_carry[BLOCKS] : wide_sum[WIDTH];

endmodule
