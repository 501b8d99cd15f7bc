`timescale 1ns/1ps

module colcal_tb;

  // SIZES AND CODES

  localparam int LANES = 4;
  localparam int COLUMNS = 512;
  localparam int NUM_WINDOWS = 4;
  localparam int LATENCY = 8;
  localparam int MAX_LINES = 131072;
  localparam int MAX_REGS = 16384;
  localparam int MAX_STATUS = 256;
  localparam int MEM_WORDS = 4096;
  localparam int AXI_TIMEOUT = 2000;            // axi cycles for one handshake
  localparam logic [31:0] ID_VALUE = 32'h434C_0001;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;
  localparam logic [1:0] NO_RESPONSE = 2'd1;    // EXOKAY never comes from an AXI4-Lite slave

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] A_FILL = 16'h0014;
  localparam logic [15:0] A_FILL_COV = 16'h0018;
  localparam logic [15:0] A_FILL_COEF = 16'h001C;
  localparam logic [15:0] A_LAMBDA = 16'h0020;
  localparam logic [15:0] A_MU = 16'h0024;
  localparam logic [15:0] A_CEIL = 16'h0028;
  localparam logic [15:0] A_SKIP_MULT = 16'h002C;
  localparam logic [15:0] A_PERF_CLEAR = 16'h0030;
  localparam logic [15:0] A_CYCLES = 16'h0034;
  localparam logic [15:0] A_WB_COUNT = 16'h0038;
  localparam logic [15:0] A_WB_FIRST = 16'h003C;
  localparam logic [15:0] A_WB_LAST = 16'h0040;

  localparam logic [15:0] L_XC = 16'h00;
  localparam logic [15:0] L_QC = 16'h04;
  localparam logic [15:0] L_GLIM = 16'h08;
  localparam logic [15:0] L_OLIM = 16'h0C;
  localparam logic [15:0] L_UPDATES = 16'h10;
  localparam logic [15:0] L_GUARD0 = 16'h14;
  localparam logic [15:0] L_GUARD1 = 16'h18;
  localparam logic [15:0] L_GUARD2 = 16'h1C;
  localparam logic [15:0] L_LINE_ERR = 16'h20;
  localparam logic [15:0] L_SKIPS = 16'h24;
  localparam logic [15:0] L_MEAN_ABS = 16'h28;

  localparam logic [15:0] W_COL = 16'h0;
  localparam logic [15:0] W_LINE = 16'h4;
  localparam logic [15:0] W_EN = 16'h8;

  typedef enum int {R_RW, R_RO, R_ID, R_W1C, R_WC, R_WO, R_FILL, R_CYCLES, R_RSV, R_MEM, R_DEC} reg_kind_t;

  function automatic logic [15:0] lane_addr(int k, logic [15:0] offset);
    return 16'h0100 + 16'(k * 16'h40) + offset;
  endfunction

  function automatic logic [15:0] win_addr(int w, logic [15:0] offset);
    return 16'h0200 + 16'(w * 16'h10) + offset;
  endfunction

  // macro 0 to 3 are coef_0 to coef_3, 4 to 7 are cov_0 to cov_3
  function automatic logic [15:0] mem_addr(int macro, int column);
    if (macro < 4)
      return 16'h1000 + 16'(macro * 16'h800) + 16'(column * 4);
    return 16'h3000 + 16'((macro - 4) * 16'h800) + 16'(column * 4);
  endfunction

  // PINS

  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic [47:0] pix_data;
  logic [3:0] pix_valid;
  logic [3:0] pix_line_start;
  logic [3:0] pix_die_start;
  logic [47:0] ref_data;
  logic [3:0] ref_valid;
  wire [47:0] out_data;
  wire [3:0] out_valid;
  wire [3:0] out_line_start;
  wire [3:0] out_die_start;
  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire irq;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  colcal dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_line_start(pix_line_start),
    .pix_die_start(pix_die_start),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_line_start(out_line_start),
    .out_die_start(out_die_start),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS

  // Both clocks come from one loop so that every axi_clk rising edge falls in the
  // same time step as a core_clk rising edge, as on the chip.
  real period_ns;
  real skew_ns;
  longint cycle;                                // core_clk rising edges so far
  longint axi_edges;                            // axi_clk rising edges so far

  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    axi_edges = 0;
    period_ns = 12.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle++;
      if (axi_clk)
        axi_edges++;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  task automatic core_edge();
    @(posedge core_clk);
    #(skew_ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) core_edge();
  endtask

  task automatic axi_edge();
    @(posedge axi_clk);
    #(skew_ns);
  endtask

  // AXI outputs are judged at the core_clk falling edge just ahead of an axi_clk rising edge.
  task automatic axi_sample();
    @(negedge core_clk);
    while (axi_clk)
      @(negedge core_clk);
  endtask

  // RANDOM NUMBERS AND REPORTS

  int unsigned rng;
  int errors;
  int max_errors;
  string test_name;
  longint watchdog_cycles;

  function automatic int unsigned urand();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(urand() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return urange(0, 999) < permille;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL run %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      if (cycle >= watchdog_cycles) begin
        $display("BENCH FAIL watchdog: run %s still busy after %0d core cycles", test_name, cycle);
        $finish;
      end
    end
  end

  // REFERENCE CORRECTION

  // Returns {clip, out} for pixel x with coefficient word coef.
  function automatic logic [12:0] correct_pixel(logic [11:0] x, logic [31:0] coef, logic [11:0] xc, logic [11:0] qc);
    longint ux;
    longint square;
    longint q32;
    longint gain;
    longint offset;
    longint sum;
    longint rounded;
    ux = longint'(x) - longint'(xc);
    square = (longint'(x) * longint'(x)) >> 12;
    q32 = (longint'($signed(qc)) * square) >>> 8;
    gain = longint'(coef[13:0]);
    offset = longint'($signed(coef[26:14]));
    sum = ((gain * ux) >>> 8) + (longint'(xc) << 5) + offset + q32;
    rounded = (sum + 16) >>> 5;
    if (rounded < 0)
      return {1'b1, 12'd0};
    if (rounded > 4095)
      return {1'b1, 12'd4095};
    return {1'b0, 12'(rounded)};
  endfunction

  // REGISTER MAP

  function automatic void reg_info(logic [15:0] address, output reg_kind_t kind, output logic [31:0] mask, output logic [31:0] reset_value);
    logic [15:0] a;
    a = address & 16'hFFFC;
    kind = R_DEC;
    mask = 32'h0;
    reset_value = 32'h0;
    if (a < 16'h0100) begin
      kind = R_RSV;
      case (a)
        A_ID: begin kind = R_ID; mask = 32'hFFFF_FFFF; reset_value = ID_VALUE; end
        A_CTRL: begin kind = R_RW; mask = 32'h0000_0F1F; end
        A_STATUS: begin kind = R_RO; mask = 32'h0000_3FF3; end
        A_IRQ_STATUS: begin kind = R_W1C; mask = 32'h0000_0003; end
        A_IRQ_ENABLE: begin kind = R_RW; mask = 32'h0000_0007; end
        A_FILL: begin kind = R_FILL; mask = 32'h0000_0003; end
        A_FILL_COV: begin kind = R_RW; mask = 32'hFFFF_FFFF; end
        A_FILL_COEF: begin kind = R_RW; mask = 32'hFFFF_FFFF; reset_value = 32'h0000_2000; end
        A_LAMBDA: begin kind = R_RW; mask = 32'h0001_FFFF; reset_value = 32'h0000_FD71; end
        A_MU: begin kind = R_RW; mask = 32'h0001_FFFF; reset_value = 32'h0001_0296; end
        A_CEIL: begin kind = R_RW; mask = 32'h07FF_07FF; reset_value = 32'h05FF_05FF; end
        A_SKIP_MULT: kind = R_RO;
        A_PERF_CLEAR: kind = R_WO;
        A_CYCLES: begin kind = R_CYCLES; mask = 32'hFFFF_FFFF; end
        A_WB_COUNT, A_WB_FIRST, A_WB_LAST: begin kind = R_RO; mask = 32'hFFFF_FFFF; end
        default: kind = R_RSV;
      endcase
    end else if (a < 16'h0200) begin
      case (a & 16'h003C)
        L_XC, L_QC: begin kind = R_RW; mask = 32'h0000_0FFF; end
        L_GLIM: begin kind = R_RW; mask = 32'h3FFF_3FFF; reset_value = 32'h3FFF_0000; end
        L_OLIM: begin kind = R_RW; mask = 32'h1FFF_1FFF; reset_value = 32'h0FFF_1000; end
        L_UPDATES: begin kind = R_WC; mask = 32'h0000_FFFF; end
        L_GUARD0, L_GUARD1, L_GUARD2: begin kind = R_WC; mask = 32'hFFFF_FFFF; end
        L_LINE_ERR: begin kind = R_WC; mask = 32'h00FF_FFFF; end
        L_SKIPS, L_MEAN_ABS: kind = R_RO;
        default: kind = R_RSV;
      endcase
    end else if (a < 16'(16'h0200 + 16'h10 * NUM_WINDOWS)) begin
      case (a & 16'h000C)
        W_COL: begin kind = R_RW; mask = 32'h07FF_07FF; end
        W_LINE: begin kind = R_RW; mask = 32'hFFFF_FFFF; end
        W_EN: begin kind = R_RW; mask = 32'h0000_0001; end
        default: kind = R_RSV;
      endcase
    end else if (a >= 16'h1000 && a < 16'h5000) begin
      kind = R_MEM;
      mask = 32'hFFFF_FFFF;
    end
  endfunction

  // every address of the register blocks
  logic [15:0] all_regs [$];

  function automatic void build_register_list();
    all_regs.delete();
    for (int a = 0; a < 16'h0100; a += 4)
      all_regs.push_back(16'(a));
    for (int a = 16'h0100; a < 16'h0200; a += 4)
      all_regs.push_back(16'(a));
    for (int a = 16'h0200; a < 16'h0200 + 16'h10 * NUM_WINDOWS; a += 4)
      all_regs.push_back(16'(a));
  endfunction

  // SHADOW OF SETTINGS AND MEMORIES

  logic [31:0] sh_reg [logic [15:0]];           // every RW register by address
  logic [3:0] sh_run;
  logic [3:0] sh_ofs_only;
  logic sh_upd_en;
  logic [11:0] sh_xc [LANES];
  logic [11:0] sh_qc [LANES];
  logic [31:0] sh_coef [LANES][COLUMNS];
  logic [31:0] sh_cov [LANES][COLUMNS];
  bit sh_coef_known [LANES][COLUMNS];
  bit sh_cov_known [LANES][COLUMNS];
  bit lane_data_unknown [LANES];               // set while the engine may change that lane's coefficients

  // one AXI write in flight whose effect on the lanes is not yet known
  bit pend_on;
  logic [15:0] pend_addr;
  logic [31:0] pend_data;
  logic [3:0] pend_strb;
  bit fill_pend_on;
  bit fill_pend_coef;

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strb);
    logic [31:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        result[8*b +: 8] = new_value[8*b +: 8];
    return result;
  endfunction

  function automatic void update_caches();
    sh_run = sh_reg[A_CTRL][3:0];
    sh_upd_en = sh_reg[A_CTRL][4];
    sh_ofs_only = sh_reg[A_CTRL][11:8];
    for (int k = 0; k < LANES; k++) begin
      sh_xc[k] = sh_reg[lane_addr(k, L_XC)][11:0];
      sh_qc[k] = sh_reg[lane_addr(k, L_QC)][11:0];
    end
  endfunction

  function automatic void shadow_reset();
    reg_kind_t kind;
    logic [31:0] mask;
    logic [31:0] reset_value;
    foreach (all_regs[i]) begin
      reg_info(all_regs[i], kind, mask, reset_value);
      if (kind == R_RW)
        sh_reg[all_regs[i]] = reset_value;
    end
    update_caches();
  endfunction

  function automatic void shadow_write(logic [15:0] address, logic [31:0] data, logic [3:0] strb);
    reg_kind_t kind;
    logic [31:0] mask;
    logic [31:0] reset_value;
    logic [15:0] a;
    int macro;
    int column;
    a = address & 16'hFFFC;
    reg_info(a, kind, mask, reset_value);
    if (kind == R_RW) begin
      sh_reg[a] = strobe_merge(sh_reg[a], data, strb) & mask;
      update_caches();
    end else if (kind == R_MEM) begin
      macro = (a < 16'h3000) ? int'((a - 16'h1000) >> 11) : 4 + int'((a - 16'h3000) >> 11);
      column = int'(a[10:2]);
      if (macro < 4)
        sh_coef[macro][column] = strobe_merge(sh_coef[macro][column], data, strb);
      else
        sh_cov[macro - 4][column] = strobe_merge(sh_cov[macro - 4][column], data, strb);
    end
  endfunction

  // LANE MODEL

  bit core_up;                                  // core reset released and settled
  longint core_fall;
  longint core_rise;
  bit core_flush_pending;

  bit lm_running [LANES];
  bit lm_armed [LANES];
  int lm_column [LANES];
  int lm_short [LANES];
  int lm_long [LANES];
  int lm_die [LANES];
  bit lm_line_irq;
  int lm_served;

  typedef struct {
    longint in_cycle;
    int column;
    logic line_start;
    logic die_start;
    bit known;
    logic [11:0] data;
    bit alt0_ok;
    bit alt1_ok;
    logic [11:0] alt0;                          // with the AXI write in flight
    logic [11:0] alt1;                          // with the fill word
  } pixel_t;

  pixel_t expected_pixels [LANES][$];

  function automatic void lane_model_reset();
    for (int k = 0; k < LANES; k++) begin
      lm_running[k] = 0;
      lm_armed[k] = 0;
      lm_column[k] = 0;
      lm_short[k] = 0;
      lm_long[k] = 0;
      lm_die[k] = 0;
    end
    lm_line_irq = 0;
    lm_served = 0;
  endfunction

  function automatic int saturate8(int value);
    return (value > 255) ? 255 : value;
  endfunction

  function automatic logic [11:0] expected_with(int k, logic [11:0] x, int column, logic [15:0] address, logic [31:0] data, logic [3:0] strb);
    logic [31:0] coef;
    logic [11:0] xc;
    logic [11:0] qc;
    logic [12:0] result;
    coef = sh_coef[k][column];
    xc = sh_xc[k];
    qc = sh_qc[k];
    if ((address & 16'hFFFC) == lane_addr(k, L_XC))
      xc = strobe_merge({20'h0, xc}, data, strb) & 32'hFFF;
    if ((address & 16'hFFFC) == lane_addr(k, L_QC))
      qc = strobe_merge({20'h0, qc}, data, strb) & 32'hFFF;
    if ((address & 16'hFFFC) == mem_addr(k, column))
      coef = strobe_merge(coef, data, strb);
    result = correct_pixel(x, coef, xc, qc);
    return result[11:0];
  endfunction

  // Follows one lane's input rules and queues the expected output of an accepted pixel.
  function automatic bit lane_step(int k, logic valid, logic line_start, logic die_start, logic [11:0] x, longint t, bit data_check, output logic [11:0] out);
    pixel_t p;
    out = 12'h0;
    if (!valid || !core_up)
      return 0;
    if (k == 0 && line_start)
      lm_served = die_start ? 0 : (lm_served + 1) % 4;
    if (!sh_run[k]) begin
      lm_running[k] = 0;
      lm_armed[k] = 0;
      return 0;
    end
    if (!lm_running[k]) begin
      if (!line_start)
        return 0;
      lm_running[k] = 1;
      lm_column[k] = 0;
    end else if (line_start) begin
      if (lm_column[k] != COLUMNS - 1) begin
        lm_short[k] = saturate8(lm_short[k] + 1);
        lm_line_irq = 1;
      end
      lm_column[k] = 0;
    end else begin
      if (die_start) begin
        lm_die[k] = saturate8(lm_die[k] + 1);
        lm_line_irq = 1;
      end
      if (lm_column[k] == COLUMNS - 1) begin
        lm_long[k] = saturate8(lm_long[k] + 1);
        lm_line_irq = 1;
        return 0;
      end
      lm_column[k]++;
    end
    if (line_start && die_start)
      lm_armed[k] = 1;

    p.in_cycle = t;
    p.column = lm_column[k];
    p.line_start = line_start;
    p.die_start = line_start && die_start;
    p.known = data_check && sh_coef_known[k][p.column] && !lane_data_unknown[k];
    p.data = expected_with(k, x, p.column, 16'hFFFF, 32'h0, 4'h0);
    p.alt0_ok = pend_on;
    p.alt1_ok = fill_pend_on && fill_pend_coef;
    p.alt0 = pend_on ? expected_with(k, x, p.column, pend_addr, pend_data, pend_strb) : 12'h0;
    p.alt1 = 12'h0;
    if (p.alt1_ok) begin
      logic [12:0] filled;
      filled = correct_pixel(x, sh_reg[A_FILL_COEF], sh_xc[k], sh_qc[k]);
      p.alt1 = filled[11:0];
    end
    expected_pixels[k].push_back(p);
    out = p.data;
    return 1;
  endfunction

  // STIMULUS GENERATOR

  bit gen_on [LANES];
  int gen_column [LANES];                       // next column to present
  int gen_line [LANES];                         // line of the die for that column
  int gen_lines_per_die [LANES];
  int gen_gap_pm [LANES];                       // chance in 1,000 of a gap after a pixel
  int gen_gap_max [LANES];
  int gen_gap_left [LANES];
  int gen_short_pm [LANES];
  int gen_long_pm [LANES];
  int gen_die_pm [LANES];
  int gen_long_left [LANES];
  int gen_pixel_mode [LANES];                   // 0 mid range, 1 full range with 0 and 4,095, 2 fixed
  logic [11:0] gen_fixed [LANES];
  bit gen_ref_on [LANES];
  int x_force [LANES][COLUMNS];                 // -1 none, else the pixel value
  int ref_force [LANES][COLUMNS];               // -1 none, -2 no reference, else the reference value
  logic [15:0] script [LANES][$];               // {valid, line start, die start, 1'b0, x}

  logic ref_valid_sched [LANES][16];
  logic [11:0] ref_data_sched [LANES][16];

  function automatic void gen_reset();
    for (int k = 0; k < LANES; k++) begin
      gen_on[k] = 0;
      gen_column[k] = 0;
      gen_line[k] = 0;
      gen_lines_per_die[k] = 1000;
      gen_gap_pm[k] = 0;
      gen_gap_max[k] = 1;
      gen_gap_left[k] = 0;
      gen_short_pm[k] = 0;
      gen_long_pm[k] = 0;
      gen_die_pm[k] = 0;
      gen_long_left[k] = 0;
      gen_pixel_mode[k] = 0;
      gen_fixed[k] = 12'd2048;
      gen_ref_on[k] = 1;
      script[k].delete();
      for (int c = 0; c < COLUMNS; c++) begin
        x_force[k][c] = -1;
        ref_force[k][c] = -1;
      end
      for (int s = 0; s < 16; s++) begin
        ref_valid_sched[k][s] = 1'b0;
        ref_data_sched[k][s] = 12'h0;
      end
    end
  endfunction

  function automatic logic [11:0] gen_pixel(int k, int column);
    int r;
    if (x_force[k][column] >= 0)
      return 12'(x_force[k][column]);
    case (gen_pixel_mode[k])
      1: begin
        r = urange(0, 99);
        if (r < 4)
          return 12'd0;
        if (r < 8)
          return 12'd4095;
        return 12'(urange(0, 4095));
      end
      2: return gen_fixed[k];
      default: return 12'(urange(1, 4094));
    endcase
  endfunction

  function automatic void gen_step(int k, output logic valid, output logic line_start, output logic die_start, output logic [11:0] x);
    logic [15:0] word;
    valid = 0;
    line_start = 0;
    die_start = 0;
    x = 12'h0;
    if (script[k].size() > 0) begin
      word = script[k].pop_front();
      valid = word[15];
      line_start = word[14];
      die_start = word[13];
      x = word[11:0];
      return;
    end
    if (!gen_on[k])
      return;
    if (gen_gap_left[k] > 0) begin
      gen_gap_left[k]--;
      return;
    end
    if (gen_long_left[k] > 0) begin
      gen_long_left[k]--;
      valid = 1;
      x = 12'(urange(1, 4094));
      return;
    end
    if (gen_column[k] != 0 && chance(gen_short_pm[k])) begin
      gen_column[k] = 0;
      gen_line[k] = (gen_line[k] + 1) % gen_lines_per_die[k];
    end
    valid = 1;
    line_start = (gen_column[k] == 0);
    die_start = line_start && (gen_line[k] == 0);
    if (!line_start && chance(gen_die_pm[k]))
      die_start = 1;
    x = gen_pixel(k, gen_column[k]);
    gen_column[k]++;
    if (gen_column[k] == COLUMNS) begin
      gen_column[k] = 0;
      gen_line[k] = (gen_line[k] + 1) % gen_lines_per_die[k];
      if (chance(gen_long_pm[k]))
        gen_long_left[k] = urange(1, 3);
    end
    if (chance(gen_gap_pm[k]))
      gen_gap_left[k] = urange(1, gen_gap_max[k]);
  endfunction

  // VECTORS OF THE MODEL

  logic [111:0] stim [MAX_LINES];
  logic [59:0] expect_data [MAX_LINES];
  logic [31:0] mem_data [MEM_WORDS];
  logic [47:0] status_data [MAX_STATUS];
  logic [47:0] regs_data [MAX_REGS];
  logic [31:0] length_data [1];
  bit vec_on;
  longint vec_start;
  int vec_length;

  // DRIVER

  initial begin
    forever begin
      @(posedge core_clk);
      #(skew_ns / 2.0);
      drive_cycle();
    end
  end

  function automatic void drive_cycle();
    longint t;
    logic [3:0] valid;
    logic [3:0] line_start;
    logic [3:0] die_start;
    logic [47:0] data;
    logic [3:0] rvalid;
    logic [47:0] rdata;
    logic [111:0] word;
    logic v;
    logic ls;
    logic ds;
    logic [11:0] x;
    logic [11:0] out;
    int slot;
    int column;
    t = cycle;
    valid = 4'h0;
    line_start = 4'h0;
    die_start = 4'h0;
    data = 48'h0;
    rvalid = 4'h0;
    rdata = 48'h0;
    if (vec_on && t >= vec_start && t < vec_start + vec_length) begin
      word = stim[int'(t - vec_start)];
      {rvalid, rdata, die_start, line_start, valid, data} = word;
      for (int k = 0; k < LANES; k++)
        void'(lane_step(k, valid[k], line_start[k], die_start[k], data[12*k +: 12], t, 1'b0, out));
    end else begin
      slot = int'((t + LATENCY) % 16);
      for (int k = 0; k < LANES; k++) begin
        gen_step(k, v, ls, ds, x);
        valid[k] = v;
        line_start[k] = ls;
        die_start[k] = ds;
        data[12*k +: 12] = x;
        ref_valid_sched[k][slot] = 1'b0;
        ref_data_sched[k][slot] = 12'h0;
        if (lane_step(k, v, ls, ds, x, t, 1'b1, out) && gen_ref_on[k]) begin
          column = lm_column[k];
          if (ref_force[k][column] == -1) begin
            ref_valid_sched[k][slot] = 1'b1;
            ref_data_sched[k][slot] = (out < 12'd3) ? 12'd1 : (out > 12'd4092) ? 12'd4094 : 12'(int'(out) + urange(-2, 2));
          end else if (ref_force[k][column] >= 0) begin
            ref_valid_sched[k][slot] = 1'b1;
            ref_data_sched[k][slot] = 12'(ref_force[k][column]);
          end
        end
      end
      slot = int'(t % 16);
      for (int k = 0; k < LANES; k++) begin
        rvalid[k] = ref_valid_sched[k][slot];
        rdata[12*k +: 12] = ref_valid_sched[k][slot] ? ref_data_sched[k][slot] : 12'h0;
        ref_valid_sched[k][slot] = 1'b0;
      end
    end
    pix_valid = valid;
    pix_line_start = line_start;
    pix_die_start = die_start;
    pix_data = data;
    ref_valid = rvalid;
    ref_data = rdata;
  endfunction

  // OUTPUT CHECKER

  bit check_on;
  int latency_min;
  int latency_max;
  longint pixels_out;
  longint first_out;
  longint last_out;

  function automatic void stats_reset();
    latency_min = 1 << 30;
    latency_max = -1;
    pixels_out = 0;
    first_out = -1;
    last_out = -1;
  endfunction

  always @(negedge core_clk)
    if (check_on)
      check_cycle();

  function automatic void check_cycle();
    longint n;
    logic [59:0] got;
    logic [59:0] want;
    n = cycle;
    got = {out_die_start, out_line_start, out_valid, out_data};
    if (vec_on && n >= vec_start && n < vec_start + vec_length) begin
      want = expect_data[int'(n - vec_start)];
      if (got !== want)
        for (int k = 0; k < LANES; k++)
          if ({got[56 + k], got[52 + k], got[48 + k], got[12*k +: 12]} !== {want[56 + k], want[52 + k], want[48 + k], want[12*k +: 12]})
            fail($sformatf("%s line %0d lane %0d: got valid %b line %b die %b data %0d, expect.hex has valid %b line %b die %b data %0d",
                           test_name, n - vec_start, k, got[48 + k], got[52 + k], got[56 + k], got[12*k +: 12],
                           want[48 + k], want[52 + k], want[56 + k], want[12*k +: 12]));
    end
    if (core_flush_pending && n >= core_fall + 4) begin
      for (int k = 0; k < LANES; k++)
        expected_pixels[k].delete();
      core_flush_pending = 0;
    end
    for (int k = 0; k < LANES; k++)
      check_lane(k, n);
  endfunction

  function automatic void check_lane(int k, longint n);
    pixel_t p;
    logic got_valid;
    logic got_line;
    logic got_die;
    logic [11:0] got_data;
    bit tolerant;
    int latency;
    string source;
    got_valid = out_valid[k];
    got_line = out_line_start[k];
    got_die = out_die_start[k];
    got_data = out_data[12*k +: 12];
    source = vec_on ? "bench lane model: " : "";
    tolerant = core_flush_pending && n >= core_fall + 1 && n <= core_fall + 3;
    if (got_valid) begin
      if (expected_pixels[k].size() == 0) begin
        fail($sformatf("%slane %0d: out_valid with no pixel due (data %0d line %b die %b)", source, k, got_data, got_line, got_die));
        return;
      end
      p = expected_pixels[k].pop_front();
      latency = int'(n - p.in_cycle);
      if (latency != LATENCY)
        fail($sformatf("%slane %0d column %0d: latency %0d cycles, pixel entered in cycle %0d", source, k, p.column, latency, p.in_cycle));
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      pixels_out++;
      if (first_out < 0)
        first_out = n;
      last_out = n;
      if (got_line !== p.line_start || got_die !== p.die_start)
        fail($sformatf("%slane %0d column %0d: flags line %b die %b, expected line %b die %b", source, k, p.column, got_line, got_die, p.line_start, p.die_start));
      if (p.known && got_data !== p.data && !(p.alt0_ok && got_data === p.alt0) && !(p.alt1_ok && got_data === p.alt1))
        fail($sformatf("lane %0d column %0d (entered cycle %0d): out_data %0d, expected %0d%s%s", k, p.column, p.in_cycle, got_data, p.data,
                       p.alt0_ok ? $sformatf(" or %0d", p.alt0) : "", p.alt1_ok ? $sformatf(" or %0d", p.alt1) : ""));
    end else begin
      if (got_data !== 12'h0 || got_line !== 1'b0 || got_die !== 1'b0)
        fail($sformatf("lane %0d: out_valid low but data %0d line %b die %b", k, got_data, got_line, got_die));
      if (expected_pixels[k].size() > 0 && expected_pixels[k][0].in_cycle + LATENCY < n) begin
        p = expected_pixels[k].pop_front();
        if (!tolerant)
          fail($sformatf("%slane %0d column %0d: no output for the pixel of cycle %0d", source, k, p.column, p.in_cycle));
      end
    end
  endfunction

  function automatic int pixels_pending();
    int total;
    total = 0;
    for (int k = 0; k < LANES; k++)
      total += expected_pixels[k].size();
    return total;
  endfunction

  task automatic wait_drain();
    int waited;
    waited = 0;
    while (pixels_pending() > 0 && waited < 2000) begin
      core_edge();
      waited++;
    end
    core_edge();
  endtask

  // AXI MASTER

  int axi_epoch;                                // changes when the bench pulls axi_rst_n
  bit axi_random;                               // vary channel order and ready delays
  longint axi_issue_cycle;
  longint axi_response_cycle;

  function automatic void axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int order;
    int lag;
    int delay;
    int waited;
    int epoch;
    order = axi_random ? urange(0, 2) : 0;
    lag = axi_random ? urange(1, 3) : 0;
    delay = axi_random ? urange(0, 3) : 0;
    resp = NO_RESPONSE;
    epoch = axi_epoch;
    axi_edge();
    if (epoch != axi_epoch)
      return;
    axi_issue_cycle = cycle;
    s_axi_awaddr = address;
    s_axi_awprot = 3'(urand());
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid = (order != 1);
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      axi_sample();
      if (epoch != axi_epoch)
        return;
      if (s_axi_awvalid && s_axi_awready)
        aw_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        w_done = 1;
      axi_edge();
      if (epoch != axi_epoch)
        return;
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      waited++;
      if (waited >= lag) begin
        if (!aw_done)
          s_axi_awvalid = 1'b1;
        if (!w_done)
          s_axi_wvalid = 1'b1;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h: address or data never accepted", address));
        axi_idle();
        return;
      end
    end
    repeat (delay) begin
      axi_edge();
      if (epoch != axi_epoch)
        return;
    end
    s_axi_bready = 1'b1;
    waited = 0;
    forever begin
      axi_sample();
      if (epoch != axi_epoch)
        return;
      if (s_axi_bvalid) begin
        resp = s_axi_bresp;
        axi_edge();
        if (epoch != axi_epoch)
          return;
        s_axi_bready = 1'b0;
        break;
      end
      axi_edge();
      if (epoch != axi_epoch)
        return;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h: no write response", address));
        axi_idle();
        return;
      end
    end
    axi_response_cycle = cycle;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    int delay;
    int waited;
    int epoch;
    delay = axi_random ? urange(0, 3) : 0;
    resp = NO_RESPONSE;
    data = 32'h0;
    epoch = axi_epoch;
    axi_edge();
    if (epoch != axi_epoch)
      return;
    axi_issue_cycle = cycle;
    s_axi_araddr = address;
    s_axi_arprot = 3'(urand());
    s_axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      axi_sample();
      if (epoch != axi_epoch)
        return;
      if (s_axi_arready) begin
        axi_edge();
        if (epoch != axi_epoch)
          return;
        s_axi_arvalid = 1'b0;
        break;
      end
      axi_edge();
      if (epoch != axi_epoch)
        return;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h: address never accepted", address));
        axi_idle();
        return;
      end
    end
    repeat (delay) begin
      axi_edge();
      if (epoch != axi_epoch)
        return;
    end
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      axi_sample();
      if (epoch != axi_epoch)
        return;
      if (s_axi_rvalid) begin
        resp = s_axi_rresp;
        data = s_axi_rdata;
        axi_edge();
        if (epoch != axi_epoch)
          return;
        s_axi_rready = 1'b0;
        break;
      end
      axi_edge();
      if (epoch != axi_epoch)
        return;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h: no read data", address));
        axi_idle();
        return;
      end
    end
    axi_response_cycle = cycle;
  endtask

  // AXI MONITOR

  bit axi_monitor_on;
  longint axi_fall_edge;                        // axi_edges when the bench pulled axi_rst_n low
  longint axi_rise_edge;
  bit axi_in_reset;
  logic last_bvalid;
  logic last_bready;
  logic [1:0] last_bresp;
  logic last_rvalid;
  logic last_rready;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;

  function automatic void axi_monitor_clear();
    last_bvalid = 0;
    last_bready = 0;
    last_bresp = 2'b0;
    last_rvalid = 0;
    last_rready = 0;
    last_rdata = 32'h0;
    last_rresp = 2'b0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
  endfunction

  initial begin
    forever begin
      axi_sample();
      axi_monitor();
    end
  end

  // The sample is taken ahead of axi edge number axi_edges + 1.
  function automatic void axi_monitor();
    longint edge_next;
    bit handshake;
    edge_next = axi_edges + 1;
    handshake = (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready);
    if (axi_in_reset && edge_next >= axi_fall_edge + 4) begin
      if (handshake)
        fail("AXI slave accepted a transfer while axi_rst_n held it in reset");
      if (edge_next > axi_fall_edge + 4 && (s_axi_bvalid || s_axi_rvalid))
        fail("AXI slave drives BVALID or RVALID while in reset");
    end
    if (!axi_in_reset && axi_rise_edge > 0 && edge_next <= axi_rise_edge + 1 && handshake)
      fail("AXI slave accepted a transfer before its reset release had passed the synchroniser");
    if (axi_in_reset || !axi_monitor_on) begin
      axi_monitor_clear();
      return;
    end
    if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp !== last_bresp))
      fail("BVALID or BRESP changed before BREADY");
    if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp))
      fail("RVALID, RDATA or RRESP changed before RREADY");
    if (s_axi_awvalid && s_axi_awready)
      aw_count++;
    if (s_axi_wvalid && s_axi_wready)
      w_count++;
    if (s_axi_arvalid && s_axi_arready)
      ar_count++;
    if (s_axi_bvalid && s_axi_bready) begin
      b_count++;
      if (b_count > aw_count || b_count > w_count)
        fail("write response without a write");
    end
    if (s_axi_rvalid && s_axi_rready) begin
      r_count++;
      if (r_count > ar_count)
        fail("read data without a read");
    end
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rdata = s_axi_rdata;
    last_rresp = s_axi_rresp;
  endfunction

  // REGISTER ACCESS

  function automatic void pend_begin(logic [15:0] address, logic [31:0] data, logic [3:0] strb);
    reg_kind_t kind;
    logic [31:0] mask;
    logic [31:0] reset_value;
    reg_info(address, kind, mask, reset_value);
    pend_on = (kind == R_MEM) || (kind == R_RW);
    pend_addr = address & 16'hFFFC;
    pend_data = data;
    pend_strb = strb;
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [1:0] want = OKAY, logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    pend_begin(address, data, strb);
    axi_write(address, data, strb, resp);
    if (resp !== want)
      fail($sformatf("write %h = %h strobe %b: response %0d, expected %0d", address, data, strb, resp, want));
    if (resp === OKAY)
      shadow_write(address, data, strb);
    if (resp === OKAY && (address & 16'hFFFC) == A_CTRL)
      for (int k = 0; k < LANES; k++)
        if (!sh_run[k]) begin
          lm_running[k] = 0;
          lm_armed[k] = 0;
        end
    if (resp === OKAY && (address & 16'hFFFC) >= 16'h0100 && (address & 16'hFFFC) < 16'h0200 && (address & 16'h003C) == L_LINE_ERR) begin
      lm_short[(address - 16'h0100) >> 6] = 0;
      lm_long[(address - 16'h0100) >> 6] = 0;
      lm_die[(address - 16'h0100) >> 6] = 0;
    end
    pend_on = 0;
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== want)
      fail($sformatf("read %h: response %0d, expected %0d", address, resp, want));
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF, logic [1:0] want = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== want)
      fail($sformatf("read %h: response %0d, expected %0d", address, resp, want));
    else if (want == OKAY && (data & mask) !== (expected & mask))
      fail($sformatf("read %h: %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic mem_check(int macro, int column);
    logic [31:0] expected;
    if (macro < 4 ? !sh_coef_known[macro][column] : !sh_cov_known[macro - 4][column])
      return;
    expected = (macro < 4) ? sh_coef[macro][column] : sh_cov[macro - 4][column];
    reg_check(mem_addr(macro, column), expected);
  endtask

  task automatic mem_write(int macro, int column, logic [31:0] data, logic [1:0] want = OKAY, logic [3:0] strb = 4'hF);
    reg_write(mem_addr(macro, column), data, want, strb);
    if (want == OKAY) begin
      if (macro < 4)
        sh_coef_known[macro][column] = 1;
      else
        sh_cov_known[macro - 4][column] = 1;
    end
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit_cycles, string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      reg_read(A_STATUS, data);
      if ((data & mask) == value)
        break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: STATUS %h after %0d cycles", what, data, cycle - start));
        break;
      end
    end
  endtask

  task automatic wait_engine_idle();
    wait_cycles(64);
    wait_status(32'h1, 32'h0, 4000, "engine never idle");
  endtask

  // Starts a fill and waits for it. The shadow memories take the fill words.
  task automatic do_fill(bit with_coef, logic [31:0] cov_word, logic [31:0] coef_word);
    longint start;
    reg_write(A_FILL_COV, cov_word);
    reg_write(A_FILL_COEF, coef_word);
    fill_pend_on = 1;
    fill_pend_coef = with_coef;
    reg_write(A_FILL, with_coef ? 32'h3 : 32'h1);
    start = axi_response_cycle;
    wait_status(32'h2, 32'h0, 3000, "fill never finished");
    if (cycle - start < COLUMNS - 32)
      fail($sformatf("fill finished after only %0d cycles", cycle - start));
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++) begin
        sh_cov[k][c] = cov_word;
        sh_cov_known[k][c] = 1;
        if (with_coef) begin
          sh_coef[k][c] = coef_word;
          sh_coef_known[k][c] = 1;
        end
      end
    fill_pend_on = 0;
  endtask

  task automatic irq_check(logic expected, string what);
    repeat (4) axi_edge();
    axi_sample();
    if (irq !== expected)
      fail($sformatf("irq %b, expected %b (%s)", irq, expected, what));
  endtask

  function automatic logic [31:0] expected_status();
    logic [3:0] running;
    logic [3:0] armed;
    for (int k = 0; k < LANES; k++) begin
      running[k] = lm_running[k];
      armed[k] = lm_armed[k];
    end
    return {18'h0, 2'(lm_served), armed, running, 4'h0};
  endfunction

  task automatic check_line_errors();
    for (int k = 0; k < LANES; k++)
      reg_check(lane_addr(k, L_LINE_ERR), {8'h0, 8'(lm_die[k]), 8'(lm_long[k]), 8'(lm_short[k])});
  endtask

  // Reads every setting and compares it with the shadow.
  task automatic check_settings();
    foreach (sh_reg[a])
      reg_check(a, sh_reg[a]);
  endtask

  // The served lane in STATUS follows lane 0's line starts even while no lane runs.
  task automatic check_reset_values(bit traffic = 0);
    reg_kind_t kind;
    logic [31:0] mask;
    logic [31:0] reset_value;
    foreach (all_regs[i]) begin
      reg_info(all_regs[i], kind, mask, reset_value);
      if (kind != R_CYCLES)
        reg_check(all_regs[i], reset_value, (traffic && all_regs[i] == A_STATUS) ? 32'hFFFF_CFFF : 32'hFFFF_FFFF);
    end
  endtask

  // RESETS

  task automatic pulse_core_reset(int length);
    core_edge();
    core_rst_n = 1'b0;
    core_fall = cycle;
    core_flush_pending = 1;
    core_up = 0;
    shadow_reset();
    lane_model_reset();
    repeat (length) core_edge();
    core_rst_n = 1'b1;
    core_rise = cycle;
    fork
      begin
        repeat (3) core_edge();
        core_up = 1;
      end
    join_none
  endtask

  task automatic axi_reset_assert();
    axi_rst_n = 1'b0;
    axi_epoch++;
    axi_idle();
    axi_monitor_on = 0;
    axi_in_reset = 1;
    axi_fall_edge = axi_edges;
  endtask

  task automatic axi_reset_release();
    axi_rst_n = 1'b1;
    axi_in_reset = 0;
    axi_rise_edge = axi_edges + 1;
    axi_monitor_on = 1;
  endtask

  task automatic pulse_axi_reset(int length);
    core_edge();
    axi_reset_assert();
    repeat (length) core_edge();
    axi_reset_release();
  endtask

  task automatic pulse_both_resets(int length);
    core_edge();
    axi_reset_assert();
    core_rst_n = 1'b0;
    core_fall = cycle;
    core_flush_pending = 1;
    core_up = 0;
    shadow_reset();
    lane_model_reset();
    repeat (length) core_edge();
    core_rst_n = 1'b1;
    core_rise = cycle;
    axi_reset_release();
    fork
      begin
        repeat (3) core_edge();
        core_up = 1;
      end
    join_none
  endtask

  // Both resets from power-up. Outputs are judged from cycle 6, once the reset has acted.
  task automatic bench_start();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_in_reset = 1;
    axi_fall_edge = 0;
    repeat (6) core_edge();
    check_on = 1;
    repeat (10) core_edge();
    core_rst_n = 1'b1;
    core_rise = cycle;
    axi_reset_release();
    repeat (3) core_edge();
    core_up = 1;
    repeat (8) core_edge();
  endtask

  // COMMON SET-UP

  task automatic set_lane_settings(int k, logic [11:0] xc, logic [11:0] qc);
    reg_write(lane_addr(k, L_XC), {20'h0, xc});
    reg_write(lane_addr(k, L_QC), {20'h0, qc});
  endtask

  function automatic logic [31:0] random_coef();
    return {urand() & 32'hF800_0000} | {5'h0, 13'(urange(-1500, 1500)), 14'(urange(5000, 12000))};
  endfunction

  // Random pivots, quadratic terms and coefficients: a fill with a base word and a few columns of each lane.
  task automatic random_setup(int columns_per_lane, bit strong_quadratic);
    int c;
    for (int k = 0; k < LANES; k++)
      set_lane_settings(k, 12'(urange(0, 4095)), strong_quadratic ? 12'(urand()) : 12'(urange(-64, 64)));
    do_fill(1, urand(), random_coef());
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < columns_per_lane; i++) begin
        c = urange(0, COLUMNS - 1);
        mem_write(k, c, (i % 8 == 0) ? urand() : random_coef());
      end
  endtask

  task automatic start_all_lanes(int lines_per_die, int first_line);
    for (int k = 0; k < LANES; k++) begin
      gen_column[k] = 0;
      gen_line[k] = first_line;
      gen_lines_per_die[k] = lines_per_die;
      gen_on[k] = 1;
    end
  endtask

  task automatic stop_all_lanes();
    for (int k = 0; k < LANES; k++)
      gen_on[k] = 0;
  endtask

  task automatic wait_column(int k, int column);
    int waited;
    waited = 0;
    while (gen_column[k] != column && waited < 20000) begin
      core_edge();
      waited++;
    end
  endtask

  // A RUN change takes effect somewhere inside its AXI write, so it is made while no
  // streaming lane is near a line start.
  task automatic wait_mid_line();
    int waited;
    bit ready;
    waited = 0;
    forever begin
      ready = 1;
      for (int k = 0; k < LANES; k++)
        if (gen_on[k] && (gen_column[k] < 60 || gen_column[k] > 450 || gen_long_left[k] > 0 || gen_short_pm[k] > 0))
          ready = 0;
      if (ready)
        break;
      core_edge();
      waited++;
      if (waited > 20000) begin
        fail("streaming lanes never all in mid-line");
        break;
      end
    end
  endtask

  task automatic run_write(logic [31:0] value);
    wait_mid_line();
    reg_write(A_CTRL, value);
  endtask

  // SERVED LINES OF THE WORKLOAD

  // A stretch is a run of served lines in which every pixel of the served lane is an update candidate.
  typedef struct {
    longint first;                              // stream cycle of the first candidate
    longint last;
    int candidates;
  } stretch_t;

  stretch_t stretches [$];
  longint stray_candidates [$];                 // candidates of served lines that are not full

  function automatic bit window_hit(int k, int column, int line);
    for (int w = 0; w < NUM_WINDOWS; w++)
      if (sh_reg[win_addr(w, W_EN)][0]
          && 512 * k + column >= int'(sh_reg[win_addr(w, W_COL)][10:0]) && 512 * k + column <= int'(sh_reg[win_addr(w, W_COL)][26:16])
          && line >= int'(sh_reg[win_addr(w, W_LINE)][15:0]) && line <= int'(sh_reg[win_addr(w, W_LINE)][31:16]))
        return 1;
    return 0;
  endfunction

  // Replays the stream's flags with the update conditions. A clipped sum is taken from an output of 0 or 4,095.
  function automatic void plan_stretches();
    logic [111:0] word;
    logic [59:0] later;
    logic [3:0] valid;
    logic [3:0] line_start;
    logic [3:0] die_start;
    logic [47:0] data;
    logic [3:0] rvalid;
    logic [47:0] rdata;
    int column [LANES];
    int line [LANES];
    bit armed [LANES];
    int served;
    int candidates;
    int pixels;
    longint first;
    longint last;
    longint line_candidates [$];
    bit candidate;
    logic [11:0] x;
    logic [11:0] y;
    logic [11:0] out;
    stretch_t current;
    bit open;
    stretches.delete();
    stray_candidates.delete();
    served = 0;
    candidates = 0;
    pixels = 0;
    open = 0;
    for (int k = 0; k < LANES; k++) begin
      column[k] = 0;
      line[k] = 0;
      armed[k] = 0;
    end
    for (int i = 0; i <= vec_length; i++) begin
      if (i < vec_length) begin
        word = stim[i];
        {rvalid, rdata, die_start, line_start, valid, data} = word;
      end else begin
        valid = 4'h0;
        line_start = 4'h1;
        die_start = 4'h0;
      end

      // a served line ends at each line start of lane 0
      if (valid[0] && line_start[0] || i == vec_length) begin
        if (candidates == COLUMNS && pixels == COLUMNS) begin
          if (!open) begin
            current.first = first;
            current.candidates = 0;
            open = 1;
          end
          current.last = last;
          current.candidates += candidates;
        end else begin
          if (open)
            stretches.push_back(current);
          open = 0;
          foreach (line_candidates[j])
            stray_candidates.push_back(line_candidates[j]);
        end
        if (i < vec_length)
          served = die_start[0] ? 0 : (served + 1) % 4;
        candidates = 0;
        pixels = 0;
        line_candidates.delete();
      end
      if (i == vec_length)
        break;

      for (int k = 0; k < LANES; k++) begin
        if (!valid[k])
          continue;
        if (line_start[k]) begin
          column[k] = 0;
          if (die_start[k]) begin
            line[k] = 0;
            armed[k] = 1;
          end else if (line[k] < 65535) begin
            line[k]++;
          end
        end else begin
          column[k]++;
        end
        if (k != served)
          continue;
        pixels++;
        later = (i + LATENCY < vec_length) ? expect_data[i + LATENCY] : 60'h0;
        x = data[12*k +: 12];
        y = rdata[12*k +: 12];
        out = later[12*k +: 12];
        if (i + LATENCY < vec_length) begin
          word = stim[i + LATENCY];
          rvalid = word[111:108];
          rdata = word[107:60];
          y = rdata[12*k +: 12];
        end else begin
          rvalid = 4'h0;
        end
        candidate = sh_upd_en && sh_run[k] && armed[k] && column[k] < COLUMNS && window_hit(k, column[k], line[k]) && rvalid[k] && later[48 + k]
                    && x != 12'd0 && x != 12'd4095 && y != 12'd0 && y != 12'd4095 && out != 12'd0 && out != 12'd4095;
        if (candidate) begin
          if (candidates == 0)
            first = i;
          last = i;
          candidates++;
          line_candidates.push_back(i);
        end
      end
    end
  endfunction

  // Clears the performance registers ahead of each stretch and reads them after it.
  longint perf_count;
  longint perf_span;
  bit perf_done;

  task automatic measure_stretches();
    logic [31:0] wb_count;
    logic [31:0] wb_first;
    logic [31:0] wb_last;
    longint clear_at;
    longint read_at;
    perf_count = 0;
    perf_span = 0;
    foreach (stretches[i]) begin
      clear_at = stretches[i].first - 300;
      read_at = stretches[i].last + 100;
      foreach (stray_candidates[j])
        if ((stray_candidates[j] >= clear_at - 60 && stray_candidates[j] < stretches[i].first) || (stray_candidates[j] > stretches[i].last && stray_candidates[j] <= read_at + 120))
          fail($sformatf("stretch %0d of full served lines has other candidates too close to it (cycle %0d)", i, stray_candidates[j]));
      if (clear_at < 0) begin
        fail($sformatf("stretch %0d of full served lines starts too early in the stream to be measured", i));
        continue;
      end
      while (cycle < vec_start + clear_at)
        core_edge();
      reg_write(A_PERF_CLEAR, 32'h0);
      while (cycle < vec_start + read_at)
        core_edge();
      reg_read(A_WB_COUNT, wb_count);
      reg_read(A_WB_FIRST, wb_first);
      reg_read(A_WB_LAST, wb_last);
      $display("workload: served lines from stream cycle %0d to %0d, %0d write-backs from CYCLES %0d to %0d",
               stretches[i].first, stretches[i].last, wb_count, wb_first, wb_last);
      if (wb_count != 32'(stretches[i].candidates))
        fail($sformatf("stretch %0d: WB_COUNT %0d, expected %0d", i, wb_count, stretches[i].candidates));
      if (wb_count == 0 || wb_last < wb_first)
        continue;
      perf_count += wb_count;
      perf_span += longint'(wb_last - wb_first) + 1;
    end
    perf_done = 1;
  endtask

  // RUNS ON THE MODEL'S VECTORS

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic run_case(string name, bit figures);
    string dir;
    string names [6];
    logic [15:0] address;
    logic [31:0] data;
    int mem_errors;
    real pixels_per_cycle;
    real updates_per_cycle;

    dir = {"tests/cases/", name, "/"};
    names = '{"regs.hex", "stim.hex", "expect.hex", "mem.hex", "status.hex", "length.hex"};
    foreach (names[i])
      if (!file_exists({dir, names[i]})) begin
        fail($sformatf("vector file %s%s is missing", dir, names[i]));
        return;
      end
    for (int i = 0; i < MAX_REGS; i++)
      regs_data[i] = 48'hFFFF_FFFF_FFFF;
    for (int i = 0; i < MAX_STATUS; i++)
      status_data[i] = 48'hFFFF_FFFF_FFFF;
    length_data[0] = 32'h0;
    $readmemh({dir, "length.hex"}, length_data);
    vec_length = int'(length_data[0]);
    if (vec_length <= LATENCY || vec_length > MAX_LINES) begin
      fail($sformatf("%slength.hex gives %0d lines", dir, vec_length));
      return;
    end
    $readmemh({dir, "regs.hex"}, regs_data);
    $readmemh({dir, "stim.hex"}, stim, 0, vec_length - 1);
    $readmemh({dir, "expect.hex"}, expect_data, 0, vec_length - 1);
    $readmemh({dir, "mem.hex"}, mem_data);
    $readmemh({dir, "status.hex"}, status_data);

    // settings, memories and fills
    for (int i = 0; i < MAX_REGS && regs_data[i] != 48'hFFFF_FFFF_FFFF; i++) begin
      address = regs_data[i][47:32];
      data = regs_data[i][31:0];
      if ((address & 16'hFFFC) == A_FILL && data[0]) begin
        fill_pend_on = 1;
        fill_pend_coef = data[1];
        reg_write(address, data);
        wait_status(32'h2, 32'h0, 3000, "fill from regs.hex never finished");
        for (int k = 0; k < LANES; k++)
          for (int c = 0; c < COLUMNS; c++) begin
            sh_cov[k][c] = sh_reg[A_FILL_COV];
            if (data[1])
              sh_coef[k][c] = sh_reg[A_FILL_COEF];
          end
        fill_pend_on = 0;
      end else begin
        reg_write(address, data);
      end
    end
    if (figures) begin
      plan_stretches();
      if (stretches.size() == 0)
        fail("the workload has no served line in which every pixel is an update candidate");
    end
    wait_cycles(16);

    // stream
    stats_reset();
    vec_start = cycle + 1;
    vec_on = 1;
    perf_done = !figures;
    if (figures)
      fork
        measure_stretches();
      join_none
    while (cycle < vec_start + vec_length || !perf_done)
      core_edge();
    vec_on = 0;
    if (pixels_pending() > 0)
      fail($sformatf("%0d pixels accepted by the bench lane model never left", pixels_pending()));
    for (int k = 0; k < LANES; k++)
      expected_pixels[k].delete();
    wait_engine_idle();

    // registers after the stream
    for (int i = 0; i < MAX_STATUS && status_data[i] != 48'hFFFF_FFFF_FFFF; i++)
      reg_check(status_data[i][47:32], status_data[i][31:0]);

    // memories after the stream
    mem_errors = 0;
    for (int i = 0; i < MEM_WORDS; i++) begin
      address = (i < 2048) ? 16'(16'h1000 + 4 * i) : 16'(16'h3000 + 4 * (i - 2048));
      reg_read(address, data);
      if (data !== mem_data[i]) begin
        mem_errors++;
        if (mem_errors <= 8)
          $display("BENCH FAIL %s: %s column %0d reads %h, mem.hex has %h", name, (i < 2048) ? $sformatf("coef_%0d", i / 512) : $sformatf("cov_%0d", (i - 2048) / 512),
                   i % 512, data, mem_data[i]);
      end
    end
    if (mem_errors > 0)
      fail($sformatf("%s: %0d memory words differ from mem.hex", name, mem_errors));

    if (figures) begin
      pixels_per_cycle = (last_out >= first_out && first_out >= 0) ? real'(pixels_out) / real'(last_out - first_out + 1) : 0.0;
      updates_per_cycle = (perf_span > 0) ? real'(perf_count) / real'(perf_span) : 0.0;
      $display("workload: %0d corrected pixels from stream cycle %0d to %0d, %0d write-backs in %0d cycles of full served lines",
               pixels_out, first_out - vec_start, last_out - vec_start, perf_count, perf_span);
      $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
      $display("FIGURE updates_per_cycle %0.4f", updates_per_cycle);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE latency_min_cycles %0d", latency_min);
    end
  endtask

  localparam logic [31:0] P0_WORD = 32'h7820_0400;   // p11 = p22 = 1/16, p12 = 0

  // RUN: ENGINE, UPPER GAIN LIMIT AND SATURATED STEPS

  localparam logic [31:0] INDEFINITE_WORD = 32'h8C36_07C0;  // p11 = 2048, p22 = 128, p12 = -768
  localparam int LIMIT_COLUMNS = 96;

  // The indefinite P with u1 near 0.5 gives s < 0, so s is clamped, and with residuals of 150 DN
  // or more both steps saturate in tofix whatever the dither. Every update then writes GLIM.MAX
  // and OLIM.MIN of its lane, and the ceiling holds P. LAMBDA = 0 makes the clamped d zero, so
  // 1/d, k1 and k2 saturate in F and give the same words.
  task automatic test_engine_limits();
    int lane;
    int x;
    logic [31:0] coef;

    for (int phase = 0; phase < 2; phase++) begin
      lane = (phase == 0) ? 1 : 3;

      reg_write(A_CTRL, 32'h0);
      wait_engine_idle();
      do_fill(1, INDEFINITE_WORD, 32'h0000_2000);
      for (int c = 0; c < LIMIT_COLUMNS; c += 8)
        mem_write(lane, c, {5'(c / 8 + 17), 13'h0, 14'd8192});
      for (int k = 0; k < LANES; k++) begin
        set_lane_settings(k, 12'd1000, 12'h0);
        reg_write(lane_addr(k, L_GLIM), {2'h0, 14'(9000 + 100 * k), 2'h0, 14'd7000});
        reg_write(lane_addr(k, L_OLIM), {3'h0, 13'd900, 3'h0, 13'(-700 - 10 * k)});
        for (int c = 0; c < COLUMNS; c++) begin
          x_force[k][c] = -1;
          ref_force[k][c] = -1;
        end
      end
      reg_write(A_LAMBDA, (phase == 0) ? 32'h0000_FD71 : 32'h0);
      reg_write(A_CEIL, 32'h05FF_05FF);
      reg_write(win_addr(0, W_COL), {5'h0, 11'(512 * lane + LIMIT_COLUMNS - 1), 5'h0, 11'(512 * lane)});
      reg_write(win_addr(0, W_LINE), {16'hFFFF, 16'h0});
      reg_write(win_addr(0, W_EN), 32'h1);
      for (int w = 1; w < NUM_WINDOWS; w++)
        reg_write(win_addr(w, W_EN), 32'h0);
      for (int k = 0; k < LANES; k++) begin
        reg_write(lane_addr(k, L_UPDATES), 32'h0);
        reg_write(lane_addr(k, L_GUARD0), 32'h0);
        reg_write(lane_addr(k, L_GUARD1), 32'h0);
        reg_write(lane_addr(k, L_GUARD2), 32'h0);
      end
      for (int c = 0; c < LIMIT_COLUMNS; c++)
        ref_force[lane][c] = 2900 + 5 * c + 150 + (7 * c) % 340;
      reg_write(A_CTRL, 32'h1F);

      // lane `lane` is served in its line `lane`
      for (int line = 0; line <= lane; line++)
        for (int c = 0; c < COLUMNS; c++)
          for (int k = 0; k < LANES; k++) begin
            x = (k == lane && c < LIMIT_COLUMNS) ? 2900 + 5 * c : urange(1, 4094);
            script[k].push_back(pixel_word(c == 0, c == 0 && line == 0, 12'(x)));
          end
      while (script[0].size() > 0)
        core_edge();
      wait_drain();
      wait_engine_idle();

      for (int c = 0; c < LIMIT_COLUMNS; c++) begin
        coef = sh_coef[lane][c];
        sh_coef[lane][c] = {coef[31:27], 13'(-700 - 10 * lane), 14'(9000 + 100 * lane)};
        mem_check(lane, c);
        mem_check(4 + lane, c);
      end
      for (int c = LIMIT_COLUMNS; c < LIMIT_COLUMNS + 4; c++) begin
        mem_check(lane, c);
        mem_check(4 + lane, c);
      end
      for (int k = 0; k < LANES; k++) begin
        if (k == lane) begin
          reg_check(lane_addr(k, L_UPDATES), 32'(LIMIT_COLUMNS));
          reg_check(lane_addr(k, L_GUARD0), {16'(LIMIT_COLUMNS), 16'd0});
          reg_check(lane_addr(k, L_GUARD1), {16'(LIMIT_COLUMNS), 16'(LIMIT_COLUMNS)});
          reg_check(lane_addr(k, L_GUARD2), {16'(LIMIT_COLUMNS), 16'(LIMIT_COLUMNS)});
        end else begin
          reg_check(lane_addr(k, L_UPDATES), 32'h0);
          mem_check(k, 0);
        end
      end
    end
    reg_write(A_LAMBDA, 32'h0000_FD71);
  endtask

  // RUN: REGS

  task automatic test_regs();
    reg_kind_t kind;
    logic [31:0] mask;
    logic [31:0] reset_value;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] prior_value;
    logic [31:0] cycles_a;
    logic [31:0] cycles_b;
    longint bench_a;
    longint bench_b;
    logic [1:0] resp;
    logic [15:0] address;
    int columns [9];
    int macro;
    int column;
    logic [15:0] reserved [$];
    logic [15:0] unmapped [$];
    longint start;

    axi_random = 1;

    // reset values
    check_reset_values();
    reg_check(16'h0003, ID_VALUE);

    // cycle counter
    reg_read(A_CYCLES, cycles_a);
    bench_a = axi_response_cycle;
    wait_cycles(300);
    reg_read(A_CYCLES, cycles_b);
    bench_b = axi_response_cycle;
    if (longint'(cycles_b - cycles_a) < bench_b - bench_a - 8 || longint'(cycles_b - cycles_a) > bench_b - bench_a + 8)
      fail($sformatf("CYCLES advanced by %0d in %0d core cycles", cycles_b - cycles_a, bench_b - bench_a));
    reg_write(A_CYCLES, 32'h0);
    reg_read(A_CYCLES, data);
    if (data <= cycles_b)
      fail("a write to CYCLES changed it");
    reg_write(A_PERF_CLEAR, urand());
    reg_read(A_CYCLES, data);
    if (data > 64)
      fail($sformatf("CYCLES reads %0d right after PERF_CLEAR", data));

    // read and write
    foreach (all_regs[i]) begin
      address = all_regs[i];
      reg_info(address, kind, mask, reset_value);
      if (kind != R_RW)
        continue;
      reg_write(address, 32'hFFFF_FFFF);
      reg_check(address, mask);
      reg_write(address, 32'h0);
      reg_check(address, 32'h0);
      value = urand();
      reg_write(address, value);
      reg_check(address, value & mask);
      reg_write(address, reset_value);
    end
    check_settings();

    // byte strobes
    for (int s = 0; s < 16; s++) begin
      address = (s % 4 == 0) ? A_FILL_COV : (s % 4 == 1) ? lane_addr(s % LANES, L_GLIM) : (s % 4 == 2) ? win_addr(s % NUM_WINDOWS, W_LINE) : A_CTRL;
      reg_info(address, kind, mask, reset_value);
      reg_write(address, urand());
      prior_value = sh_reg[address];
      value = urand();
      reg_write(address, value, OKAY, 4'(s));
      reg_check(address, strobe_merge(prior_value, value, 4'(s)) & mask);
      reg_write(address, reset_value);
    end

    // read-only registers ignore writes
    foreach (all_regs[i]) begin
      address = all_regs[i];
      reg_info(address, kind, mask, reset_value);
      if (kind == R_RO || kind == R_ID) begin
        reg_write(address, urand());
        reg_check(address, reset_value);
      end
    end

    // reserved addresses read 0 and ignore writes
    reserved = '{16'h0044, 16'h0080, 16'h00FC};
    for (int k = 0; k < LANES; k++) begin
      reserved.push_back(lane_addr(k, 16'h2C));
      reserved.push_back(lane_addr(k, 16'h3C));
    end
    for (int w = 0; w < NUM_WINDOWS; w++)
      reserved.push_back(win_addr(w, 16'hC));
    foreach (reserved[i]) begin
      reg_write(reserved[i], 32'hFFFF_FFFF);
      reg_check(reserved[i], 32'h0);
    end
    reg_check(A_PERF_CLEAR, 32'h0);

    // unmapped addresses answer DECERR
    unmapped = '{win_addr(NUM_WINDOWS, W_COL), 16'h0300, 16'h0800, 16'h0FFC, 16'h5000, 16'h6000, 16'h8004, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], urand(), DECERR);
      reg_check(unmapped[i], 32'h0, 32'h0, DECERR);
    end
    check_settings();

    // address bits 1:0 are ignored
    reg_check(16'h0002, ID_VALUE);
    value = urand();
    reg_write(A_FILL_COV | 16'h1, value);
    reg_check(A_FILL_COV, value);

    // a write and a read offered together: the write goes first
    for (int i = 0; i < 2; i++) begin
      logic [1:0] wresp;
      logic [1:0] rresp;
      logic [31:0] rdata;
      address = (i == 0) ? A_FILL_COEF : mem_addr(5, 77);
      value = urand();
      write_read_together(address, value, address, wresp, rresp, rdata);
      if (wresp !== OKAY || rresp !== OKAY || rdata !== value)
        fail($sformatf("write and read of %h offered together: responses %0d %0d, read %h, written %h", address, wresp, rresp, rdata, value));
      shadow_write(address, value, 4'hF);
    end

    // memories of every macro
    columns = '{0, 1, 2, 255, 256, 510, 511, urange(3, 254), urange(257, 509)};
    for (int m = 0; m < 8; m++)
      foreach (columns[i])
        mem_write(m, columns[i], urand());
    for (int m = 0; m < 8; m++)
      foreach (columns[i])
        mem_check(m, columns[i]);
    for (int s = 0; s < 16; s++) begin
      macro = s % 8;
      column = 100 + s;
      mem_write(macro, column, urand());
      mem_write(macro, column, urand(), OKAY, 4'(s));
      mem_check(macro, column);
    end
    reg_check(mem_addr(7, 511) | 16'h3, sh_cov[3][511]);

    // refused while updates are enabled
    reg_write(A_CTRL, 32'h10);
    mem_write(1, 5, urand(), SLVERR);
    mem_write(6, 7, urand(), SLVERR);
    mem_check(1, 5);
    mem_check(6, 7);
    reg_write(A_FILL, 32'h3, SLVERR);
    reg_check(A_STATUS, 32'h0, 32'h2);
    reg_check(A_FILL, 32'h0, 32'h3);
    mem_check(0, 0);
    mem_check(4, 0);
    reg_write(A_CTRL, 32'h0);

    // FILL.COEF holds a written 1 without starting a fill
    reg_write(A_FILL, 32'h2);
    reg_check(A_FILL, 32'h2, 32'h3);
    reg_check(A_STATUS, 32'h0, 32'h2);
    reg_check(A_IRQ_STATUS, 32'h0, 32'h7);

    // fill of the covariance memories alone
    value = urand();
    reg_write(A_FILL_COV, value);
    reg_write(A_FILL, 32'h1);
    start = axi_response_cycle;
    reg_check(A_FILL, 32'h1, 32'h3);
    reg_check(A_STATUS, 32'h2, 32'h3);
    reg_read(mem_addr(0, 3), data, SLVERR);
    reg_write(mem_addr(7, 9), urand(), SLVERR);
    reg_read(mem_addr(4, 0), data, SLVERR);
    reg_write(A_CTRL, 32'h10, SLVERR);
    reg_check(A_CTRL, 32'h0);
    reg_write(A_CTRL, 32'h100);
    reg_write(A_CTRL, 32'h0);
    if (cycle - start > COLUMNS - 32)
      fail("the accesses during the fill took longer than the fill");
    wait_status(32'h2, 32'h0, 3000, "fill never finished");
    if (cycle - start < COLUMNS - 32 || cycle - start > COLUMNS + 200)
      fail($sformatf("fill took %0d cycles", cycle - start));
    reg_check(A_IRQ_STATUS, 32'h1, 32'h7);
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++) begin
        sh_cov[k][c] = value;
        sh_cov_known[k][c] = 1;
      end
    for (int m = 0; m < 8; m++)
      foreach (columns[i])
        mem_check(m, columns[i]);

    // a FILL write during a fill is ignored, so the running fill keeps COEF clear
    value = urand();
    reg_write(A_FILL_COV, value);
    reg_write(A_FILL_COEF, urand());
    reg_write(A_FILL, 32'h1);
    reg_write(A_FILL, 32'h3);
    reg_check(A_FILL, 32'h1, 32'h3);
    wait_status(32'h2, 32'h0, 3000, "fill never finished");
    reg_check(A_FILL, 32'h0, 32'h3);
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++)
        sh_cov[k][c] = value;
    for (int m = 0; m < 8; m++)
      foreach (columns[i])
        mem_check(m, columns[i]);

    // fill with coefficients
    do_fill(1, urand(), urand());
    reg_check(A_FILL, 32'h2, 32'h3);
    for (int m = 0; m < 8; m++) begin
      mem_check(m, 0);
      mem_check(m, urange(1, 510));
      mem_check(m, 511);
    end

    // interrupt
    reg_check(A_IRQ_STATUS, 32'h1, 32'h7);
    irq_check(1'b0, "FILL set, IRQ_ENABLE clear");
    reg_write(A_IRQ_ENABLE, 32'h4);
    reg_check(A_IRQ_ENABLE, 32'h4);
    irq_check(1'b0, "FILL set, only IRQ_ENABLE.DEFECT set");
    reg_write(A_IRQ_ENABLE, 32'h1);
    irq_check(1'b1, "FILL set and enabled");
    reg_write(A_IRQ_STATUS, 32'h0);
    reg_check(A_IRQ_STATUS, 32'h1, 32'h7);
    reg_write(A_IRQ_STATUS, 32'h1, OKAY, 4'hE);
    reg_check(A_IRQ_STATUS, 32'h1, 32'h7);
    reg_write(A_IRQ_STATUS, 32'h1);
    reg_check(A_IRQ_STATUS, 32'h0, 32'h7);
    irq_check(1'b0, "FILL cleared");
    reg_write(A_IRQ_STATUS, 32'h7);
    reg_check(A_IRQ_STATUS, 32'h0, 32'h7);

    // malformed lines, line errors and status
    for (int k = 0; k < LANES; k++) begin
      reg_write(lane_addr(k, L_XC), urange(0, 4095));
      reg_write(lane_addr(k, L_QC), urange(0, 4095));
    end
    reg_write(A_CTRL, 32'hF);
    reg_check(A_STATUS, 32'h0, 32'hFF3);
    for (int c = 0; c < COLUMNS; c++)
      script[0].push_back({1'b1, c == 0, c == 0, 1'b0, 12'(urange(0, 4095))});
    for (int c = 0; c < COLUMNS + 300; c++)
      script[1].push_back({1'b1, c == 0, c >= 1 && c <= 300, 1'b0, 12'(urange(0, 4095))});
    for (int c = 0; c < 300; c++)
      script[2].push_back({1'b1, 1'b1, 1'b0, 1'b0, 12'(urange(0, 4095))});
    for (int c = 0; c < 100 + COLUMNS + 3; c++)
      script[3].push_back({1'b1, c == 0 || c == 100, c == 100, 1'b0, 12'(urange(0, 4095))});
    wait_cycles(COLUMNS + 320);
    wait_drain();
    check_line_errors();
    reg_check(A_STATUS, expected_status(), 32'h3FF3);
    reg_check(A_IRQ_STATUS, 32'h2, 32'h7);
    irq_check(1'b0, "LINE set, not enabled");
    reg_write(A_IRQ_ENABLE, 32'h2);
    irq_check(1'b1, "LINE set and enabled");
    for (int i = 0; i < 2; i++)
      for (int c = 0; c < COLUMNS; c++)
        script[0].push_back({1'b1, c == 0, 1'b0, 1'b0, 12'(urange(0, 4095))});
    wait_cycles(2 * COLUMNS + 20);
    wait_drain();
    reg_check(A_STATUS, expected_status(), 32'h3FF3);
    for (int k = 0; k < LANES; k++) begin
      reg_write(lane_addr(k, L_LINE_ERR), 32'h0);
      reg_check(lane_addr(k, L_LINE_ERR), 32'h0);
    end
    reg_write(A_IRQ_STATUS, 32'h2);
    irq_check(1'b0, "LINE cleared");
    reg_write(A_CTRL, 32'h0);
    reg_check(A_STATUS, 32'h0, 32'hFF3);

    // settings survive all of the above
    check_settings();
  endtask

  task automatic write_read_together(logic [15:0] waddr, logic [31:0] wdata, logic [15:0] raddr,
                                     output logic [1:0] wresp, output logic [1:0] rresp, output logic [31:0] rdata);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int waited;
    wresp = NO_RESPONSE;
    rresp = NO_RESPONSE;
    rdata = 32'h0;
    axi_edge();
    s_axi_awaddr = waddr;
    s_axi_wdata = wdata;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = raddr;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    b_done = 0;
    r_done = 0;
    waited = 0;
    while (!(b_done && r_done) && waited < 4 * AXI_TIMEOUT) begin
      axi_sample();
      if (s_axi_awvalid && s_axi_awready)
        aw_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        w_done = 1;
      if (s_axi_arvalid && s_axi_arready)
        ar_done = 1;
      if (s_axi_bvalid && s_axi_bready) begin
        b_done = 1;
        wresp = s_axi_bresp;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        r_done = 1;
        rresp = s_axi_rresp;
        rdata = s_axi_rdata;
        if (!b_done)
          fail("read answered before the write offered with it");
      end
      axi_edge();
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      if (ar_done)
        s_axi_arvalid = 1'b0;
      if (b_done)
        s_axi_bready = 1'b0;
      if (r_done)
        s_axi_rready = 1'b0;
      waited++;
    end
    if (!(b_done && r_done))
      fail("write and read offered together never both finished");
    axi_idle();
  endtask

  // RUN: COLLISIONS

  task automatic test_collisions();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] wb_count;
    logic [31:0] wb_first;
    logic [31:0] wb_last;
    int offset;
    int column;
    int lane;
    longint column_474;
    longint read_done;
    logic [31:0] words [2];

    // AXI coefficient writes against the lane's read of the same column
    do_fill(1, P0_WORD, random_coef());
    for (int k = 0; k < LANES; k++)
      set_lane_settings(k, 12'(urange(0, 4095)), 12'(urange(-200, 200)));
    words[0] = {5'h0, 13'd200, 14'd9000};
    words[1] = {5'h0, 13'h1F00, 14'd6000};
    reg_write(A_CTRL, 32'hF);
    start_all_lanes(1000, 1);
    offset = -44;
    while (offset <= 6) begin
      axi_edge();
      lane = (offset + 44) % LANES;
      if (gen_column[lane] < 100 || gen_column[lane] > 400)
        continue;
      // pixel of `column` enters `offset` cycles before this write is issued
      column = gen_column[lane] - 1 - offset;
      reg_write(mem_addr(lane, column), words[(offset + 44) % 2]);
      offset++;
    end
    wait_cycles(2 * COLUMNS);

    // engine write-back against AXI reads of port 0
    stop_all_lanes();
    wait_drain();
    for (int k = 0; k < LANES; k++)
      set_lane_settings(k, 12'h0, 12'h0);
    do_fill(1, P0_WORD, 32'h0000_2000);
    for (int c = 480; c < COLUMNS; c++)
      mem_write(0, c, random_coef());
    mem_write(4, 500, urand());
    reg_write(win_addr(0, W_COL), {5'h0, 11'd479, 5'h0, 11'd0});
    reg_write(win_addr(0, W_LINE), {16'hFFFF, 16'h0});
    reg_write(win_addr(0, W_EN), 32'h1);
    reg_write(A_PERF_CLEAR, 32'h0);
    for (int k = 0; k < LANES; k++)
      reg_write(lane_addr(k, L_UPDATES), 32'h0);
    reg_write(A_CTRL, 32'h1F);
    mem_write(0, 3, urand(), SLVERR);

    // columns 0 to 474 update on every cycle; 475 to 478 fail the clip rule and 479 has no reference
    x_force[0][475] = 4095;
    x_force[0][476] = 4095;
    x_force[0][477] = 0;
    ref_force[0][478] = 4095;
    ref_force[0][479] = -2;
    for (int k = 0; k < LANES; k++)
      gen_pixel_mode[k] = 0;
    lane_data_unknown[0] = 1;
    start_all_lanes(4, 0);
    wait_column(0, 100);
    column_474 = cycle + 375;
    mem_check(0, 500);
    read_done = axi_response_cycle;
    mem_check(4, 500);
    mem_check(0, 490);
    if (read_done <= column_474 + 9)
      fail($sformatf("AXI read of coef_0 answered in cycle %0d, inside the write-back burst that lasts beyond cycle %0d", read_done, column_474 + 9));
    wait_column(0, 0);
    wait_column(0, 200);
    gen_on[0] = 0;
    wait_engine_idle();
    reg_read(A_WB_COUNT, wb_count);
    reg_read(A_WB_FIRST, wb_first);
    reg_read(A_WB_LAST, wb_last);
    if (wb_count != 475 || wb_last - wb_first != 474)
      fail($sformatf("write-backs of the lane 0 line: WB_COUNT %0d, WB_LAST - WB_FIRST %0d, expected 475 and 474", wb_count, wb_last - wb_first));
    reg_check(lane_addr(0, L_UPDATES), 32'd475);
    reg_check(lane_addr(0, L_GUARD0), 32'd4, 32'h0000_FFFF);
    for (int k = 1; k < LANES; k++)
      reg_check(lane_addr(k, L_UPDATES), 32'd0);
    reg_check(A_STATUS, 32'h0FF0, 32'h0FF3);

    // counters clear on write
    reg_write(lane_addr(0, L_UPDATES), 32'h0);
    reg_check(lane_addr(0, L_UPDATES), 32'h0);
    reg_write(lane_addr(0, L_GUARD0), 32'h0);
    reg_check(lane_addr(0, L_GUARD0), 32'h0);
    reg_write(A_PERF_CLEAR, 32'h0);
    reg_check(A_WB_COUNT, 32'h0);
    reg_check(A_WB_FIRST, 32'h0);
    reg_check(A_WB_LAST, 32'h0);

    // columns outside the window are untouched, columns inside read the same twice
    stop_all_lanes();
    wait_drain();
    reg_write(A_CTRL, 32'hF);
    wait_engine_idle();
    for (int c = 480; c < COLUMNS; c += 7)
      mem_check(0, c);
    mem_check(4, 500);
    reg_read(mem_addr(0, 10), value);
    reg_check(mem_addr(0, 10), value);
    reg_read(mem_addr(4, 10), value);
    reg_check(mem_addr(4, 10), value);
    if (value == P0_WORD)
      fail("cov_0 column 10 was never written back");

    // fill against AXI
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++) begin
        x_force[k][c] = -1;
        ref_force[k][c] = -1;
      end
    lane_data_unknown[0] = 0;
    for (int c = 0; c < 480; c++)
      sh_coef_known[0][c] = 0;
    start_all_lanes(1000, 1);
    value = urand();
    reg_write(A_FILL_COV, value);
    reg_write(A_FILL_COEF, random_coef());
    fill_pend_on = 1;
    fill_pend_coef = 1;
    reg_write(A_FILL, 32'h3);
    reg_read(mem_addr(2, 17), data, SLVERR);
    reg_write(mem_addr(6, 18), urand(), SLVERR);
    reg_write(A_CTRL, 32'h1F, SLVERR);
    reg_check(A_CTRL, 32'hF);
    reg_check(A_FILL_COV, value);
    wait_status(32'h2, 32'h0, 3000, "fill never finished");
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++) begin
        sh_cov[k][c] = value;
        sh_coef[k][c] = sh_reg[A_FILL_COEF];
        sh_coef_known[k][c] = 1;
      end
    fill_pend_on = 0;
    wait_cycles(COLUMNS + 20);
    mem_check(2, 17);
    mem_check(6, 18);
    mem_check(1, urange(0, 511));
    stop_all_lanes();
    wait_drain();

    // write-backs against port-1 reads, and the covariance hold threshold
    test_held_collisions();
    test_hold_threshold();
  endtask

  // RUN: COLLISIONS, HELD UPDATES AGAINST PORT-1 READS

  localparam logic [31:0] HOLD_WORD = 32'h7800_0040;        // p11 = 2^-19, p22 = 2^-20, p12 = 0
  localparam logic [31:0] CORRELATED_WORD = 32'h94E0_0500;  // p11 = 1, p22 = 1/16, p12 = -51/256

  function automatic logic [11:0] held_pixel(int k, int column);
    return 12'(600 + 97 * k + 13 * column);
  endfunction

  function automatic logic [15:0] pixel_word(bit line_start, bit die_start, logic [11:0] x);
    return {1'b1, line_start, die_start, 1'b0, x};
  endfunction

  // Every update of column 10 is held (ceiling at 0, P far below 1 - lambda) and has a zero
  // residual, so both words of the column must stay as filled. Lines of 30 to 46 pixels bring
  // the next read of that column onto the cycle of its write-back, on port 1 of coef and cov.
  task automatic test_held_collisions();
    int updates [LANES];
    int length;
    int start;
    logic [15:0] word;

    stop_all_lanes();
    wait_drain();
    reg_write(A_CTRL, 32'h0);
    wait_engine_idle();
    for (int k = 0; k < LANES; k++) begin
      set_lane_settings(k, 12'(urange(0, 4095)), 12'h0);
      for (int c = 0; c < COLUMNS; c++) begin
        x_force[k][c] = -1;
        ref_force[k][c] = (c < 64) ? int'(held_pixel(k, c)) : -1;
      end
      updates[k] = 0;
    end
    reg_write(A_CEIL, 32'h0);
    do_fill(1, HOLD_WORD, 32'h0000_2000);
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      reg_write(win_addr(w, W_COL), {5'h0, 11'(512 * w + 10), 5'h0, 11'(512 * w + 10)});
      reg_write(win_addr(w, W_LINE), {16'hFFFF, 16'h0});
      reg_write(win_addr(w, W_EN), 32'h1);
    end
    for (int k = 0; k < LANES; k++) begin
      reg_write(lane_addr(k, L_UPDATES), 32'h0);
      reg_write(lane_addr(k, L_GUARD1), 32'h0);
    end
    reg_write(A_CTRL, 32'h1F);

    // lane 0: a served die line and an unserved line of each length
    for (int n = 30; n <= 46; n++)
      for (int line = 0; line < 2; line++)
        for (int c = 0; c < n; c++) begin
          script[0].push_back(pixel_word(c == 0, c == 0 && line == 0, held_pixel(0, c)));
          for (int k = 1; k < LANES; k++)
            script[k].push_back(16'h0);
        end
    updates[0] = 17;

    // lanes 1 to 3: armed in lane 0's first line, then lines of 30 to 43 pixels while served
    for (int i = 0; i < 4 * COLUMNS; i++) begin
      script[0].push_back(pixel_word(i % COLUMNS == 0, i == 0, (i % COLUMNS < 64) ? held_pixel(0, i % COLUMNS) : 12'(urange(1, 4094))));
      for (int k = 1; k < LANES; k++) begin
        word = 16'h0;
        if (i < 40)
          word = pixel_word(i == 0, i == 0, held_pixel(k, i));
        start = k * COLUMNS;
        length = 30;
        while (i >= start + length && length < 43) begin
          start += length;
          length++;
        end
        if (i >= k * COLUMNS && i < start + length)
          word = pixel_word(i == start, 1'b0, held_pixel(k, i - start));
        script[k].push_back(word);
      end
    end
    updates[0]++;
    for (int k = 1; k < LANES; k++)
      updates[k] = 14;

    while (script[0].size() > 0)
      core_edge();
    wait_drain();
    wait_engine_idle();
    for (int k = 0; k < LANES; k++) begin
      reg_check(lane_addr(k, L_UPDATES), 32'(updates[k]));
      reg_check(lane_addr(k, L_GUARD1), {16'(updates[k]), 16'(updates[k])});
      for (int c = 9; c <= 11; c++) begin
        mem_check(k, c);
        mem_check(4 + k, c);
      end
    end
  endtask

  // Each column of a lane is updated once from a strongly correlated P, with lambda set so that
  // 1 - lambda lies 10% below s = u'Pu, so no update may be held. With u1 = 0.7 the a2 sum has
  // exponents one apart and opposite signs, with u1 = -0.4 equal exponents and a carry.
  // Window 0 ends at columns 2 and 96 and window 3 takes columns 100 to 103 on lines up to 4,095.
  task automatic test_hold_threshold();
    real p11;
    real p12;
    real p22;
    real u1;
    real s;
    int lane;
    int xc;
    int x;
    logic [31:0] lambda;

    p11 = 1.0;
    p12 = -51.0 / 256.0;
    p22 = 1.0 / 16.0;
    for (int phase = 0; phase < 4; phase++) begin
      lane = (phase + 1) % LANES;
      xc = (phase % 2 == 0) ? 1000 : 3000;
      x = (phase % 2 == 0) ? 3867 : 1362;
      u1 = real'(x - xc) / 4096.0;
      s = u1 * u1 * p11 + 2.0 * u1 * p12 + p22;
      lambda = 32'(65536 - int'(0.9 * s * 65536.0));

      stop_all_lanes();
      wait_drain();
      reg_write(A_CTRL, 32'h0);
      wait_engine_idle();
      do_fill(1, CORRELATED_WORD, 32'h0000_2000);
      set_lane_settings(lane, 12'(xc), 12'h0);
      reg_write(A_LAMBDA, lambda);
      reg_write(A_CEIL, 32'h0);
      reg_write(win_addr(0, W_COL), {5'h0, 11'(512 * lane + 96), 5'h0, 11'(512 * lane + 2)});
      reg_write(win_addr(0, W_LINE), {16'hFFFF, 16'h0});
      reg_write(win_addr(0, W_EN), 32'h1);
      for (int w = 1; w < NUM_WINDOWS - 1; w++)
        reg_write(win_addr(w, W_EN), 32'h0);
      reg_write(win_addr(3, W_COL), {5'h0, 11'(512 * lane + 103), 5'h0, 11'(512 * lane + 100)});
      reg_write(win_addr(3, W_LINE), {16'h0FFF, 16'h0});
      reg_write(win_addr(3, W_EN), 32'h1);
      reg_write(lane_addr(lane, L_UPDATES), 32'h0);
      reg_write(lane_addr(lane, L_GUARD1), 32'h0);
      for (int k = 0; k < LANES; k++)
        for (int c = 0; c < COLUMNS; c++) begin
          x_force[k][c] = -1;
          ref_force[k][c] = (k == lane && c < 104) ? x : -1;
        end
      reg_write(A_CTRL, 32'h1F);

      // lane `lane` is served in its line `lane`; the residual is zero, so coef stays unity
      for (int line = 0; line <= lane; line++)
        for (int c = 0; c < COLUMNS; c++)
          for (int k = 0; k < LANES; k++)
            script[k].push_back(pixel_word(c == 0, c == 0 && line == 0, (k == lane && c < 104) ? 12'(x) : 12'(urange(1, 4094))));
      while (script[0].size() > 0)
        core_edge();
      wait_drain();
      wait_engine_idle();
      reg_check(lane_addr(lane, L_UPDATES), 32'd99);
      reg_check(lane_addr(lane, L_GUARD1), {16'd0, 16'd99});
      for (int c = 0; c < 104; c += 3)
        mem_check(lane, c);
      for (int c = 0; c < 104; c++)
        sh_cov_known[lane][c] = 0;
    end
    reg_write(A_LAMBDA, 32'h0000_FD71);
    reg_write(A_CEIL, 32'h05FF_05FF);
  endtask

  // RUN: COLLISIONS, PORT-0 WAITS

  localparam logic [31:0] UNIT_P_WORD = 32'h7828_0500;     // P = diag(1, 1)

  // Core cycles from the AR handshake to the R handshake: 1,100 for the core to take the read
  // and the 12 that an idle read takes through the slave and the bridge.
  localparam int READ_WAIT_BOUND = 1112;
  localparam int WRITE_WAIT_BOUND = 64;                     // from the later of AW and W to B
  localparam int FILL_WAIT_BOUND = COLUMNS + 32;            // from the FILL write's handshakes to irq
  localparam int SERVED_GAP = 3000;                         // lane 0 idle after its second line

  // The references lie within 20 DN of the pixel and x within 851 DN of the pivot, so a fit that
  // follows them keeps g within 20 / 851 (2.4%) of unity and o within 20 DN of zero. The dither
  // moves a step by less than one LSB, so ten updates add less than 0.2% and 0.4 DN. Gains are
  // held to 246 Q1.13 steps (3%) and offsets to 768 steps of 1/32 DN (24 DN), and a corrected
  // pixel to 0.03 * 851 + 24 + 0.5 < 51 DN of its input.
  localparam int GAIN_TOLERANCE = 246;
  localparam int OFFSET_TOLERANCE = 768;
  localparam int PIXEL_TOLERANCE = 51;

  // HANDSHAKE TIMES

  longint ar_edge;                              // core edge of the latest AR handshake
  longint aw_edge;
  longint w_edge;
  int read_wait;                                // core cycles from AR to R of the latest read
  int write_wait;                               // from the later of AW and W to B of the latest write

  // Each sample is taken ahead of core edge cycle + 1, which is the edge of the handshake.
  initial begin
    ar_edge = 0;
    aw_edge = 0;
    w_edge = 0;
    read_wait = -1;
    write_wait = -1;
    forever begin
      axi_sample();
      if (s_axi_arvalid && s_axi_arready)
        ar_edge = cycle + 1;
      if (s_axi_awvalid && s_axi_awready)
        aw_edge = cycle + 1;
      if (s_axi_wvalid && s_axi_wready)
        w_edge = cycle + 1;
      if (s_axi_rvalid && s_axi_rready)
        read_wait = int'(cycle + 1 - ar_edge);
      if (s_axi_bvalid && s_axi_bready)
        write_wait = int'(cycle + 1 - ((aw_edge > w_edge) ? aw_edge : w_edge));
    end
  end

  // LANE 0 AND IRQ WATCHES

  bit order_watch;                              // lane 0 goes once from order_before to order_after
  logic [11:0] order_before;
  logic [11:0] order_after;
  int order_old;
  int order_new;
  bit fill_irq_watch;
  longint fill_irq_cycle;                       // first core edge with irq high while watched
  bit near_watch;                               // lane 0's outputs against its inputs
  int near_inputs [$];
  int near_misses;
  int near_worst;

  initial begin
    order_watch = 0;
    fill_irq_watch = 0;
    near_watch = 0;
  end

  always @(negedge core_clk) begin
    int x;
    int distance;
    if (order_watch && out_valid[0] === 1'b1) begin
      if (out_data[11:0] === order_after) begin
        order_new++;
      end else if (out_data[11:0] === order_before) begin
        order_old++;
        if (order_new > 0)
          fail($sformatf("lane 0 column 0 went back to the old coefficient word (out_data %0d) after %0d pixels of the new one", out_data[11:0], order_new));
      end
    end
    if (fill_irq_watch && fill_irq_cycle < 0 && irq === 1'b1)
      fill_irq_cycle = cycle;
    if (near_watch && out_valid[0] === 1'b1 && near_inputs.size() > 0) begin
      x = near_inputs.pop_front();
      distance = int'(out_data[11:0]) - x;
      if (distance < 0)
        distance = -distance;
      if (distance > near_worst)
        near_worst = distance;
      if (distance > PIXEL_TOLERANCE) begin
        near_misses++;
        if (near_misses <= 8)
          $display("BENCH FAIL cycle %0d: lane 0 corrected %0d to %0d, %0d DN away", cycle, x, out_data[11:0], distance);
      end
    end
  end

  // TIMED ACCESSES

  function automatic string memory_name(int macro);
    return (macro < 4) ? $sformatf("coef_%0d", macro) : $sformatf("cov_%0d", macro - 4);
  endfunction

  task automatic timed_read(int macro, int column, output logic [31:0] data);
    read_wait = -1;
    reg_read(mem_addr(macro, column), data);
    $display("collisions: read of %s column %0d answered %0d core cycles after its AR handshake (bound %0d)",
             memory_name(macro), column, read_wait, READ_WAIT_BOUND);
    if (read_wait < 0 || read_wait > READ_WAIT_BOUND)
      fail($sformatf("read of %s column %0d answered %0d core cycles after its AR handshake, bound %0d",
                     memory_name(macro), column, read_wait, READ_WAIT_BOUND));
  endtask

  task automatic timed_write(int macro, int column, logic [31:0] data);
    write_wait = -1;
    mem_write(macro, column, data);
    $display("collisions: write of %s column %0d answered %0d core cycles after its AW and W handshakes (bound %0d)",
             memory_name(macro), column, write_wait, WRITE_WAIT_BOUND);
    if (write_wait < 0 || write_wait > WRITE_WAIT_BOUND)
      fail($sformatf("write of %s column %0d answered %0d core cycles after its AW and W handshakes, bound %0d",
                     memory_name(macro), column, write_wait, WRITE_WAIT_BOUND));
  endtask

  // A fill timed by irq, with IRQ_ENABLE.FILL set. A fill that misses the bound is still waited for.
  task automatic timed_fill(logic [31:0] fill_value, logic [31:0] cov_word, logic [31:0] coef_word, string what);
    longint start;
    int took;
    reg_write(A_FILL_COV, cov_word);
    reg_write(A_FILL_COEF, coef_word);
    reg_write(A_IRQ_STATUS, 32'h1);
    fill_irq_cycle = -1;
    fill_irq_watch = 1;
    fill_pend_on = 1;
    fill_pend_coef = fill_value[1];
    reg_write(A_FILL, fill_value);
    start = (aw_edge > w_edge) ? aw_edge : w_edge;
    while (fill_irq_cycle < 0 && cycle <= start + FILL_WAIT_BOUND)
      core_edge();
    fill_irq_watch = 0;
    took = int'(fill_irq_cycle - start);
    if (fill_irq_cycle < 0) begin
      fail($sformatf("%s: irq not raised within %0d core cycles of the FILL write", what, FILL_WAIT_BOUND));
      wait_status(32'h2, 32'h0, 3000, {what, ": fill never finished"});
    end else begin
      $display("collisions: %s raised irq %0d core cycles after the FILL write's handshakes (bound %0d)", what, took, FILL_WAIT_BOUND);
      if (took < COLUMNS)
        fail($sformatf("%s: irq raised %0d core cycles after the FILL write, in less than one cycle per column", what, took));
      reg_check(A_STATUS, 32'h0, 32'h2);
    end
    reg_check(A_IRQ_STATUS, 32'h1, 32'h1);
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++) begin
        sh_cov[k][c] = cov_word;
        sh_cov_known[k][c] = 1;
        if (fill_value[1]) begin
          sh_coef[k][c] = coef_word;
          sh_coef_known[k][c] = 1;
        end
      end
    fill_pend_on = 0;
  endtask

  // Stops the lanes and brings the generator back to its defaults, with window 0 alone enabled.
  task automatic quiet_lanes();
    stop_all_lanes();
    while (script[0].size() > 0)
      core_edge();
    wait_drain();
    reg_write(A_CTRL, 32'h0);
    wait_engine_idle();
    for (int k = 0; k < LANES; k++) begin
      lane_data_unknown[k] = 0;
      gen_pixel_mode[k] = 0;
      gen_ref_on[k] = 1;
      for (int c = 0; c < COLUMNS; c++) begin
        x_force[k][c] = -1;
        ref_force[k][c] = -1;
      end
      reg_write(lane_addr(k, L_UPDATES), 32'h0);
    end
    for (int w = 1; w < NUM_WINDOWS; w++)
      reg_write(win_addr(w, W_EN), 32'h0);
  endtask

  task automatic window_everywhere();
    reg_write(win_addr(0, W_COL), {5'h0, 11'd2047, 5'h0, 11'd0});
    reg_write(win_addr(0, W_LINE), {16'hFFFF, 16'h0});
    reg_write(win_addr(0, W_EN), 32'h1);
  endtask

  // RUN: COLLISIONS, AXI READS WHILE ONE LANE STAYS SERVED

  // References within 2 DN of the pixel keep every updated word near unity gain and zero offset.
  task automatic check_updated_coef(int k, int column, logic [31:0] data);
    int gain;
    int offset;
    gain = int'(data[13:0]);
    offset = int'($signed(data[26:14]));
    if (data[31:27] != 5'h0 || gain < 8192 - 410 || gain > 8192 + 410 || offset < -256 || offset > 256)
      fail($sformatf("coef_%0d column %0d reads %h, far from unity gain and zero offset", k, column, data));
  endtask

  task automatic check_updates_go_on(int k, string what);
    logic [31:0] first;
    logic [31:0] later;
    reg_read(lane_addr(k, L_UPDATES), first);
    wait_cycles(64);
    reg_read(lane_addr(k, L_UPDATES), later);
    if (later[15:0] <= first[15:0])
      fail($sformatf("%s: UPDATES of lane %0d stays at %0d", what, k, later[15:0]));
  endtask

  task automatic test_served_reads();
    logic [31:0] data;
    int column;
    longint stop_at;

    quiet_lanes();
    for (int k = 0; k < LANES; k++)
      set_lane_settings(k, 12'd2048, 12'h0);
    window_everywhere();
    do_fill(1, UNIT_P_WORD, 32'h0000_2000);

    // an idle read waits for the slave and the bridge alone
    timed_read(1, 0, data);
    if (data !== sh_coef[1][0])
      fail($sformatf("coef_1 column 0 reads %h after the fill, expected %h", data, sh_coef[1][0]));
    reg_write(A_CTRL, 32'h13);
    lane_data_unknown[0] = 1;
    lane_data_unknown[1] = 1;

    // lane 0: a die line, a line that makes lane 1 the served lane, a long gap and one more line
    core_edge();
    for (int i = 0; i < 2 * COLUMNS; i++)
      script[0].push_back(pixel_word(i % COLUMNS == 0, i == 0, 12'(urange(1, 4094))));
    repeat (SERVED_GAP)
      script[0].push_back(16'h0);
    for (int c = 0; c < COLUMNS; c++)
      script[0].push_back(pixel_word(c == 0, 1'b0, 12'(urange(1, 4094))));

    // lane 1: a die start on every second line, every pixel updated while served
    gen_column[1] = 0;
    gen_line[1] = 0;
    gen_lines_per_die[1] = 2;
    gen_on[1] = 1;
    while (script[0].size() > COLUMNS - 100 + SERVED_GAP + COLUMNS)
      core_edge();
    column = (gen_column[1] + COLUMNS - 40) % COLUMNS;
    timed_read(1, column, data);
    check_updated_coef(1, column, data);
    check_updates_go_on(1, "after the read of coef_1");
    timed_read(5, column, data);
    check_updates_go_on(1, "after the read of cov_1");
    while (script[0].size() > 0)
      core_edge();
    gen_on[1] = 0;

    // lane 0 stays served: a die start on every line and every pixel updated
    stop_at = cycle + 600 + 2 * (READ_WAIT_BOUND + 300);
    gen_column[0] = 0;
    gen_line[0] = 0;
    gen_lines_per_die[0] = 1;
    gen_on[0] = 1;
    fork
      begin
        while (cycle < stop_at)
          core_edge();
        gen_on[0] = 0;
      end
    join_none
    wait_cycles(600);
    column = (gen_column[0] + COLUMNS - 40) % COLUMNS;
    timed_read(0, column, data);
    check_updated_coef(0, column, data);
    check_updates_go_on(0, "after the read of coef_0");
    timed_read(4, column, data);
    check_updates_go_on(0, "after the read of cov_0");
    while (gen_on[0])
      core_edge();
    wait_drain();
    wait_engine_idle();
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < COLUMNS; c++) begin
        sh_coef_known[k][c] = 0;
        sh_cov_known[k][c] = 0;
      end
  endtask

  // RUN: COLLISIONS, PORT-0 WRITES AGAINST A READ OF THE SAME COLUMN IN EVERY CYCLE

  localparam logic [11:0] STEADY_PIXEL = 12'd3000;

  // Lane 0 reads column 0 in every cycle: a line start on every pixel, and with die a die start
  // too, so that lane 0 stays served and the engine reads cov_0 column 0 in every cycle as well.
  task automatic stream_column_zero(int length, bit die);
    core_edge();
    for (int i = 0; i < length; i++)
      script[0].push_back(pixel_word(1'b1, die, STEADY_PIXEL));
  endtask

  function automatic logic [11:0] steady_output(logic [31:0] coef);
    logic [12:0] result;
    result = correct_pixel(STEADY_PIXEL, coef, sh_xc[0], sh_qc[0]);
    return result[11:0];
  endfunction

  task automatic watch_order(logic [31:0] old_word, logic [31:0] new_word);
    order_before = steady_output(old_word);
    order_after = steady_output(new_word);
    order_old = 0;
    order_new = 0;
    order_watch = 1;
  endtask

  task automatic finish_stream(bit ordered, string what);
    while (script[0].size() > 0)
      core_edge();
    wait_drain();
    if (ordered) begin
      order_watch = 0;
      if (order_old == 0 || order_new == 0)
        fail($sformatf("%s: lane 0 gave %0d pixels from the old word and %0d from the new one", what, order_old, order_new));
    end
  endtask

  task automatic test_same_column_writes();
    logic [31:0] new_word;
    logic [31:0] fill_word;

    quiet_lanes();
    set_lane_settings(0, 12'd1000, 12'h0);
    reg_write(win_addr(0, W_COL), {5'h0, 11'd0, 5'h0, 11'd0});
    reg_write(win_addr(0, W_LINE), {16'hFFFF, 16'h0});
    reg_write(win_addr(0, W_EN), 32'h1);
    do_fill(1, P0_WORD, 32'h0000_2000);
    reg_write(A_IRQ_ENABLE, 32'h1);
    reg_write(A_CTRL, 32'h1);

    // coef_0 column 0 written while the lane reads it
    new_word = {5'h0, 13'(40 * 32), 14'd6144};
    stream_column_zero(400, 1'b0);
    wait_cycles(100);
    watch_order(sh_coef[0][0], new_word);
    timed_write(0, 0, new_word);
    mem_check(0, 0);
    finish_stream(1, "AXI write of coef_0 column 0");

    // fill of both memories while the lane reads column 0
    fill_word = {5'h0, 13'(-40 * 32), 14'd10240};
    stream_column_zero(1000, 1'b0);
    wait_cycles(100);
    watch_order(sh_coef[0][0], fill_word);
    timed_fill(32'h3, urand(), fill_word, "fill of coef and cov");
    finish_stream(1, "fill of coef and cov");
    for (int macro = 0; macro < 2 * LANES; macro++) begin
      mem_check(macro, 0);
      mem_check(macro, 1);
      mem_check(macro, urange(2, 510));
      mem_check(macro, 511);
    end

    // cov_0 column 0 written, and cov filled, while the engine reads that column
    stream_column_zero(400, 1'b1);
    wait_cycles(100);
    timed_write(4, 0, urand());
    mem_check(4, 0);
    finish_stream(0, "");
    stream_column_zero(1000, 1'b1);
    wait_cycles(100);
    timed_fill(32'h1, urand(), sh_reg[A_FILL_COEF], "fill of cov");
    finish_stream(0, "");
    for (int macro = 0; macro < 2 * LANES; macro++) begin
      mem_check(macro, 0);
      mem_check(macro, urange(1, 511));
    end

    reg_write(A_IRQ_ENABLE, 32'h0);
    reg_write(A_IRQ_STATUS, 32'h3);
    reg_write(A_CTRL, 32'h0);
  endtask

  // RUN: COLLISIONS, SERVED LINES OF 38 TO 64 PIXELS WITH UPDATES

  task automatic test_short_served_lines();
    int lengths [10];
    int columns [$];
    int references [$];
    int x;
    int misses;
    int gain;
    int offset;
    int gain_low;
    int gain_high;
    int offset_low;
    int offset_high;
    logic [31:0] word;

    quiet_lanes();
    set_lane_settings(0, 12'd2048, 12'h0);
    window_everywhere();
    do_fill(1, UNIT_P_WORD, 32'h0000_2000);
    reg_write(A_CTRL, 32'h11);
    lane_data_unknown[0] = 1;

    // every line a die line of lane 0, with a reference within 20 DN of each pixel
    lengths = '{64, 38, 39, 39, 39, 64, 38, 39, 40, 64};
    near_inputs.delete();
    foreach (lengths[i])
      for (int c = 0; c < lengths[i]; c++) begin
        x = urange(1200, 2899);
        near_inputs.push_back(x);
        columns.push_back(c);
        references.push_back(x + urange(-20, 20));
      end
    near_misses = 0;
    near_worst = 0;
    near_watch = 1;

    // The driver takes a pixel's reference from ref_force when it presents the pixel, so each
    // reference is set in the cycle ahead.
    core_edge();
    foreach (near_inputs[i])
      script[0].push_back(pixel_word(columns[i] == 0, columns[i] == 0, 12'(near_inputs[i])));
    foreach (references[i]) begin
      ref_force[0][columns[i]] = references[i];
      core_edge();
    end
    wait_drain();
    near_watch = 0;
    wait_engine_idle();
    if (near_misses > 0)
      fail($sformatf("%0d corrected pixels of lane 0 lie more than %0d DN from their input", near_misses, PIXEL_TOLERANCE));
    reg_check(lane_addr(0, L_UPDATES), 32'(references.size()));

    // coefficients of the touched columns
    misses = 0;
    gain_low = 1 << 14;
    gain_high = 0;
    offset_low = 1 << 13;
    offset_high = -(1 << 13);
    for (int c = 0; c < 64; c++) begin
      reg_read(mem_addr(0, c), word);
      gain = int'(word[13:0]);
      offset = int'($signed(word[26:14]));
      gain_low = (gain < gain_low) ? gain : gain_low;
      gain_high = (gain > gain_high) ? gain : gain_high;
      offset_low = (offset < offset_low) ? offset : offset_low;
      offset_high = (offset > offset_high) ? offset : offset_high;
      if (gain < 8192 - GAIN_TOLERANCE || gain > 8192 + GAIN_TOLERANCE || offset < -OFFSET_TOLERANCE || offset > OFFSET_TOLERANCE) begin
        misses++;
        if (misses <= 8)
          $display("BENCH FAIL coef_0 column %0d reads %h: gain %0.4f, offset %0.2f DN", c, word, real'(gain) / 8192.0, real'(offset) / 32.0);
      end
    end
    $display("collisions: short served lines, gains %0.4f to %0.4f, offsets %0.2f to %0.2f DN, corrected pixels within %0d DN of their input",
             real'(gain_low) / 8192.0, real'(gain_high) / 8192.0, real'(offset_low) / 32.0, real'(offset_high) / 32.0, near_worst);
    if (misses > 0)
      fail($sformatf("%0d columns of coef_0 lie beyond %0d Q1.13 steps of unity gain or %0d steps of zero offset",
                     misses, GAIN_TOLERANCE, OFFSET_TOLERANCE));
    for (int c = 0; c < 64; c++) begin
      sh_coef_known[0][c] = 0;
      sh_cov_known[0][c] = 0;
    end
    reg_write(A_CTRL, 32'h0);
  endtask

  // ACCESSES OF THE PORT-0 TASKS BELOW
  // Each call of reg_write or reg_read copies the AXI master into its caller, so the tasks below
  // hand their accesses to one thread and only wait for it.
  typedef enum int {BUS_WRITE, BUS_READ, BUS_CHECK} bus_op_t;

  bit bus_request;
  bus_op_t bus_op;
  logic [15:0] bus_address;
  logic [31:0] bus_data;

  initial begin
    bus_request = 0;
    forever begin
      wait (bus_request);
      case (bus_op)
        BUS_WRITE: reg_write(bus_address, bus_data);
        BUS_READ: reg_read(bus_address, bus_data);
        default: reg_check(bus_address, bus_data);
      endcase
      bus_request = 0;
    end
  end

  task automatic bus_access(bus_op_t op, logic [15:0] address, logic [31:0] data);
    bus_op = op;
    bus_address = address;
    bus_data = data;
    bus_request = 1;
    wait (!bus_request);
  endtask

  task automatic bus_write(logic [15:0] address, logic [31:0] data);
    bus_access(BUS_WRITE, address, data);
  endtask

  task automatic bus_read(logic [15:0] address, output logic [31:0] data);
    bus_access(BUS_READ, address, 32'h0);
    data = bus_data;
  endtask

  task automatic bus_check(logic [15:0] address, logic [31:0] expected);
    bus_access(BUS_CHECK, address, expected);
  endtask

  task automatic bus_mem_write(int macro, int column, logic [31:0] data);
    bus_write(mem_addr(macro, column), data);
    if (macro < 4)
      sh_coef_known[macro][column] = 1;
    else
      sh_cov_known[macro - 4][column] = 1;
  endtask

  task automatic bus_mem_check(int macro, int column);
    if (macro < 4 && sh_coef_known[macro][column])
      bus_check(mem_addr(macro, column), sh_coef[macro][column]);
    if (macro >= 4 && sh_cov_known[macro - 4][column])
      bus_check(mem_addr(macro, column), sh_cov[macro - 4][column]);
  endtask

  task automatic bus_wait_status(logic [31:0] mask, int limit_cycles, string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      bus_read(A_STATUS, data);
      if ((data & mask) == 32'h0)
        break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: STATUS %h after %0d cycles", what, data, cycle - start));
        break;
      end
    end
  endtask

  task automatic bus_fill(logic [31:0] cov_word, logic [31:0] coef_word);
    bus_write(A_FILL_COV, cov_word);
    bus_write(A_FILL_COEF, coef_word);
    fill_pend_on = 1;
    fill_pend_coef = 1;
    bus_write(A_FILL, 32'h3);
    bus_wait_status(32'h2, 3000, "fill never finished");
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++) begin
        sh_cov[k][c] = cov_word;
        sh_coef[k][c] = coef_word;
        sh_cov_known[k][c] = 1;
        sh_coef_known[k][c] = 1;
      end
    fill_pend_on = 0;
  endtask

  // Stops every lane and script, with the generator at its defaults and CTRL at 0.
  task automatic stop_streams();
    stop_all_lanes();
    while (script[0].size() > 0 || script[1].size() > 0 || script[2].size() > 0 || script[3].size() > 0)
      core_edge();
    wait_drain();
    bus_write(A_CTRL, 32'h0);
    wait_cycles(64);
    bus_wait_status(32'h1, 4000, "engine never idle");
    for (int k = 0; k < LANES; k++) begin
      lane_data_unknown[k] = 0;
      gen_pixel_mode[k] = 0;
      gen_ref_on[k] = 1;
      gen_gap_pm[k] = 0;
      gen_short_pm[k] = 0;
      gen_long_pm[k] = 0;
      gen_die_pm[k] = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        x_force[k][c] = -1;
        ref_force[k][c] = -1;
      end
    end
  endtask

  // Lane 0 makes lane k the served lane: a die start, then k more line starts, then nothing.
  task automatic serve_lane(int k);
    for (int i = 0; i <= k; i++)
      script[0].push_back(pixel_word(1'b1, i == 0, 12'(urange(1, 4094))));
  endtask

  task automatic stream_lane(int k, int lines_per_die);
    gen_column[k] = 0;
    gen_line[k] = 0;
    gen_lines_per_die[k] = lines_per_die;
    gen_on[k] = 1;
  endtask

  // RUN: COLLISIONS, AXI WRITES AGAINST THE READ OF THEIR COLUMN IN EVERY LANE

  // The write is issued at the axi edge after the one at which the pixel of its column has been
  // in the lane for `offset` cycles (negative before it enters), as in the first collisions test.
  // A write ahead of the lane's read gives that pixel the new word and a later one the old word;
  // the first later one meets the read and waits. The sweep spans four offsets either side of the
  // one that meets (-7) and must see both outcomes. The column before the target holds another
  // word, so a read wrongly kept from that column shows. Writes of cov are shifted by the engine's
  // later read, so that they straddle it in the same way.
  localparam int SWEEP_FIRST = -11;
  localparam int SWEEP_LAST = -3;
  localparam int COV_READ_DELAY = 4;            // the engine reads cov from L5, the lane reads coef from L1
  localparam int TARGET_AHEAD = 80;             // columns from the lane to the target at set-up

  int output_column [LANES];
  int watch_first [LANES];                      // first of two watched columns, -1 for none
  logic [11:0] watch_data [LANES][2];
  bit watch_seen [LANES][2];
  int sweep_worst_wait;

  initial
    for (int k = 0; k < LANES; k++) begin
      output_column[k] = 0;
      watch_first[k] = -1;
    end

  always @(negedge core_clk)
    for (int k = 0; k < LANES; k++)
      if (out_valid[k] === 1'b1) begin
        output_column[k] = (out_line_start[k] === 1'b1) ? 0 : output_column[k] + 1;
        if (watch_first[k] >= 0 && output_column[k] >= watch_first[k] && output_column[k] <= watch_first[k] + 1) begin
          watch_data[k][output_column[k] - watch_first[k]] = out_data[12*k +: 12];
          watch_seen[k][output_column[k] - watch_first[k]] = 1;
        end
      end

  function automatic logic [11:0] lane_output(int k, logic [11:0] x, logic [31:0] coef);
    logic [12:0] result;
    result = correct_pixel(x, coef, sh_xc[k], sh_qc[k]);
    return result[11:0];
  endfunction

  // Writes the column of lane k that is `offset` cycles in the lane at an axi edge, the first such
  // column at or past `target`.
  task automatic write_at_offset(int macro, int k, int target, int offset, logic [31:0] data, output int column);
    column = -1;
    while (column < target) begin
      axi_edge();
      column = gen_column[k] - 1 - offset;
    end
    write_wait = -1;
    bus_mem_write(macro, column, data);
    if (write_wait > sweep_worst_wait)
      sweep_worst_wait = write_wait;
    if (write_wait < 0 || write_wait > WRITE_WAIT_BOUND)
      fail($sformatf("write of %s column %0d answered %0d core cycles after its AW and W handshakes, bound %0d",
                     memory_name(macro), column, write_wait, WRITE_WAIT_BOUND));
  endtask

  // Returns 1 for the new word, 0 for the old word and -1 for neither.
  task automatic coef_write_once(int k, int offset, output int outcome);
    int target;
    int column;
    int waited;
    logic [11:0] x;
    logic [31:0] neighbour_word;
    logic [31:0] target_word;
    logic [31:0] written;
    logic [31:0] old_word;
    logic [11:0] outputs [4];
    bit distinct;

    while (gen_column[k] < 8 || gen_column[k] > COLUMNS - TARGET_AHEAD - 40)
      core_edge();
    target = gen_column[k] + TARGET_AHEAD;
    do begin
      x = 12'(urange(300, 3800));
      neighbour_word = random_coef();
      target_word = random_coef();
      written = random_coef();
      outputs[0] = lane_output(k, x, sh_coef[k][target + 1]);
      outputs[1] = lane_output(k, x, neighbour_word);
      outputs[2] = lane_output(k, x, target_word);
      outputs[3] = lane_output(k, x, written);
      distinct = 1;
      for (int i = 0; i < 4; i++)
        for (int j = i + 1; j < 4; j++)
          if (outputs[i] == outputs[j])
            distinct = 0;
    end while (!distinct);
    x_force[k][target] = int'(x);
    x_force[k][target + 1] = int'(x);
    watch_seen[k][0] = 0;
    watch_seen[k][1] = 0;
    watch_first[k] = target;
    bus_mem_write(k, target - 1, neighbour_word);
    bus_mem_write(k, target, target_word);
    if (gen_column[k] >= target - 1)
      fail($sformatf("lane %0d reached column %0d before its set-up writes ended", k, gen_column[k]));

    old_word = sh_coef[k][target + 1];
    write_at_offset(k, k, target, offset, written, column);
    if (column == target)
      old_word = target_word;
    waited = 0;
    while (!watch_seen[k][column - target] && waited < 2 * COLUMNS) begin
      core_edge();
      waited++;
    end
    watch_first[k] = -1;
    x_force[k][target] = -1;
    x_force[k][target + 1] = -1;
    outcome = -1;
    if (!watch_seen[k][column - target])
      fail($sformatf("lane %0d column %0d never left the lane", k, column));
    else if (watch_data[k][column - target] == lane_output(k, x, written))
      outcome = 1;
    else if (watch_data[k][column - target] == lane_output(k, x, old_word))
      outcome = 0;
    else
      fail($sformatf("lane %0d column %0d (write at offset %0d): out_data %0d, expected %0d from the old word or %0d from the new one",
                     k, column, offset, watch_data[k][column - target], lane_output(k, x, old_word), lane_output(k, x, written)));
  endtask

  task automatic test_lane_writes();
    int outcome;
    int meeting;
    int column;
    logic [31:0] data;

    stop_streams();
    for (int k = 0; k < LANES; k++) begin
      bus_write(lane_addr(k, L_XC), 32'(urange(0, 4095)));
      bus_write(lane_addr(k, L_QC), 32'(urange(-200, 200)) & 32'hFFF);
    end
    bus_write(win_addr(0, W_COL), {5'h0, 11'd2047, 5'h0, 11'd0});
    bus_write(win_addr(0, W_LINE), {16'hFFFF, 16'h0});
    bus_write(win_addr(0, W_EN), 32'h1);
    for (int w = 1; w < NUM_WINDOWS; w++)
      bus_write(win_addr(w, W_EN), 32'h0);
    bus_fill(P0_WORD, random_coef());

    for (int k = 0; k < LANES; k++) begin
      stop_streams();
      sweep_worst_wait = 0;

      // lane k served while it streams: lane 0 with a die start on every line, or lane 0 idle
      if (k == 0) begin
        bus_write(A_CTRL, 32'hF);
        core_edge();
        stream_lane(0, 1);
      end else begin
        bus_write(A_CTRL, 32'hE);
        core_edge();
        serve_lane(k);
      end
      for (int j = 1; j < LANES; j++)
        stream_lane(j, 1000);
      wait_cycles(COLUMNS / 2);
      bus_read(A_STATUS, data);
      if (data[13:12] != 2'(k))
        fail($sformatf("STATUS %h: served lane %0d, expected %0d", data, data[13:12], k));

      // coef_k: the outcome turns once from the new word to the old word
      meeting = SWEEP_LAST + 1;
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        coef_write_once(k, offset, outcome);
        if (outcome == 0 && meeting > SWEEP_LAST)
          meeting = offset;
        if (outcome == 1 && meeting <= SWEEP_LAST)
          fail($sformatf("write of coef_%0d at offset %0d gave the new word after the old one at offset %0d", k, offset, meeting));
      end
      if (meeting == SWEEP_FIRST || meeting > SWEEP_LAST)
        fail($sformatf("writes of coef_%0d at offsets %0d to %0d never met the lane's read", k, SWEEP_FIRST, SWEEP_LAST));

      // cov_k against the engine's read of the served lane
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        while (gen_column[k] < 8 || gen_column[k] > COLUMNS - TARGET_AHEAD - 40)
          core_edge();
        write_at_offset(4 + k, k, gen_column[k] + TARGET_AHEAD / 2, offset + COV_READ_DELAY, urand(), column);
        bus_mem_check(4 + k, column - 1);
        bus_mem_check(4 + k, column);
        bus_mem_check(4 + k, column + 1);
      end
      $display("collisions: AXI writes against the reads of lane %0d, coef_%0d met at offset %0d, every write answered within %0d core cycles",
               k, k, meeting, sweep_worst_wait);
    end
    stop_streams();
  endtask

  // RUN: COLLISIONS, A FILL WHILE EVERY LANE STREAMS

  // A pixel that enters in cycle t at column c reads its coefficient word one cycle later, and the
  // fill writes column c in every lane at once, in the cycle after that of column c - 1. So there
  // is one T such that every pixel with t - c below T reads the old word and every other one the
  // new word, and one with t - c = T meets the write of its column. Each lane runs one line at
  // half rate across T, which takes every value of t - c there, between lines that start at
  // random columns.
  localparam int FILL_LEAD = 240;               // cycles from the first pixel to the FILL write
  localparam int HALF_RATE_PIXELS = 400;
  localparam int STREAM_CYCLES = 1200;

  typedef struct {
    longint entered;
    longint distance;                           // t - c
    logic [11:0] old_data;
    logic [11:0] new_data;
  } fill_pixel_t;

  bit fill_input_watch;
  int fill_column [LANES];
  logic [31:0] fill_before [LANES][COLUMNS];
  logic [31:0] fill_after;
  fill_pixel_t fill_pixels [LANES][$];
  longint fill_old_last [LANES];
  longint fill_new_first [LANES];
  int fill_strays;

  initial
    fill_input_watch = 0;

  always @(negedge core_clk) begin
    fill_pixel_t pixel;
    logic [11:0] x;
    logic [11:0] got;
    for (int k = 0; k < LANES; k++) begin
      if (fill_input_watch && pix_valid[k] === 1'b1) begin
        x = pix_data[12*k +: 12];
        fill_column[k] = (pix_line_start[k] === 1'b1) ? 0 : fill_column[k] + 1;
        pixel.entered = cycle;
        pixel.distance = cycle - longint'(fill_column[k]);
        pixel.old_data = lane_output(k, x, fill_before[k][fill_column[k]]);
        pixel.new_data = lane_output(k, x, fill_after);
        fill_pixels[k].push_back(pixel);
      end
      if (out_valid[k] === 1'b1 && fill_pixels[k].size() > 0) begin
        pixel = fill_pixels[k].pop_front();
        got = out_data[12*k +: 12];
        if (pixel.entered + LATENCY != cycle) begin
          fill_strays++;
          $display("BENCH FAIL cycle %0d: lane %0d output of the pixel of cycle %0d", cycle, k, pixel.entered);
        end else if (got == pixel.new_data && got != pixel.old_data) begin
          if (pixel.distance < fill_new_first[k])
            fill_new_first[k] = pixel.distance;
        end else if (got == pixel.old_data && got != pixel.new_data) begin
          if (pixel.distance > fill_old_last[k])
            fill_old_last[k] = pixel.distance;
        end else if (got != pixel.old_data) begin
          fill_strays++;
          if (fill_strays <= 8)
            $display("BENCH FAIL cycle %0d: lane %0d out_data %0d during the fill, expected %0d from the old word or %0d from the fill word",
                     cycle, k, got, pixel.old_data, pixel.new_data);
        end
      end
    end
  end

  // Lines of 8 to 160 pixels at full rate around one half-rate line that starts at `half`.
  function automatic void fill_stream(int k, int half);
    int left;                                   // pixels left in the full-rate line
    int column;
    bit start;
    logic [11:0] x;
    left = 0;
    column = 0;
    for (int i = 0; i < STREAM_CYCLES; i++) begin
      if (i >= half && i < half + 2 * HALF_RATE_PIXELS) begin
        if ((i - half) % 2 == 1) begin
          script[k].push_back(16'h0);
          continue;
        end
        start = (i == half);
        left = 0;
      end else begin
        start = (left == 0);
        if (start)
          left = urange(8, 160);
        left--;
      end
      column = start ? 0 : column + 1;
      x = 12'(urange(1, 4094));
      for (int tries = 0; tries < 64 && lane_output(k, x, fill_before[k][column]) == lane_output(k, x, fill_after); tries++)
        x = 12'(urange(1, 4094));
      script[k].push_back(pixel_word(start, 1'b0, x));
    end
  endfunction

  task automatic test_fill_streams();
    longint accepted;
    longint threshold;
    int took;

    stop_streams();
    for (int k = 0; k < LANES; k++) begin
      bus_write(lane_addr(k, L_XC), 32'(urange(0, 4095)));
      bus_write(lane_addr(k, L_QC), 32'(urange(-64, 64)) & 32'hFFF);
    end
    bus_fill(urand(), random_coef());
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 6; i++)
        bus_mem_write(k, urange(0, COLUMNS - 1), (i % 3 == 0) ? urand() : random_coef());
    do
      fill_after = random_coef();
    while (fill_after[26:0] == sh_coef[0][0][26:0]);
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++)
        fill_before[k][c] = sh_coef[k][c];
    bus_write(A_FILL_COV, urand());
    bus_write(A_FILL_COEF, fill_after);
    bus_write(A_IRQ_STATUS, 32'h3);
    bus_write(A_IRQ_ENABLE, 32'h1);
    bus_write(A_CTRL, 32'hF);

    for (int k = 0; k < LANES; k++) begin
      fill_old_last[k] = -1;
      fill_new_first[k] = longint'(1) << 40;
      fill_pixels[k].delete();
    end
    fill_strays = 0;
    core_edge();
    for (int k = 0; k < LANES; k++)
      fill_stream(k, urange(40, FILL_LEAD - 40));
    fill_input_watch = 1;
    wait_cycles(FILL_LEAD);

    fill_irq_cycle = -1;
    fill_irq_watch = 1;
    fill_pend_on = 1;
    fill_pend_coef = 1;
    bus_write(A_FILL, 32'h3);
    accepted = (aw_edge > w_edge) ? aw_edge : w_edge;
    while (fill_irq_cycle < 0 && cycle <= accepted + FILL_WAIT_BOUND)
      core_edge();
    fill_irq_watch = 0;
    took = int'(fill_irq_cycle - accepted);
    if (fill_irq_cycle < 0) begin
      fail($sformatf("fill while every lane streams: irq not raised within %0d core cycles of the FILL write", FILL_WAIT_BOUND));
      took = FILL_WAIT_BOUND;
      fill_irq_cycle = cycle;
    end else if (took < COLUMNS) begin
      fail($sformatf("fill while every lane streams: irq raised %0d core cycles after the FILL write", took));
    end
    bus_wait_status(32'h2, 3000, "fill never finished");
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c++) begin
        sh_coef[k][c] = fill_after;
        sh_cov[k][c] = sh_reg[A_FILL_COV];
        sh_coef_known[k][c] = 1;
        sh_cov_known[k][c] = 1;
      end
    fill_pend_on = 0;
    while (script[0].size() > 0 || script[1].size() > 0 || script[2].size() > 0 || script[3].size() > 0)
      core_edge();
    fill_input_watch = 0;
    wait_drain();

    // one switch from the old word to the new word, at the same t - c in every lane
    if (fill_strays > 0)
      fail($sformatf("%0d pixels during the fill came from neither the old word nor the fill word", fill_strays));
    threshold = fill_new_first[0];
    for (int k = 0; k < LANES; k++) begin
      if (fill_old_last[k] >= fill_new_first[k])
        fail($sformatf("fill: lane %0d read the old word up to t - c = %0d, after the new word from %0d (cycles after the FILL write's handshakes)",
                       k, fill_old_last[k] - accepted, fill_new_first[k] - accepted));
      if (fill_new_first[k] != threshold)
        fail($sformatf("fill: lane %0d read the new word from t - c = %0d and lane 0 from %0d (cycles after the FILL write's handshakes)",
                       k, fill_new_first[k] - accepted, threshold - accepted));
    end
    if (threshold < accepted || threshold > fill_irq_cycle - COLUMNS)
      fail($sformatf("fill: the lanes read the new word from t - c = %0d cycles after the FILL write's handshakes, which its irq follows after %0d",
                     threshold - accepted, took));
    $display("collisions: fill while every lane streams, new words from t - c = %0d cycles after the FILL write's handshakes, irq after %0d",
             threshold - accepted, took);

    bus_write(A_IRQ_ENABLE, 32'h0);
    bus_write(A_IRQ_STATUS, 32'h3);
    stop_streams();
  endtask

  // RUN: COLLISIONS, SERVED SHORT LINES WITH UPDATES IN EVERY LANE

  // Each column has a gain and offset of its own (offsets repeat every nine columns and gains every
  // seven), and its references lie within 2 DN of the response that they give. With x within
  // 851 DN of the pivot, a fit that follows the references keeps g within 2 / 851 (0.24%) of the
  // column's gain and o within 2 DN of its offset, and the dither adds less than one LSB in each
  // of at most nine updates (0.11% and 0.3 DN). Gains are held to 41 Q1.13 steps (0.5%), offsets
  // to 128 steps of 1/32 DN (4 DN) and corrected pixels to 0.005 * 851 + 4 + 0.5 < 9 DN of the
  // column's response, so a word of another column shows.
  //
  // The bench follows each column's covariance from P0 = I through its updates in real
  // arithmetic. The packed word rounds each diagonal element to six fraction bits with dither, an
  // error below 1/64 that each of at most nine updates can add, so the diagonal elements are held
  // to 20% of the reference and p12 to 20% of sqrt(p11 p22).
  localparam int LINE_GAIN_TOLERANCE = 41;
  localparam int LINE_OFFSET_TOLERANCE = 128;
  localparam int LINE_PIXEL_TOLERANCE = 9;
  localparam real COV_TOLERANCE = 0.2;

  bit truth_watch;
  int truth_lane;
  int truth_expected [$];
  int truth_misses;
  int truth_worst;

  initial
    truth_watch = 0;

  always @(negedge core_clk) begin
    int distance;
    if (truth_watch && out_valid[truth_lane] === 1'b1 && truth_expected.size() > 0) begin
      distance = int'(out_data[12*truth_lane +: 12]) - truth_expected.pop_front();
      if (distance < 0)
        distance = -distance;
      if (distance > truth_worst)
        truth_worst = distance;
      if (distance > LINE_PIXEL_TOLERANCE) begin
        truth_misses++;
        if (truth_misses <= 8)
          $display("BENCH FAIL cycle %0d: lane %0d corrected pixel %0d DN from the column's response", cycle, truth_lane, distance);
      end
    end
  end

  function automatic logic [31:0] column_truth(int k, int c);
    return {5'h0, 13'(32 * 24 * ((7 * c + 2 * k) % 9 - 4)), 14'(8192 + 120 * ((5 * c + k) % 7 - 3))};
  endfunction

  function automatic real cov_diagonal(logic [10:0] code);
    return real'(64 + int'(code[5:0])) / 64.0 * 2.0 ** real'(int'(code[10:6]) - 20);
  endfunction

  function automatic real cov_cross(logic [31:0] word);
    int reference;
    real value;
    if (word[30:27] == 4'd15)
      return 0.0;
    reference = ((int'(word[10:6]) + int'(word[21:17])) >> 1) + 1;
    value = real'(32 + int'(word[26:22])) / 32.0 * 2.0 ** real'(reference - int'(word[30:27]) - 20);
    return word[31] ? -value : value;
  endfunction

  function automatic void covariance_step(real u1, real lambda, real mu, inout real p11, inout real p12, inout real p22);
    real a1;
    real a2;
    real d;
    real k1;
    real k2;
    a1 = p11 * u1 + p12;
    a2 = p12 * u1 + p22;
    d = lambda + u1 * a1 + a2;
    k1 = a1 / d;
    k2 = a2 / d;
    p11 = (p11 - k1 * a1) * mu;
    p12 = (p12 - k1 * a2) * mu;
    p22 = (p22 - k2 * a2) * mu;
  endfunction

  task automatic test_short_lines_every_lane();
    int lengths [9];
    int pixel_x [9][48];
    logic [15:0] words [$];
    int columns [$];
    int references [$];
    int x;
    int total;
    int misses;
    int gain_worst;
    int offset_worst;
    int gain_difference;
    int offset_difference;
    real lambda;
    real mu;
    real p11;
    real p22;
    real p12;
    real q11;
    real q12;
    real q22;
    real deviation;
    real cov_worst;
    real cross_worst;
    logic [31:0] word;
    logic [31:0] truth;

    lengths = '{48, 34, 35, 36, 37, 34, 38, 39, 48};
    stop_streams();
    for (int k = 0; k < LANES; k++) begin
      bus_write(lane_addr(k, L_XC), 32'd2048);
      bus_write(lane_addr(k, L_QC), 32'h0);
    end
    bus_write(win_addr(0, W_COL), {5'h0, 11'd2047, 5'h0, 11'd0});
    bus_write(win_addr(0, W_LINE), {16'hFFFF, 16'h0});
    bus_write(win_addr(0, W_EN), 32'h1);
    bus_fill(UNIT_P_WORD, 32'h0000_2000);
    lambda = real'(sh_reg[A_LAMBDA]) / 65536.0;
    mu = real'(sh_reg[A_MU]) / 65536.0;

    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < 48; c++)
        bus_mem_write(k, c, column_truth(k, c));
      for (int j = 0; j < LANES; j++)
        bus_write(lane_addr(j, L_UPDATES), 32'h0);
      bus_write(A_CTRL, (k == 0) ? 32'h11 : 32'(1 << k) | 32'h10);
      lane_data_unknown[k] = 1;

      // lane 0 serves lane k, which then sends the lines with a reference near each pixel
      words.delete();
      columns.delete();
      references.delete();
      truth_expected.delete();
      foreach (lengths[i])
        for (int c = 0; c < lengths[i]; c++) begin
          x = urange(1200, 2899);
          pixel_x[i][c] = x;
          words.push_back(pixel_word(c == 0, c == 0 && (k == 0 || i == 0), 12'(x)));
          columns.push_back(c);
          references.push_back(int'(lane_output(k, 12'(x), column_truth(k, c))) + urange(-2, 2));
          truth_expected.push_back(int'(lane_output(k, 12'(x), column_truth(k, c))));
        end
      truth_lane = k;
      truth_misses = 0;
      truth_worst = 0;
      truth_watch = 1;

      // The driver takes a pixel's reference from ref_force when it presents the pixel, so each
      // reference is set in the cycle ahead.
      core_edge();
      if (k > 0) begin
        serve_lane(k);
        for (int i = 0; i <= k; i++)
          for (int j = 1; j < LANES; j++)
            script[j].push_back(16'h0);
        repeat (k + 1)
          core_edge();
      end
      foreach (words[i])
        for (int j = 0; j < LANES; j++)
          script[j].push_back((j == k) ? words[i] : 16'h0);
      foreach (references[i]) begin
        ref_force[k][columns[i]] = references[i];
        core_edge();
      end
      wait_drain();
      truth_watch = 0;
      wait_cycles(64);
      bus_wait_status(32'h1, 4000, "engine never idle");
      if (truth_misses > 0)
        fail($sformatf("%0d corrected pixels of lane %0d lie more than %0d DN from their column's response", truth_misses, k, LINE_PIXEL_TOLERANCE));
      total = 0;
      foreach (lengths[i])
        total += lengths[i];
      bus_check(lane_addr(k, L_UPDATES), 32'(total));

      // coefficients and covariances of the touched columns
      misses = 0;
      gain_worst = 0;
      offset_worst = 0;
      cov_worst = 0.0;
      cross_worst = 0.0;
      for (int c = 0; c < 48; c++) begin
        truth = column_truth(k, c);
        bus_read(mem_addr(k, c), word);
        gain_difference = int'(word[13:0]) - int'(truth[13:0]);
        gain_difference = (gain_difference < 0) ? -gain_difference : gain_difference;
        offset_difference = int'($signed(word[26:14])) - int'($signed(truth[26:14]));
        offset_difference = (offset_difference < 0) ? -offset_difference : offset_difference;
        gain_worst = (gain_difference > gain_worst) ? gain_difference : gain_worst;
        offset_worst = (offset_difference > offset_worst) ? offset_difference : offset_worst;
        if (gain_difference > LINE_GAIN_TOLERANCE || offset_difference > LINE_OFFSET_TOLERANCE || word[31:27] != 5'h0) begin
          misses++;
          if (misses <= 8)
            $display("BENCH FAIL coef_%0d column %0d reads %h, the column's word is %h", k, c, word, truth);
        end

        bus_read(mem_addr(4 + k, c), word);
        p11 = cov_diagonal(word[10:0]);
        p22 = cov_diagonal(word[21:11]);
        p12 = cov_cross(word);
        q11 = 1.0;
        q12 = 0.0;
        q22 = 1.0;
        foreach (lengths[i])
          if (c < lengths[i])
            covariance_step(real'(pixel_x[i][c] - 2048) / 4096.0, lambda, mu, q11, q12, q22);
        deviation = (p11 - q11) / q11;
        deviation = (deviation < 0.0) ? -deviation : deviation;
        cov_worst = (deviation > cov_worst) ? deviation : cov_worst;
        deviation = (p22 - q22) / q22;
        deviation = (deviation < 0.0) ? -deviation : deviation;
        cov_worst = (deviation > cov_worst) ? deviation : cov_worst;
        if (p11 < (1.0 - COV_TOLERANCE) * q11 || p11 > (1.0 + COV_TOLERANCE) * q11
            || p22 < (1.0 - COV_TOLERANCE) * q22 || p22 > (1.0 + COV_TOLERANCE) * q22
            || (p12 - q12) * (p12 - q12) > COV_TOLERANCE * COV_TOLERANCE * q11 * q22) begin
          misses++;
          if (misses <= 8)
            $display("BENCH FAIL cov_%0d column %0d reads %h: p11 %f, p12 %f, p22 %f, expected %f, %f, %f",
                     k, c, word, p11, p12, p22, q11, q12, q22);
        end
        deviation = (p12 - q12) / $sqrt(q11 * q22);
        deviation = (deviation < 0.0) ? -deviation : deviation;
        cross_worst = (deviation > cross_worst) ? deviation : cross_worst;
        sh_coef_known[k][c] = 0;
        sh_cov_known[k][c] = 0;
      end
      $display("collisions: served short lines of lane %0d, gains within %0d and offsets within %0d steps of their columns' words, pixels within %0d DN, covariances within %0.1f%% and %0.1f%%",
               k, gain_worst, offset_worst, truth_worst, 100.0 * cov_worst, 100.0 * cross_worst);
      if (misses > 0)
        fail($sformatf("%0d words of coef_%0d and cov_%0d lie outside their bounds", misses, k, k));

      // columns that no line reaches keep their words
      bus_mem_check(k, 48);
      bus_mem_check(4 + k, 48);
      x = urange(49, COLUMNS - 1);
      bus_mem_check(k, x);
      bus_mem_check(4 + k, x);
      for (int c = 0; c < 48; c++)
        ref_force[k][c] = -1;
      lane_data_unknown[k] = 0;
      bus_write(A_CTRL, 32'h0);
    end
  endtask

  // RUN: COLLISIONS, STARVED READS OF EVERY LANE

  // With a write-back in every cycle, a read stops the updates of its lane once it has waited
  // 1,024 cycles, at the engine's intake (t+8), and the write-backs taken before reach port 0 up
  // to 33 cycles later (t+41). So it is taken 1,057 cycles later than an idle read. One cycle is
  // allowed for the sampling of the wait and one for the half-rate axi_clk that times both reads.
  // The specification bounds the wait at 1,060 cycles.
  localparam int STARVED_LOW = 1024 + 33 - 2;
  localparam int STARVED_HIGH = 1060 + 1;

  task automatic starved_read(int macro, int idle_wait, output logic [31:0] data);
    int column;
    int k;
    k = macro % 4;
    column = (gen_column[k] + COLUMNS - 40) % COLUMNS;
    read_wait = -1;
    bus_read(mem_addr(macro, column), data);
    if (read_wait < 0) begin
      fail($sformatf("starved read of %s column %0d not answered", memory_name(macro), column));
      return;
    end
    $display("collisions: starved read of %s answered %0d core cycles after its AR handshake, %0d more than an idle read (bounds %0d to %0d)",
             memory_name(macro), read_wait, read_wait - idle_wait, STARVED_LOW, STARVED_HIGH);
    if (read_wait - idle_wait < STARVED_LOW || read_wait - idle_wait > STARVED_HIGH)
      fail($sformatf("starved read of %s column %0d answered %0d core cycles later than an idle read, expected %0d to %0d",
                     memory_name(macro), column, read_wait - idle_wait, STARVED_LOW, STARVED_HIGH));
    if (macro < 4)
      check_updated_coef(k, column, data);
  endtask

  task automatic updates_go_on(int k);
    logic [31:0] first;
    logic [31:0] later;
    bus_read(lane_addr(k, L_UPDATES), first);
    wait_cycles(64);
    bus_read(lane_addr(k, L_UPDATES), later);
    if (later[15:0] <= first[15:0])
      fail($sformatf("UPDATES of lane %0d stays at %0d after a starved read", k, later[15:0]));
  endtask

  task automatic test_starved_reads();
    int idle_wait;
    logic [31:0] data;

    stop_streams();
    for (int k = 0; k < LANES; k++) begin
      bus_write(lane_addr(k, L_XC), 32'd2048);
      bus_write(lane_addr(k, L_QC), 32'h0);
    end
    bus_write(win_addr(0, W_COL), {5'h0, 11'd2047, 5'h0, 11'd0});
    bus_write(win_addr(0, W_LINE), {16'hFFFF, 16'h0});
    bus_write(win_addr(0, W_EN), 32'h1);
    bus_fill(UNIT_P_WORD, 32'h0000_2000);
    read_wait = -1;
    bus_read(mem_addr(0, 0), data);
    idle_wait = read_wait;
    $display("collisions: idle read of coef_0 answered %0d core cycles after its AR handshake", idle_wait);

    for (int k = 0; k < LANES; k++) begin
      bus_write(A_CTRL, (k == 0) ? 32'h11 : 32'(1 << k) | 32'h10);
      lane_data_unknown[k] = 1;
      core_edge();
      if (k == 0) begin
        stream_lane(0, 1);
      end else begin
        serve_lane(k);
        stream_lane(k, 1000);
      end
      wait_cycles(200);
      starved_read(k, idle_wait, data);
      updates_go_on(k);
      starved_read(4 + k, idle_wait, data);
      updates_go_on(k);
      stop_streams();
      for (int c = 0; c < COLUMNS; c++) begin
        sh_coef_known[k][c] = 0;
        sh_cov_known[k][c] = 0;
      end
    end
  endtask

  // The simulator copies a task into every place that calls it, and its conversion to C++ slows
  // down steeply as one thread grows, so the port-0 tasks above run in a thread of their own.
  bit port0_start;
  bit port0_done;

  initial begin
    port0_start = 0;
    port0_done = 0;
    wait (port0_start);
    test_served_reads();
    test_same_column_writes();
    test_short_served_lines();
    test_lane_writes();
    test_fill_streams();
    test_short_lines_every_lane();
    test_starved_reads();
    port0_done = 1;
  end

  task automatic test_port0_waits();
    port0_start = 1;
    wait (port0_done);
  endtask

  // RUN: RESET_CORE

  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] resp;
    int column;
    int offset;
    logic [31:0] old_word;

    axi_random = 1;
    random_setup(24, 0);
    for (int w = 0; w < NUM_WINDOWS; w++)
      reg_write(win_addr(w, W_LINE), urand());
    reg_write(A_LAMBDA, urand());
    reg_write(A_CTRL, 32'hF);
    for (int k = 0; k < LANES; k++) begin
      gen_gap_pm[k] = urange(0, 20);
      gen_gap_max[k] = urange(1, 40);
    end
    start_all_lanes(3, 0);

    // reset mid-line in line 1 of a die
    wait_column(0, 5);
    wait_column(0, 0);
    wait_column(0, urange(50, 450));
    pulse_core_reset(8);
    wait_cycles(3);

    // first access once the release has passed the synchroniser
    value = 32'(urange(1, 4095));
    reg_write(lane_addr(1, L_XC), value);
    reg_check(lane_addr(1, L_XC), value);
    check_settings();
    reg_check(A_STATUS, 32'h0, 32'h0FF3);
    for (int k = 0; k < LANES; k++) begin
      reg_check(lane_addr(k, L_UPDATES), 32'h0);
      reg_check(lane_addr(k, L_LINE_ERR), 32'h0);
    end
    reg_check(A_IRQ_STATUS, 32'h0, 32'h7);

    // memories are kept
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c += 37) begin
        mem_check(k, c);
        mem_check(4 + k, c);
      end

    // a long reset: core registers and memories refuse, ID answers
    pulse_core_reset_with_accesses();
    check_settings();

    // re-program and run again; outputs start at the next line start
    wait_cycles(2 * COLUMNS);
    random_setup(8, 0);
    run_write(32'hF);
    wait_cycles(3 * COLUMNS);

    // updates wait for a die start after the reset
    reg_write(win_addr(0, W_COL), {5'h0, 11'd2047, 5'h0, 11'd0});
    reg_write(win_addr(0, W_LINE), {16'hFFFF, 16'h0});
    reg_write(win_addr(0, W_EN), 32'h1);
    stop_all_lanes();
    wait_drain();
    pulse_core_reset(8);
    wait_cycles(4);
    reg_write(win_addr(0, W_COL), {5'h0, 11'd2047, 5'h0, 11'd0});
    reg_write(win_addr(0, W_LINE), {16'hFFFF, 16'h0});
    reg_write(win_addr(0, W_EN), 32'h1);
    reg_write(A_CTRL, 32'h1F);
    start_all_lanes(3, 1);
    wait_cycles(2 * COLUMNS - 40);
    reg_check(A_WB_COUNT, 32'h0);
    reg_check(A_STATUS, 32'h00F0, 32'h0FF0);
    for (int k = 0; k < LANES; k++)
      lane_data_unknown[k] = 1;
    wait_cycles(2 * COLUMNS);
    reg_read(A_WB_COUNT, data);
    if (data == 0)
      fail("no write-back after the die start that follows the core reset");
    reg_check(A_STATUS, 32'h0FF0, 32'h0FF0);
    stop_all_lanes();
    wait_drain();
    reg_write(A_CTRL, 32'hF);
    wait_engine_idle();
    for (int k = 0; k < LANES; k++) begin
      lane_data_unknown[k] = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        sh_coef_known[k][c] = 0;
        sh_cov_known[k][c] = 0;
      end
    end

    // core reset in each cycle of a bridge transfer
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < 32; c++) begin
        mem_write(4 + k, c, urand());
        mem_write(k, c, urand());
      end
    for (offset = 0; offset < 40; offset++) begin
      column = offset % 32;
      value = urand();
      old_word = sh_cov[offset % 4][column];
      fork
        begin
          wait_cycles(offset);
          pulse_core_reset(8);
        end
        begin
          if (offset % 2 == 0)
            axi_write(mem_addr(4 + offset % 4, column), value, 4'hF, resp);
          else
            axi_read(mem_addr(offset % 4, column), data, resp);
        end
      join
      if (offset % 2 == 0) begin
        wait_cycles(12);
        reg_read(mem_addr(4 + offset % 4, column), data);
        if (resp === OKAY && data !== value)
          fail($sformatf("memory write answered OKAY around a core reset, but cov_%0d column %0d reads %h, not %h", offset % 4, column, data, value));
        else if (resp === SLVERR && data !== old_word && data !== value)
          fail($sformatf("memory write refused around a core reset, and cov_%0d column %0d reads %h", offset % 4, column, data));
        else if (resp !== OKAY && resp !== SLVERR)
          fail($sformatf("memory write around a core reset: response %0d", resp));
        sh_cov[offset % 4][column] = data;
      end else if (resp === OKAY && data !== sh_coef[offset % 4][column]) begin
        fail($sformatf("memory read around a core reset: OKAY with %h, expected %h", data, sh_coef[offset % 4][column]));
      end else if (resp !== OKAY && resp !== SLVERR) begin
        fail($sformatf("memory read around a core reset: response %0d", resp));
      end
      wait_cycles(12);
      mem_check(4 + offset % 4, column);
      mem_check(offset % 4, column);
      reg_check(A_CTRL, 32'h0);
    end

    // an access in each of the first cycles after the release
    for (offset = 0; offset < 6; offset++) begin
      pulse_core_reset(8);
      wait_cycles(offset);
      value = 32'(urange(0, 4095));
      pend_begin(lane_addr(2, L_QC), value, 4'hF);
      axi_write(lane_addr(2, L_QC), value, 4'hF, resp);
      pend_on = 0;
      if (resp === OKAY)
        reg_check(lane_addr(2, L_QC), value);
      else if (resp === SLVERR)
        reg_check(lane_addr(2, L_QC), 32'h0);
      if (resp !== OKAY && !(resp === SLVERR && offset < 3))
        fail($sformatf("write %0d cycles after the core reset release: response %0d", offset, resp));
      if (resp === OKAY)
        shadow_write(lane_addr(2, L_QC), value, 4'hF);
    end

    // normal operation afterwards
    random_setup(8, 0);
    reg_write(A_CTRL, 32'hF);
    start_all_lanes(3, 0);
    wait_cycles(3 * COLUMNS);
    stop_all_lanes();
    wait_drain();
  endtask

  task automatic pulse_core_reset_with_accesses();
    logic [31:0] data;
    int column;
    core_edge();
    core_rst_n = 1'b0;
    core_fall = cycle;
    core_flush_pending = 1;
    core_up = 0;
    shadow_reset();
    lane_model_reset();
    wait_cycles(6);
    column = urange(0, 511);
    reg_check(A_ID, ID_VALUE);
    reg_read(A_CTRL, data, SLVERR);
    reg_write(lane_addr(3, L_XC), 32'h123, SLVERR);
    reg_read(mem_addr(2, column), data, SLVERR);
    reg_write(mem_addr(2, column), urand(), SLVERR);
    reg_write(mem_addr(6, column), urand(), SLVERR);
    reg_read(mem_addr(6, column), data, SLVERR);
    reg_check(A_ID, ID_VALUE);
    core_edge();
    core_rst_n = 1'b1;
    core_rise = cycle;
    wait_cycles(3);
    core_up = 1;
    mem_check(2, column);
    mem_check(6, column);
    reg_check(lane_addr(3, L_XC), 32'h0);
  endtask

  // RUN: RESET_AXI

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] resp;
    logic [15:0] address;
    int column;
    int transfer;

    axi_random = 0;
    random_setup(24, 1);
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      reg_write(win_addr(w, W_COL), urand());
      reg_write(win_addr(w, W_LINE), urand());
    end
    reg_write(A_IRQ_ENABLE, 32'h1);
    reg_write(A_CTRL, 32'h30F);
    for (int k = 0; k < LANES; k++)
      gen_pixel_mode[k] = 1;
    start_all_lanes(5, 0);
    irq_check(1'b1, "FILL done and enabled");

    // reset alone in mid-traffic, then an access in the first cycle after it
    wait_cycles(urange(100, 700));
    pulse_axi_reset(8);
    first_access_check(A_FILL_COEF);
    irq_check(1'b1, "after the AXI reset");

    // the bench holds requests through a longer reset; none may be taken before the release
    core_edge();
    axi_reset_assert();
    wait_cycles(8);
    s_axi_awaddr = A_FILL_COV;
    s_axi_wdata = 32'hDEAD_BEEF;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = A_ID;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    wait_cycles(16);
    axi_idle();
    wait_cycles(2);
    axi_reset_release();
    first_access_check(A_FILL_COV);

    // length of one transfer, then the reset at every axi cycle of a write and of a read
    reg_read(A_FILL_COV, data);
    transfer = int'((axi_response_cycle - axi_issue_cycle) / 2) + 4;
    for (int offset = 0; offset < transfer; offset++)
      for (int kind = 0; kind < 4; kind++) begin
        column = urange(0, 511);
        case (kind)
          0: address = A_FILL_COV;
          1: address = win_addr(offset % NUM_WINDOWS, W_LINE);
          2: address = mem_addr(4 + offset % 4, column);
          default: address = mem_addr(offset % 4, column);
        endcase
        old_value = (kind == 2) ? sh_cov[offset % 4][column] : (kind == 3) ? sh_coef[offset % 4][column] : sh_reg[address];
        value = urand();
        fork
          begin
            repeat (offset) axi_edge();
            core_edge();
            axi_reset_assert();
            wait_cycles(8);
            axi_reset_release();
          end
          begin
            if (kind == 3)
              axi_read(address, data, resp);
            else
              axi_write(address, value, 4'hF, resp);
          end
        join
        first_access_check(A_FILL_COEF);
        if (kind != 3) begin
          reg_read(address, data);
          if (data !== old_value && data !== value)
            fail($sformatf("AXI reset %0d axi cycles into a write of %h: reads %h, neither the old %h nor the new %h", offset, address, data, old_value, value));
          if (resp === OKAY && data !== value)
            fail($sformatf("write of %h answered OKAY before the AXI reset but not done", address));
          shadow_write(address, data, 4'hF);
        end else begin
          if (resp === OKAY && data !== old_value)
            fail($sformatf("read of %h answered OKAY with %h before the AXI reset, expected %h", address, data, old_value));
          reg_check(address, old_value);
        end
      end

    // nothing else moved
    check_settings();
    for (int k = 0; k < LANES; k++)
      for (int c = 0; c < COLUMNS; c += 29) begin
        mem_check(k, c);
        mem_check(4 + k, c);
      end
    reg_check(A_STATUS, 32'h00F0, 32'h00F3);
    stop_all_lanes();
    wait_drain();
  endtask

  // Holds a write from the first axi edge after the release until the slave takes it.
  task automatic first_access_check(logic [15:0] address);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] resp;
    value = urand();
    pend_begin(address, value, 4'hF);
    axi_write(address, value, 4'hF, resp);
    pend_on = 0;
    if (resp !== OKAY)
      fail($sformatf("first write after the AXI reset, to %h: response %0d", address, resp));
    else
      shadow_write(address, value, 4'hF);
    axi_read(address, data, resp);
    if (resp !== OKAY || data !== value)
      fail($sformatf("first read after the AXI reset, of %h: response %0d data %h, expected %h", address, resp, data, value));
  endtask

  // RUN: RESET_BOTH

  task automatic test_reset_both();
    logic [31:0] data;
    logic [1:0] resp;
    logic [15:0] address;

    axi_random = 1;
    for (int round = 0; round < 3; round++) begin
      random_setup(16, round == 1);
      for (int w = 0; w < NUM_WINDOWS; w++)
        reg_write(win_addr(w, W_COL), urand());
      reg_write(A_CEIL, urand());
      reg_write(A_IRQ_ENABLE, 32'h3);
      // in round 1 the engine updates lane 3 when the resets fall
      if (round == 1) begin
        reg_write(win_addr(0, W_COL), {5'h0, 11'd2047, 5'h0, 11'd1792});
        reg_write(win_addr(0, W_LINE), {16'hFFFF, 16'h0});
        reg_write(win_addr(0, W_EN), 32'h1);
        lane_data_unknown[3] = 1;
        for (int c = 256; c < COLUMNS; c++) begin
          sh_coef_known[3][c] = 0;
          sh_cov_known[3][c] = 0;
        end
      end
      reg_write(A_CTRL, 32'h00F | (32'(urange(0, 15)) << 8) | ((round == 1) ? 32'h10 : 32'h0));
      for (int k = 0; k < LANES; k++) begin
        gen_gap_pm[k] = urange(0, 30);
        gen_gap_max[k] = urange(1, 20);
      end
      start_all_lanes(urange(2, 4), urange(0, 1));
      wait_cycles(urange(200, 1500));

      // a register write in flight when both resets fall
      address = lane_addr(urange(0, 3), L_XC);
      data = urand();
      pend_begin(address, data, 4'hF);
      fork
        begin
          wait_cycles(urange(0, 24));
          pulse_both_resets(8);
        end
        begin
          axi_write(address, data, 4'hF, resp);
        end
      join
      pend_on = 0;
      first_access_check(A_FILL_COV);
      reg_write(A_FILL_COV, 32'h0);
      check_settings();
      check_reset_values(1);
      irq_check(1'b0, "after both resets");
      for (int k = 0; k < LANES; k++)
        for (int c = 0; c < COLUMNS; c += 41) begin
          mem_check(k, c);
          mem_check(4 + k, c);
        end

      // normal operation again
      run_write(32'hF);
      wait_cycles(2 * COLUMNS + 100);
      stop_all_lanes();
      wait_drain();
      check_line_errors();
      reg_write(A_CTRL, 32'h0);
      for (int k = 0; k < LANES; k++)
        gen_gap_pm[k] = 0;
    end
    test_reset_bypass();
  endtask

  // RUN: RESET_BOTH, TEST MODE

  // In test mode each reset pin acts at the next edge of its own clock, where the synchroniser
  // would take two more. irq shows both domains, since axi_rst_n clears it directly and
  // core_rst_n clears IRQ_STATUS behind it.
  task automatic test_reset_bypass();
    logic [31:0] old_word;
    logic [1:0] resp;
    int column;

    reg_write(A_IRQ_ENABLE, 32'h1);
    do_fill(0, urand(), 32'h0);
    irq_check(1'b1, "FILL done and enabled");
    axi_edge();
    test_mode = 1'b1;

    // memories are deselected
    column = urange(0, 511);
    old_word = sh_coef[2][column];
    axi_write(mem_addr(2, column), ~old_word, 4'hF, resp);
    if (resp !== OKAY && resp !== SLVERR)
      fail($sformatf("memory write in test mode: response %0d", resp));

    // AXI reset
    axi_edge();
    axi_reset_assert();
    axi_sample();
    if (irq !== 1'b1)
      fail("irq fell before an axi edge had taken axi_rst_n");
    axi_edge();
    axi_sample();
    if (irq !== 1'b0)
      fail("irq still high one axi edge after axi_rst_n fell in test mode");
    repeat (4) axi_edge();
    axi_reset_release();
    axi_edge();
    axi_sample();
    if (irq !== 1'b1)
      fail("irq not restored one axi edge after axi_rst_n rose in test mode");

    // core reset
    axi_edge();
    core_rst_n = 1'b0;
    core_fall = cycle;
    core_flush_pending = 1;
    core_up = 0;
    shadow_reset();
    lane_model_reset();
    axi_edge();
    axi_sample();
    if (irq !== 1'b0)
      fail("irq still high one axi edge after core_rst_n fell in test mode");
    wait_cycles(8);
    core_rst_n = 1'b1;
    core_rise = cycle;
    wait_cycles(3);
    core_up = 1;

    axi_edge();
    test_mode = 1'b0;
    first_access_check(A_FILL_COV);
    irq_check(1'b0, "IRQ_ENABLE cleared by the core reset");
    check_settings();
    mem_check(2, column);
  endtask

  // RUN: STRESS

  task automatic test_stress();
    axi_random = 1;
    random_setup(64, 1);
    reg_write(A_IRQ_ENABLE, 32'h2);
    reg_write(A_CTRL, 32'hF);
    for (int phase = 0; phase < 6; phase++) begin
      for (int k = 0; k < LANES; k++) begin
        gen_pixel_mode[k] = urange(0, 1);
        case (phase)
          0: begin gen_gap_pm[k] = 0; gen_gap_max[k] = 1; end
          1: begin gen_gap_pm[k] = 300; gen_gap_max[k] = 3; end
          2: begin gen_gap_pm[k] = 20; gen_gap_max[k] = 60; end
          3: begin gen_gap_pm[k] = 2; gen_gap_max[k] = 700; end
          default: begin gen_gap_pm[k] = urange(0, 100); gen_gap_max[k] = urange(1, 20); end
        endcase
        gen_short_pm[k] = (phase >= 4) ? urange(0, 3) : 0;
        gen_long_pm[k] = (phase >= 4) ? urange(0, 300) : 0;
        gen_die_pm[k] = (phase >= 4) ? urange(0, 2) : 0;
      end
      if (phase == 0)
        start_all_lanes(4, 0);
      // gap right after the last pixel of a line and in mid-line, every lane
      if (phase == 3) begin
        for (int k = 0; k < LANES; k++) begin
          wait_column(k, 0);
          gen_gap_left[k] = 600;
          wait_cycles(urange(20, 300));
          gen_gap_left[k] = urange(400, 700);
        end
      end
      wait_cycles(urange(2500, 3500));

      // change a pivot and a quadratic term while the lanes run
      reg_write(lane_addr(phase % LANES, L_XC), urange(0, 4095));
      reg_write(lane_addr((phase + 1) % LANES, L_QC), urand());
      if (phase == 2) begin
        // lane 2 stops for new input and runs again from its next line start
        gen_on[2] = 0;
        wait_cycles(12);
        reg_write(A_CTRL, 32'hB);
        wait_cycles(40);
        gen_on[2] = 1;
        wait_cycles(100);
        while (gen_column[2] < 60 || gen_column[2] > 450)
          core_edge();
        reg_write(A_CTRL, 32'hF);
      end
    end
    stop_all_lanes();
    wait_drain();
    check_line_errors();
    reg_check(A_STATUS, expected_status(), 32'h3FF3);
    reg_check(A_IRQ_STATUS, {30'h0, lm_line_irq, 1'b1}, 32'h7);
    irq_check(lm_line_irq, "LINE after the stress run");
  endtask

  // MAIN

  initial begin
    int seed;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    pix_data = 48'h0;
    pix_valid = 4'h0;
    pix_line_start = 4'h0;
    pix_die_start = 4'h0;
    ref_data = 48'h0;
    ref_valid = 4'h0;
    s_axi_awaddr = 16'h0;
    s_axi_awprot = 3'h0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_araddr = 16'h0;
    s_axi_arprot = 3'h0;
    axi_idle();
    errors = 0;
    check_on = 0;
    vec_on = 0;
    vec_start = 0;
    vec_length = 0;
    core_up = 0;
    core_fall = 0;
    core_rise = 0;
    core_flush_pending = 0;
    axi_epoch = 0;
    axi_random = 0;
    axi_monitor_on = 0;
    axi_in_reset = 0;
    axi_fall_edge = 0;
    axi_rise_edge = 0;
    axi_issue_cycle = 0;
    axi_response_cycle = 0;
    pend_on = 0;
    fill_pend_on = 0;
    fill_pend_coef = 0;
    axi_monitor_clear();
    stats_reset();
    watchdog_cycles = 400000;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    max_errors = 20;
    void'($value$plusargs("max_errors=%d", max_errors));
    rng = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (rng == 0)
      rng = 1;

    build_register_list();
    shadow_reset();
    lane_model_reset();
    gen_reset();
    for (int k = 0; k < LANES; k++) begin
      lane_data_unknown[k] = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        sh_coef[k][c] = 32'h0;
        sh_cov[k][c] = 32'h0;
        sh_coef_known[k][c] = 0;
        sh_cov_known[k][c] = 0;
      end
    end

    bench_start();
    case (test_name)
      "workload": run_case("workload", 1);
      "engine": begin
        run_case(test_name, 0);
        test_engine_limits();
      end
      "qualifier", "gaps", "malformed", "clip": run_case(test_name, 0);
      "regs": test_regs();
      "collisions": begin
        test_collisions();
        test_port0_waits();
      end
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "stress": test_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (pixels_pending() > 0)
      fail($sformatf("%0d expected pixels never left", pixels_pending()));
    $display("run %s: %0d core cycles, %0d corrected pixels checked, latency %0d to %0d", test_name, cycle, pixels_out, latency_min, latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL run %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
