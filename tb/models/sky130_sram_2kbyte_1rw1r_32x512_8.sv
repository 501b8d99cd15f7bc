// Simulation model of the kit's 512x32 SRAM macro with one read-write and one read port.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [0:511];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic [31:0] word0;
  logic        valid0;
  logic        csb1_q;
  logic [8:0]  addr1_q;
  logic [31:0] word1;
  logic        valid1;

  // Read data turns invalid just after the rising edge. It then shows the bit-inverted word,
  // not the held one, so that a capture one edge late is seen as wrong data.
  assign dout0 = valid0 ? word0 : ~word0;
  assign dout1 = valid1 ? word1 : ~word1;

  // PORT 0
  // Inputs are taken at the rising edge, and the write and the read happen at the falling edge.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_q <= csb0;
      web0_q <= web0;
      wmask0_q <= wmask0;
      addr0_q <= addr0;
      din0_q <= din0;
      valid0 <= 1'b0;
    end else begin
      if (!csb0_q && !web0_q) begin
        for (int b = 0; b < 4; b++) begin
          if (wmask0_q[b]) begin
            mem[addr0_q][8*b +: 8] <= din0_q[8*b +: 8];
          end
        end
      end
      if (!csb0_q && web0_q) begin
        word0 <= mem[addr0_q];
        valid0 <= 1'b1;
      end
    end
  end

  // PORT 1
  // A port-0 write to the address being read leaves the read undefined on the macro, so the
  // model returns a scrambled word.
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_q <= csb1;
      addr1_q <= addr1;
      valid1 <= 1'b0;
    end else if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q) begin
        word1 <= mem[addr1_q] ^ 32'h5A5A_A5A5;
      end else begin
        word1 <= mem[addr1_q];
      end
      valid1 <= 1'b1;
    end
  end

endmodule
