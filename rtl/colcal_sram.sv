// Wrapper of one 512x32 dual-port SRAM macro with its port-1 address and capture registers.
module colcal_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // PORT 1, READ ONLY
  input  logic        rd_en_next,
  input  logic [8:0]  rd_addr_next,
  input  logic        rd_keep_next,
  input  logic        rd_forward_next,
  output logic [31:0] rd_data,

  // PORT 0, FROM THE STAGING REGISTERS
  input  logic        p0_csb,
  input  logic        p0_web,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_din,
  output logic [31:0] p0_dout
);

  logic        rd_en_q;                  // beside the macro's csb1 pin
  logic        rd_skip_q;
  logic        rd_forward_q;
  logic [8:0]  rd_addr_q;                // beside the macro's addr1 pins
  logic        rd_taken_q;
  logic        forward_taken_q;
  logic        forward_select_q;
  logic [31:0] forward_word_q;
  logic [31:0] forward_data_q;
  logic [31:0] rd_data_q;                // at the dout1 face
  logic [31:0] dout1;

  // READ ADDRESS
  // A read that meets a port-0 write of its address is not made at the macro. A forwarded read
  // returns the written word, and a kept one returns the word of the read before, which the
  // arbiter has seen is the same address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      rd_skip_q <= 1'b0;
      rd_forward_q <= 1'b0;
      rd_taken_q <= 1'b0;
      forward_taken_q <= 1'b0;
      forward_select_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en_next;
      rd_skip_q <= rd_keep_next | rd_forward_next;
      rd_forward_q <= rd_forward_next;
      rd_taken_q <= rd_en_q & ~rd_skip_q;
      forward_taken_q <= rd_forward_q;
      forward_select_q <= forward_taken_q | (forward_select_q & ~rd_taken_q);
    end
  end

  // FORWARDED WORD
  // The staging register holds the written word only until the edge on which the macro takes it.
  always_ff @(posedge clk) begin
    if (rd_forward_q) begin
      forward_word_q <= p0_din;
    end
    if (forward_taken_q) begin
      forward_data_q <= forward_word_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en_next) begin
      rd_addr_q <= rd_addr_next;
    end
  end

  // MACRO
  // Both ports are deselected in test mode so that scan capture never disturbs the array.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (p0_csb | test_mode),
    .web0   (p0_web),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_din),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (~rd_en_q | rd_skip_q | test_mode),
    .addr1  (rd_addr_q),
    .dout1  (dout1)
  );

  // READ CAPTURE
  // Read data is valid from the falling edge after the macro takes the address until just
  // after the next rising edge, so the capture register loads on exactly that rising edge.
  always_ff @(posedge clk) begin
    if (rd_taken_q) begin
      rd_data_q <= dout1;
    end
  end

  assign rd_data = forward_select_q ? forward_data_q : rd_data_q;

endmodule
