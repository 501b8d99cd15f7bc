// Port-0 arbiter and staging registers for one lane's coefficient and covariance macros.
module colcal_memport (
  input  logic        clk,
  input  logic        rst_n,

  // ENGINE WRITE-BACK
  input  logic        wb_valid,
  input  logic [8:0]  wb_addr,
  input  logic [31:0] wb_coef,
  input  logic [31:0] wb_cov,

  // REGISTER ACCESS
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic        acc_cov,
  input  logic [8:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  input  logic [3:0]  acc_wstrb,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        acc_starved,

  // FILL
  input  logic        fill_valid,
  input  logic [8:0]  fill_addr,
  input  logic        fill_coef,
  input  logic [31:0] fill_cov_word,
  input  logic [31:0] fill_coef_word,
  output logic        fill_hold,

  // PORT-1 READS LOADED AT THE NEXT EDGE
  input  logic        coef_rd_en_next,
  input  logic [8:0]  coef_rd_addr_next,
  input  logic        cov_rd_en_next,
  input  logic [8:0]  cov_rd_addr_next,
  output logic        coef_rd_keep_next,
  output logic        coef_rd_forward_next,
  output logic        cov_rd_keep_next,
  output logic        cov_rd_forward_next,

  // COEFFICIENT MACRO, PORT 0
  output logic        coef_csb,
  output logic        coef_web,
  output logic [3:0]  coef_wmask,
  output logic [8:0]  coef_addr,
  output logic [31:0] coef_din,
  input  logic [31:0] coef_dout,

  // COVARIANCE MACRO, PORT 0
  output logic        cov_csb,
  output logic        cov_web,
  output logic [3:0]  cov_wmask,
  output logic [8:0]  cov_addr,
  output logic [31:0] cov_din,
  input  logic [31:0] cov_dout
);

  // PORT-1 MEETINGS
  // A port-0 write never shares a cycle with a port-1 read of its address at the macro. A write
  // of a whole word (write-back, fill) goes at once, and the wrapper returns the written word for
  // that read without reading the macro. An AXI write may carry strobes, so it waits while port 1
  // reads its word, and if the read repeats in the next cycle it goes and the wrapper returns the
  // word read in the cycle before.
  logic       coef_rd_en_last;
  logic [8:0] coef_rd_addr_last;
  logic       cov_rd_en_last;
  logic [8:0] cov_rd_addr_last;

  function automatic logic meets(input logic en, input logic [8:0] read, input logic [8:0] write);
    return en & (read == write);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_rd_en_last <= 1'b0;
      cov_rd_en_last <= 1'b0;
    end else begin
      coef_rd_en_last <= coef_rd_en_next & ~coef_rd_keep_next;
      cov_rd_en_last <= cov_rd_en_next & ~cov_rd_keep_next;
    end
  end

  always_ff @(posedge clk) begin
    coef_rd_addr_last <= coef_rd_addr_next;
    cov_rd_addr_last <= cov_rd_addr_next;
  end

  // WRITE-BACK
  logic wb_issue;

  assign wb_issue = wb_valid;

  // FILL
  logic fill_issue;

  assign fill_hold = fill_valid & wb_valid;
  assign fill_issue = fill_valid & ~fill_hold;

  // REGISTER ACCESS
  logic acc_collides;
  logic acc_issue;
  logic acc_busy;
  logic acc_issued;                      // staged in the last cycle
  logic acc_taken;                       // taken by the macro in the last cycle
  logic acc_read_q;
  logic acc_cov_q;
  logic [31:0] coef_rdata_q;
  logic [31:0] cov_rdata_q;

  logic acc_meets;
  logic acc_repeats;
  logic acc_waiting;
  logic [10:0] acc_wait;

  assign acc_meets = acc_cov ? meets(cov_rd_en_next, cov_rd_addr_next, acc_addr)
                             : meets(coef_rd_en_next, coef_rd_addr_next, acc_addr);
  assign acc_repeats = acc_cov ? meets(cov_rd_en_last, cov_rd_addr_last, acc_addr)
                               : meets(coef_rd_en_last, coef_rd_addr_last, acc_addr);
  assign acc_collides = acc_write & acc_meets & ~acc_repeats;
  assign acc_busy = acc_issued | acc_taken | acc_done;
  assign acc_issue = acc_valid & ~acc_busy & ~wb_valid & ~fill_valid & ~acc_collides;
  assign acc_waiting = acc_valid & ~acc_busy & ~acc_issue;

  // Write-backs can fill every cycle for as long as the lane is served and streams. An access that
  // has waited 1,024 cycles stops the lane's pixels from being taken for updates, so the write-backs
  // in flight drain and the access is taken within the engine's length after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_wait <= '0;
      acc_starved <= 1'b0;
    end else begin
      acc_wait <= acc_waiting ? acc_wait + {10'd0, ~acc_wait[10]} : '0;
      acc_starved <= acc_waiting & acc_wait[10];
    end
  end

  // READ KEPT OR FORWARDED
  assign coef_rd_keep_next = acc_issue & acc_write & ~acc_cov & acc_meets;
  assign cov_rd_keep_next = acc_issue & acc_write & acc_cov & acc_meets;
  assign coef_rd_forward_next = (wb_issue & meets(coef_rd_en_next, coef_rd_addr_next, wb_addr))
                              | (fill_issue & fill_coef & meets(coef_rd_en_next, coef_rd_addr_next, fill_addr));
  assign cov_rd_forward_next = (wb_issue & meets(cov_rd_en_next, cov_rd_addr_next, wb_addr))
                             | (fill_issue & meets(cov_rd_en_next, cov_rd_addr_next, fill_addr));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_issued <= 1'b0;
      acc_taken <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      acc_issued <= acc_issue;
      acc_taken <= acc_issued;
      acc_done <= acc_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_issue) begin
      acc_read_q <= ~acc_write;
      acc_cov_q <= acc_cov;
    end
  end

  // Port-0 read data is valid from the falling edge after the macro takes the address until
  // just after the next rising edge, so each macro's word is captured on that edge.
  always_ff @(posedge clk) begin
    if (acc_taken && acc_read_q && !acc_cov_q) begin
      coef_rdata_q <= coef_dout;
    end
    if (acc_taken && acc_read_q && acc_cov_q) begin
      cov_rdata_q <= cov_dout;
    end
  end

  assign acc_rdata = acc_cov_q ? cov_rdata_q : coef_rdata_q;

  // STAGING REGISTERS
  logic coef_select;
  logic cov_select;

  assign coef_select = wb_issue | (fill_issue & fill_coef) | (acc_issue & ~acc_cov);
  assign cov_select = wb_issue | fill_issue | (acc_issue & acc_cov);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_csb <= 1'b1;
      cov_csb <= 1'b1;
    end else begin
      coef_csb <= ~coef_select;
      cov_csb <= ~cov_select;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_issue) begin
      coef_web <= 1'b0;
      coef_wmask <= 4'hF;
      coef_addr <= wb_addr;
      coef_din <= wb_coef;
    end else if (fill_issue && fill_coef) begin
      coef_web <= 1'b0;
      coef_wmask <= 4'hF;
      coef_addr <= fill_addr;
      coef_din <= fill_coef_word;
    end else if (acc_issue && !acc_cov) begin
      coef_web <= ~acc_write;
      coef_wmask <= acc_wstrb;
      coef_addr <= acc_addr;
      coef_din <= acc_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_issue) begin
      cov_web <= 1'b0;
      cov_wmask <= 4'hF;
      cov_addr <= wb_addr;
      cov_din <= wb_cov;
    end else if (fill_issue) begin
      cov_web <= 1'b0;
      cov_wmask <= 4'hF;
      cov_addr <= fill_addr;
      cov_din <= fill_cov_word;
    end else if (acc_issue && acc_cov) begin
      cov_web <= ~acc_write;
      cov_wmask <= acc_wstrb;
      cov_addr <= acc_addr;
      cov_din <= acc_wdata;
    end
  end

endmodule
