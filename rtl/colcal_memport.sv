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

  // HELD WRITE-BACK
  // A write-back that meets a port-1 read of its address waits one cycle in the held entry.
  // Write-backs can arrive every cycle, so the entry then drains one per cycle behind them.
  logic        held_valid;
  logic [8:0]  held_addr;
  logic [31:0] held_coef;
  logic [31:0] held_cov;

  logic        wb_pending;
  logic [8:0]  wb_next_addr;
  logic [31:0] wb_next_coef;
  logic [31:0] wb_next_cov;
  logic        wb_collides;
  logic        wb_force;
  logic        wb_issue;
  logic        held_push;

  assign wb_pending = held_valid | wb_valid;
  assign wb_next_addr = held_valid ? held_addr : wb_addr;
  assign wb_next_coef = held_valid ? held_coef : wb_coef;
  assign wb_next_cov = held_valid ? held_cov : wb_cov;

  assign wb_collides = (coef_rd_en_next & (coef_rd_addr_next == wb_next_addr))
                     | (cov_rd_en_next & (cov_rd_addr_next == wb_next_addr));

  // The held write meets the read again only when one address is read in two cycles in a row,
  // which takes a one-pixel line. If a new write-back arrives then, the held one is written
  // anyway so that no update is lost, and the read of that cycle is undefined.
  assign wb_force = held_valid & wb_valid;
  assign wb_issue = wb_pending & (~wb_collides | wb_force);
  assign held_push = wb_valid & (held_valid | ~wb_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_push | (held_valid & ~wb_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (held_push) begin
      held_addr <= wb_addr;
      held_coef <= wb_coef;
      held_cov <= wb_cov;
    end
  end

  // FILL
  logic fill_collides;
  logic fill_issue;

  assign fill_collides = (fill_coef & coef_rd_en_next & (coef_rd_addr_next == fill_addr))
                       | (cov_rd_en_next & (cov_rd_addr_next == fill_addr));
  assign fill_hold = fill_valid & (wb_pending | fill_collides);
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

  assign acc_collides = acc_write & (acc_cov ? (cov_rd_en_next & (cov_rd_addr_next == acc_addr))
                                             : (coef_rd_en_next & (coef_rd_addr_next == acc_addr)));
  assign acc_busy = acc_issued | acc_taken | acc_done;
  assign acc_issue = acc_valid & ~acc_busy & ~wb_pending & ~fill_valid & ~acc_collides;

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
      coef_addr <= wb_next_addr;
      coef_din <= wb_next_coef;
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
      cov_addr <= wb_next_addr;
      cov_din <= wb_next_cov;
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
