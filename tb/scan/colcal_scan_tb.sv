// Scan shift testbench for the stitched gate-level netlist.
`timescale 1ns/1ps

module colcal_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 25ns;        // 20 MHz shift clock
  localparam int MARGIN = 64;                    // pattern bits beyond twice the longest chain
  localparam int MIN_COMPARED = 32;              // overlap needed to call a shorter or longer chain

  // PINS

  logic        core_clk;
  logic        axi_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic [47:0] pix_data;
  logic [3:0]  pix_valid;
  logic [3:0]  pix_line_start;
  logic [3:0]  pix_die_start;
  logic [47:0] ref_data;
  logic [3:0]  ref_valid;
  wire  [47:0] out_data;
  wire  [3:0]  out_valid;
  wire  [3:0]  out_line_start;
  wire  [3:0]  out_die_start;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire         irq;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  colcal dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_line_start (pix_line_start),
    .pix_die_start  (pix_die_start),
    .ref_data       (ref_data),
    .ref_valid      (ref_valid),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_line_start (out_line_start),
    .out_die_start  (out_die_start),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT CLOCKS
  // Both clocks follow one shift clock in the same process, so every flop of either domain sees
  // the same edge. +clocks=core or +clocks=axi stops the other clock, which shows that each chain
  // shifts on its own clock alone.
  logic shift_clock;
  logic core_enable;
  logic axi_enable;
  string clocks;

  initial begin
    if (!$value$plusargs("clocks=%s", clocks)) clocks = "both";
    core_enable = (clocks == "both" || clocks == "core");
    axi_enable = (clocks == "both" || clocks == "axi");
    if (!core_enable && !axi_enable) $fatal(1, "+clocks=%s is none of both, core, axi", clocks);
    shift_clock = 1'b0;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #HALF_PERIOD;
      shift_clock = ~shift_clock;
      core_clk = shift_clock & core_enable;
      axi_clk = shift_clock & axi_enable;
    end
  end

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  int shifts;
  string length_file;

  task automatic read_lengths();
    logic [31:0] words [CHAINS];
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "no +lengths= file given");
    end
    for (int c = 0; c < CHAINS; c++) words[c] = '0;
    $readmemh(length_file, words);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = int'(words[c]);
      if (length[c] < 1) begin
        $fatal(1, "chain %0d has no length in %s", c, length_file);
      end
      if (length[c] > longest) longest = length[c];
    end
    shifts = 2 * longest + MARGIN;
  endtask

  // SHIFT
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] observed [];

  task automatic shift_pattern();
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    stimulus = new[shifts];
    observed = new[shifts];
    for (int k = 0; k < shifts; k++) stimulus[k] = CHAINS'($urandom);

    @(negedge shift_clock);
    for (int k = 0; k < shifts; k++) begin
      scan_in = stimulus[k];
      @(posedge shift_clock);
      @(negedge shift_clock);
      observed[k] = scan_out;
    end
  endtask

  // CHECK
  // After edge k the last flop of a chain of length L holds the bit shifted in at edge k - L + 1.
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int k = delay; k < shifts; k++) begin
      if (observed[k][chain] !== stimulus[k - delay][chain]) count++;
    end
    return count;
  endfunction

  // A broken chain is named by the delay at which it does return the pattern, if any.
  function automatic int seen_length(int chain);
    for (int delay = 0; delay <= shifts - MIN_COMPARED; delay++) begin
      if (mismatches(chain, delay) == 0) return delay + 1;
    end
    return 0;
  endfunction

  int failures;
  logic [CHAINS-1:0] checked;

  task automatic check_chains();
    failures = 0;
    if (!$value$plusargs("check=%h", checked)) checked = '1;
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      int compared;
      int seen;
      if (!checked[c]) continue;
      compared = shifts - length[c] + 1;
      wrong = mismatches(c, length[c] - 1);
      if (wrong == 0) begin
        $display("CHAIN %0d length %0d compared %0d mismatches 0 PASS", c, length[c], compared);
      end else begin
        failures++;
        seen = seen_length(c);
        if (seen > 0)
          $display("CHAIN %0d length %0d compared %0d mismatches %0d FAIL (returns the pattern after %0d shifts)",
                   c, length[c], compared, wrong, seen);
        else
          $display("CHAIN %0d length %0d compared %0d mismatches %0d FAIL (never returns the pattern)",
                   c, length[c], compared, wrong);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_in = '0;
    pix_data = '0;
    pix_valid = '0;
    pix_line_start = '0;
    pix_die_start = '0;
    ref_data = '0;
    ref_valid = '0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    read_lengths();
    $display("SHIFTS %0d longest %0d clocks %s", shifts, longest, clocks);
    shift_pattern();
    check_chains();
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $fatal(1, "SCAN FAIL %0d chains", failures);
  end

  // Time-out
  initial begin
    #10ms;
    $fatal(1, "time-out");
  end

endmodule
