// Four-state testbench that fails on any unknown control output after reset.
`timescale 1ns/1ps

module colcal_xcheck_tb;

  localparam int LANES = 4;
  localparam int COLUMNS = 512;
  localparam int CORE_RESET_CYCLES = 8;         // minimum core_rst_n length
  localparam int AXI_RESET_CYCLES = 4;          // minimum axi_rst_n length, in axi_clk cycles
  localparam int AXI_TIMEOUT = 2000;            // axi_clk cycles for one handshake
  localparam int REPORT_LIMIT = 10;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] A_FILL = 16'h0014;
  localparam logic [15:0] A_FILL_COV = 16'h0018;
  localparam logic [15:0] A_FILL_COEF = 16'h001C;
  localparam logic [15:0] A_WB_COUNT = 16'h0038;
  localparam logic [15:0] A_WIN0_COL = 16'h0200;
  localparam logic [15:0] A_WIN0_LINE = 16'h0204;
  localparam logic [15:0] A_WIN0_EN = 16'h0208;
  localparam logic [15:0] A_COEF0 = 16'h1000;
  localparam logic [15:0] A_COV2 = 16'h4000;
  localparam logic [15:0] A_UNMAPPED = 16'h6000;
  localparam logic [31:0] ID_VALUE = 32'h434C_0001;
  localparam logic [31:0] P0_WORD = 32'h7828_0500;  // diag(1, 1)
  localparam logic [31:0] UNITY_COEF = 32'h0000_2000;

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

  // CLOCKS
  // axi_clk rises on every second core_clk rising edge, as from one source.
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #6.25;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #6.25;
      core_clk = 1'b0;
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  // Every core cycle is checked at its falling edge, which also sees each axi_clk cycle twice.
  bit checking;
  int checked_cycles;
  int unknown_cycles;
  int reported;
  int valid_cycles [LANES];
  int axi_responses;
  int irq_cycles;

  function automatic bit unknown(string name, logic [3:0] value, int width);
    string text;
    if (!$isunknown(value)) return 1'b0;
    text = $sformatf("%b", value);
    text = text.substr(4 - width, 3);
    if (reported < REPORT_LIMIT) begin
      $display("UNKNOWN %s = %s at %t, cycle %0d after reset", name, text, $realtime, checked_cycles);
    end
    reported++;
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      bit bad;
      bad = 1'b0;
      bad |= unknown("out_valid", out_valid, $bits(out_valid));
      bad |= unknown("out_line_start", out_line_start, $bits(out_line_start));
      bad |= unknown("out_die_start", out_die_start, $bits(out_die_start));
      bad |= unknown("s_axi_awready", s_axi_awready, $bits(s_axi_awready));
      bad |= unknown("s_axi_wready", s_axi_wready, $bits(s_axi_wready));
      bad |= unknown("s_axi_bvalid", s_axi_bvalid, $bits(s_axi_bvalid));
      bad |= unknown("s_axi_arready", s_axi_arready, $bits(s_axi_arready));
      bad |= unknown("s_axi_rvalid", s_axi_rvalid, $bits(s_axi_rvalid));
      bad |= unknown("irq", irq, $bits(irq));
      if (bad) unknown_cycles++;
      for (int k = 0; k < LANES; k++) begin
        if (out_valid[k] === 1'b1) valid_cycles[k]++;
      end
      if (irq === 1'b1) irq_cycles++;
      checked_cycles++;
    end
  end

  // AXI MASTER
  // Inputs change at the falling edge of axi_clk and handshakes are sampled at the rising edge.
  int failures;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] resp);
    bit address_done;
    bit data_done;
    int cycles;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      @(negedge axi_clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      cycles++;
      if (cycles > AXI_TIMEOUT) $fatal(1, "write of 0x%04h not taken", address);
    end
    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
      if (cycles > AXI_TIMEOUT) $fatal(1, "write of 0x%04h not answered", address);
    end while (s_axi_bvalid !== 1'b1);
    resp = s_axi_bresp;
    axi_responses++;
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    int cycles;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
      if (cycles > AXI_TIMEOUT) $fatal(1, "read of 0x%04h not taken", address);
    end while (s_axi_arready !== 1'b1);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
      if (cycles > AXI_TIMEOUT) $fatal(1, "read of 0x%04h not answered", address);
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    axi_responses++;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (resp !== want) begin
      $display("ERROR write of 0x%04h answered %b, expected %b", address, resp, want);
      failures++;
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [1:0] want, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== want) begin
      $display("ERROR read of 0x%04h answered %b, expected %b", address, resp, want);
      failures++;
    end
  endtask

  // PIXEL SOURCE
  // Each lane sends full lines with gaps, a short line now and then, and a reference pixel with
  // most outputs. Line and die starts come from the source, never from the DUT.
  bit streaming;
  logic [LANES-1:0] new_die;
  int column [LANES];

  always @(negedge core_clk) begin
    for (int k = 0; k < LANES; k++) begin
      bit send;
      send = streaming && ($urandom % 8 != 0);
      pix_valid[k] = send;
      pix_line_start[k] = 1'b0;
      pix_die_start[k] = 1'b0;
      pix_data[12*k +: 12] = 12'($urandom);
      ref_valid[k] = ($urandom % 4 != 0);
      ref_data[12*k +: 12] = 12'($urandom);
      if (send) begin
        if (column[k] == 0) begin
          pix_line_start[k] = 1'b1;
          pix_die_start[k] = new_die[k];
          new_die[k] = 1'b0;
        end
        if (column[k] == COLUMNS - 1 || ($urandom % 600 == 0)) begin
          column[k] = 0;
        end else begin
          column[k]++;
        end
      end
    end
  end

  task automatic phase(string name);
    $display("PHASE %s from cycle %0d", name, checked_cycles);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // SEQUENCE
  logic [31:0] value;
  int wait_cycles;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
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
    streaming = 1'b0;
    new_die = '1;
    for (int k = 0; k < LANES; k++) column[k] = 0;

    // Both resets at their minimum lengths, 8 core_clk and 4 axi_clk cycles
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;

    // Registers, an unmapped address and a memory that holds no data yet
    phase("registers");
    read_expect(A_ID, 2'b00, value);
    if (value !== ID_VALUE) begin
      $display("ERROR ID reads %h", value);
      failures++;
    end
    write_expect(A_IRQ_ENABLE, 32'h1, 2'b00);
    write_expect(A_WIN0_COL, {16'd63, 16'd0}, 2'b00);
    write_expect(A_WIN0_LINE, {16'hFFFF, 16'd0}, 2'b00);
    write_expect(A_WIN0_EN, 32'h1, 2'b00);
    read_expect(A_UNMAPPED, 2'b11, value);
    read_expect(A_COEF0 + 16'h0040, 2'b00, value);

    // Lanes run on coefficients that were never written
    phase("lanes");
    write_expect(A_CTRL, 32'h0000_000F, 2'b00);
    streaming = 1'b1;
    wait_core(200);

    // Fill of both memories while the lanes keep reading
    phase("fill");
    write_expect(A_FILL_COV, P0_WORD, 2'b00);
    write_expect(A_FILL_COEF, UNITY_COEF, 2'b00);
    write_expect(A_IRQ_STATUS, 32'h7, 2'b00);
    write_expect(A_FILL, 32'h3, 2'b00);
    wait_cycles = 0;
    while (irq !== 1'b1) begin
      @(posedge core_clk);
      wait_cycles++;
      if (wait_cycles > 4 * COLUMNS) $fatal(1, "fill did not finish");
    end
    write_expect(A_IRQ_STATUS, 32'h7, 2'b00);
    write_expect(A_IRQ_ENABLE, 32'h3, 2'b00);

    // Updates from the next die start, with AXI reads beside them
    phase("updates");
    write_expect(A_CTRL, 32'h0000_001F, 2'b00);
    new_die = '1;
    for (int k = 0; k < LANES; k++) column[k] = 0;
    repeat (4) begin
      wait_core(50);
      read_expect(A_STATUS, 2'b00, value);
      read_expect(A_COV2 + 16'h0010, 2'b00, value);
    end
    read_expect(A_WB_COUNT, 2'b00, value);
    $display("write-backs %0d", value);
    if ($isunknown(value) || value == 0) begin
      $display("ERROR the engine wrote nothing back, so its control was never checked busy");
      failures++;
    end
    phase("drain");
    streaming = 1'b0;
    wait_core(40);
    checking = 1'b0;

    // RESULT
    $display("checked %0d core cycles, out_valid cycles %0d %0d %0d %0d, %0d AXI responses, irq high %0d cycles",
             checked_cycles, valid_cycles[0], valid_cycles[1], valid_cycles[2], valid_cycles[3],
             axi_responses, irq_cycles);
    for (int k = 0; k < LANES; k++) begin
      if (valid_cycles[k] == 0) begin
        $display("ERROR lane %0d gave no output, so its flags were never checked high", k);
        failures++;
      end
    end
    if (unknown_cycles > 0) begin
      $display("%0d cycles with an unknown control output", unknown_cycles);
      failures++;
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $fatal(1, "XCHECK FAIL");
  end

  // Time-out
  initial begin
    #2ms;
    $fatal(1, "time-out");
  end

endmodule
