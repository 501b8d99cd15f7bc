// Dither sequence x^16 + x^14 + x^13 + x^11 + 1, one step per update that passes.
module colcal_lfsr (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        step,
    output logic [15:0] state
);

    logic feedback;

    assign feedback = state[0] ^ state[2] ^ state[3] ^ state[5];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= 16'hACE1;
        end else if (step) begin
            state <= {feedback, state[15:1]};
        end
    end

endmodule
