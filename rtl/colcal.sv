// Column calibration and correction block for a four-tap TDI sensor.
module colcal #(
  parameter int NUM_WINDOWS = 4
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  // PIXEL INGRESS
  input  logic [47:0] pix_data,
  input  logic [3:0]  pix_valid,
  input  logic [3:0]  pix_line_start,
  input  logic [3:0]  pix_die_start,

  // DIFFERENCING LINK
  input  logic [47:0] ref_data,
  input  logic [3:0]  ref_valid,
  output logic [47:0] out_data,
  output logic [3:0]  out_valid,
  output logic [3:0]  out_line_start,
  output logic [3:0]  out_die_start,

  // AXI4-LITE SLAVE
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // TEST CONTROL
  // Every clock gate, instantiated or inferred, takes its test pin from this net.
  (* keep *) logic gate_test_en;

  assign gate_test_en = scan_en | test_mode;

  // Chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // RESETS
  logic core_rst;                        // active low, synchronous to core_clk
  logic axi_rst;                         // active low, synchronous to axi_clk

  colcal_rstsync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst)
  );

  colcal_rstsync u_axi_rst (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n     (axi_rst)
  );

  // SETTINGS
  logic [3:0]                run;
  logic                      upd_en;
  logic [3:0]                ofs_only;
  logic [47:0]               xc;
  logic [47:0]               qc;
  logic [55:0]               gmin;
  logic [55:0]               gmax;
  logic [51:0]               omin;
  logic [51:0]               omax;
  logic [16:0]               lambda;
  logic [16:0]               mu;
  logic [10:0]               ceil_p11;
  logic [10:0]               ceil_p22;
  logic [NUM_WINDOWS*11-1:0] win_col_lo;
  logic [NUM_WINDOWS*11-1:0] win_col_hi;
  logic [NUM_WINDOWS*16-1:0] win_line_lo;
  logic [NUM_WINDOWS*16-1:0] win_line_hi;
  logic [NUM_WINDOWS-1:0]    win_en;
  logic                      fill_busy;

  // STATUS AND EVENTS
  logic [3:0]  status_running;
  logic [3:0]  status_armed;
  logic [1:0]  served_lane;
  logic        engine_busy;
  logic        wb_any;
  logic [3:0]  inc_update;
  logic [3:0]  inc_clip;
  logic [3:0]  inc_sclamp;
  logic [3:0]  inc_ceil;
  logic [3:0]  inc_hold;
  logic [3:0]  inc_gsat;
  logic [3:0]  inc_osat;
  logic [3:0]  inc_short;
  logic [3:0]  inc_long;
  logic [3:0]  inc_die;

  // LANE SIGNALS
  logic [3:0]   coef_rd_en_next;
  logic [35:0]  coef_rd_addr_next;
  logic [127:0] coef_rd_data;
  logic [43:0]  die_column;
  logic [63:0]  line;
  logic [3:0]   qualified;
  logic         lane0_start_valid;
  logic         lane0_line_start;
  logic         lane0_die_start;
  logic [3:0]   early_valid;
  logic [35:0]  early_column;
  logic [3:0]   lane_valid;
  logic [3:0]   lane_armed;
  logic [3:0]   lane_qualified;
  logic [3:0]   lane_clip;
  logic [35:0]  lane_column;
  logic [47:0]  lane_x;
  logic [83:0]  lane_sum;
  logic [127:0] lane_coef;

  // ENGINE SIGNALS
  logic [3:0]   cov_rd_en;
  logic [35:0]  cov_rd_addr;
  logic [127:0] cov_data;
  logic [3:0]   wb_valid;
  logic [8:0]   wb_addr;
  logic [31:0]  wb_coef;
  logic [31:0]  wb_cov;

  // MEMORY ACCESS AND FILL
  logic [3:0]   acc_valid;
  logic         acc_write;
  logic         acc_cov;
  logic [8:0]   acc_addr;
  logic [31:0]  acc_wdata;
  logic [3:0]   acc_wstrb;
  logic [3:0]   acc_done;
  logic [127:0] acc_rdata;
  logic [3:0]   acc_starved;
  logic [3:0]   coef_rd_keep_next;
  logic [3:0]   coef_rd_forward_next;
  logic [3:0]   cov_rd_keep_next;
  logic [3:0]   cov_rd_forward_next;
  logic         fill_valid;
  logic [8:0]   fill_addr;
  logic         fill_coef;
  logic [31:0]  fill_cov_word;
  logic [31:0]  fill_coef_word;
  logic [3:0]   fill_hold;

  // PORT-0 PINS
  logic [3:0]   coef_csb;
  logic [3:0]   coef_web;
  logic [15:0]  coef_wmask;
  logic [35:0]  coef_addr;
  logic [127:0] coef_din;
  logic [127:0] coef_dout;
  logic [3:0]   cov_csb;
  logic [3:0]   cov_web;
  logic [15:0]  cov_wmask;
  logic [35:0]  cov_addr;
  logic [127:0] cov_din;
  logic [127:0] cov_dout;

  // BRIDGE
  logic        br_req;
  logic        br_write;
  logic [15:2] br_addr;
  logic [31:0] br_wdata;
  logic [3:0]  br_wstrb;
  logic        br_ack;
  logic [31:0] br_rdata;
  logic [1:0]  br_resp;
  logic        core_in_reset;
  logic        irq_pending;

  // LANES

  colcal_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .test_enable       (gate_test_en),
    .pix_data          (pix_data[11:0]),
    .pix_valid         (pix_valid[0]),
    .pix_line_start    (pix_line_start[0]),
    .pix_die_start     (pix_die_start[0]),
    .out_data          (out_data[11:0]),
    .out_valid         (out_valid[0]),
    .out_line_start    (out_line_start[0]),
    .out_die_start     (out_die_start[0]),
    .run               (run[0]),
    .xc                (xc[11:0]),
    .qc                (qc[11:0]),
    .running           (status_running[0]),
    .armed             (status_armed[0]),
    .inc_short         (inc_short[0]),
    .inc_long          (inc_long[0]),
    .inc_die           (inc_die[0]),
    .coef_rd_en_next   (coef_rd_en_next[0]),
    .coef_rd_addr_next (coef_rd_addr_next[8:0]),
    .coef_rd_data      (coef_rd_data[31:0]),
    .die_column        (die_column[10:0]),
    .line              (line[15:0]),
    .qualified         (qualified[0]),
    .start_valid       (lane0_start_valid),
    .start_line        (lane0_line_start),
    .start_die         (lane0_die_start),
    .early_valid       (early_valid[0]),
    .early_column      (early_column[8:0]),
    .lane_valid        (lane_valid[0]),
    .lane_armed        (lane_armed[0]),
    .lane_qualified    (lane_qualified[0]),
    .lane_clip         (lane_clip[0]),
    .lane_column       (lane_column[8:0]),
    .lane_x            (lane_x[11:0]),
    .lane_sum          (lane_sum[20:0]),
    .lane_coef         (lane_coef[31:0])
  );

  colcal_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .test_enable       (gate_test_en),
    .pix_data          (pix_data[23:12]),
    .pix_valid         (pix_valid[1]),
    .pix_line_start    (pix_line_start[1]),
    .pix_die_start     (pix_die_start[1]),
    .out_data          (out_data[23:12]),
    .out_valid         (out_valid[1]),
    .out_line_start    (out_line_start[1]),
    .out_die_start     (out_die_start[1]),
    .run               (run[1]),
    .xc                (xc[23:12]),
    .qc                (qc[23:12]),
    .running           (status_running[1]),
    .armed             (status_armed[1]),
    .inc_short         (inc_short[1]),
    .inc_long          (inc_long[1]),
    .inc_die           (inc_die[1]),
    .coef_rd_en_next   (coef_rd_en_next[1]),
    .coef_rd_addr_next (coef_rd_addr_next[17:9]),
    .coef_rd_data      (coef_rd_data[63:32]),
    .die_column        (die_column[21:11]),
    .line              (line[31:16]),
    .qualified         (qualified[1]),
    .start_valid       (),
    .start_line        (),
    .start_die         (),
    .early_valid       (early_valid[1]),
    .early_column      (early_column[17:9]),
    .lane_valid        (lane_valid[1]),
    .lane_armed        (lane_armed[1]),
    .lane_qualified    (lane_qualified[1]),
    .lane_clip         (lane_clip[1]),
    .lane_column       (lane_column[17:9]),
    .lane_x            (lane_x[23:12]),
    .lane_sum          (lane_sum[41:21]),
    .lane_coef         (lane_coef[63:32])
  );

  colcal_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .test_enable       (gate_test_en),
    .pix_data          (pix_data[35:24]),
    .pix_valid         (pix_valid[2]),
    .pix_line_start    (pix_line_start[2]),
    .pix_die_start     (pix_die_start[2]),
    .out_data          (out_data[35:24]),
    .out_valid         (out_valid[2]),
    .out_line_start    (out_line_start[2]),
    .out_die_start     (out_die_start[2]),
    .run               (run[2]),
    .xc                (xc[35:24]),
    .qc                (qc[35:24]),
    .running           (status_running[2]),
    .armed             (status_armed[2]),
    .inc_short         (inc_short[2]),
    .inc_long          (inc_long[2]),
    .inc_die           (inc_die[2]),
    .coef_rd_en_next   (coef_rd_en_next[2]),
    .coef_rd_addr_next (coef_rd_addr_next[26:18]),
    .coef_rd_data      (coef_rd_data[95:64]),
    .die_column        (die_column[32:22]),
    .line              (line[47:32]),
    .qualified         (qualified[2]),
    .start_valid       (),
    .start_line        (),
    .start_die         (),
    .early_valid       (early_valid[2]),
    .early_column      (early_column[26:18]),
    .lane_valid        (lane_valid[2]),
    .lane_armed        (lane_armed[2]),
    .lane_qualified    (lane_qualified[2]),
    .lane_clip         (lane_clip[2]),
    .lane_column       (lane_column[26:18]),
    .lane_x            (lane_x[35:24]),
    .lane_sum          (lane_sum[62:42]),
    .lane_coef         (lane_coef[95:64])
  );

  colcal_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .test_enable       (gate_test_en),
    .pix_data          (pix_data[47:36]),
    .pix_valid         (pix_valid[3]),
    .pix_line_start    (pix_line_start[3]),
    .pix_die_start     (pix_die_start[3]),
    .out_data          (out_data[47:36]),
    .out_valid         (out_valid[3]),
    .out_line_start    (out_line_start[3]),
    .out_die_start     (out_die_start[3]),
    .run               (run[3]),
    .xc                (xc[47:36]),
    .qc                (qc[47:36]),
    .running           (status_running[3]),
    .armed             (status_armed[3]),
    .inc_short         (inc_short[3]),
    .inc_long          (inc_long[3]),
    .inc_die           (inc_die[3]),
    .coef_rd_en_next   (coef_rd_en_next[3]),
    .coef_rd_addr_next (coef_rd_addr_next[35:27]),
    .coef_rd_data      (coef_rd_data[127:96]),
    .die_column        (die_column[43:33]),
    .line              (line[63:48]),
    .qualified         (qualified[3]),
    .start_valid       (),
    .start_line        (),
    .start_die         (),
    .early_valid       (early_valid[3]),
    .early_column      (early_column[35:27]),
    .lane_valid        (lane_valid[3]),
    .lane_armed        (lane_armed[3]),
    .lane_qualified    (lane_qualified[3]),
    .lane_clip         (lane_clip[3]),
    .lane_column       (lane_column[35:27]),
    .lane_x            (lane_x[47:36]),
    .lane_sum          (lane_sum[83:63]),
    .lane_coef         (lane_coef[127:96])
  );

  // PORT-0 ARBITERS

  colcal_memport u_memport0 (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .wb_valid          (wb_valid[0]),
    .wb_addr           (wb_addr),
    .wb_coef           (wb_coef),
    .wb_cov            (wb_cov),
    .acc_valid         (acc_valid[0]),
    .acc_write         (acc_write),
    .acc_cov           (acc_cov),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_wstrb         (acc_wstrb),
    .acc_done          (acc_done[0]),
    .acc_rdata         (acc_rdata[31:0]),
    .acc_starved       (acc_starved[0]),
    .fill_valid        (fill_valid),
    .fill_addr         (fill_addr),
    .fill_coef         (fill_coef),
    .fill_cov_word     (fill_cov_word),
    .fill_coef_word    (fill_coef_word),
    .fill_hold         (fill_hold[0]),
    .coef_rd_en_next   (coef_rd_en_next[0]),
    .coef_rd_addr_next (coef_rd_addr_next[8:0]),
    .cov_rd_en_next    (cov_rd_en[0]),
    .cov_rd_addr_next  (cov_rd_addr[8:0]),
    .coef_rd_keep_next    (coef_rd_keep_next[0]),
    .coef_rd_forward_next (coef_rd_forward_next[0]),
    .cov_rd_keep_next     (cov_rd_keep_next[0]),
    .cov_rd_forward_next  (cov_rd_forward_next[0]),
    .coef_csb          (coef_csb[0]),
    .coef_web          (coef_web[0]),
    .coef_wmask        (coef_wmask[3:0]),
    .coef_addr         (coef_addr[8:0]),
    .coef_din          (coef_din[31:0]),
    .coef_dout         (coef_dout[31:0]),
    .cov_csb           (cov_csb[0]),
    .cov_web           (cov_web[0]),
    .cov_wmask         (cov_wmask[3:0]),
    .cov_addr          (cov_addr[8:0]),
    .cov_din           (cov_din[31:0]),
    .cov_dout          (cov_dout[31:0])
  );

  colcal_memport u_memport1 (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .wb_valid          (wb_valid[1]),
    .wb_addr           (wb_addr),
    .wb_coef           (wb_coef),
    .wb_cov            (wb_cov),
    .acc_valid         (acc_valid[1]),
    .acc_write         (acc_write),
    .acc_cov           (acc_cov),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_wstrb         (acc_wstrb),
    .acc_done          (acc_done[1]),
    .acc_rdata         (acc_rdata[63:32]),
    .acc_starved       (acc_starved[1]),
    .fill_valid        (fill_valid),
    .fill_addr         (fill_addr),
    .fill_coef         (fill_coef),
    .fill_cov_word     (fill_cov_word),
    .fill_coef_word    (fill_coef_word),
    .fill_hold         (fill_hold[1]),
    .coef_rd_en_next   (coef_rd_en_next[1]),
    .coef_rd_addr_next (coef_rd_addr_next[17:9]),
    .cov_rd_en_next    (cov_rd_en[1]),
    .cov_rd_addr_next  (cov_rd_addr[17:9]),
    .coef_rd_keep_next    (coef_rd_keep_next[1]),
    .coef_rd_forward_next (coef_rd_forward_next[1]),
    .cov_rd_keep_next     (cov_rd_keep_next[1]),
    .cov_rd_forward_next  (cov_rd_forward_next[1]),
    .coef_csb          (coef_csb[1]),
    .coef_web          (coef_web[1]),
    .coef_wmask        (coef_wmask[7:4]),
    .coef_addr         (coef_addr[17:9]),
    .coef_din          (coef_din[63:32]),
    .coef_dout         (coef_dout[63:32]),
    .cov_csb           (cov_csb[1]),
    .cov_web           (cov_web[1]),
    .cov_wmask         (cov_wmask[7:4]),
    .cov_addr          (cov_addr[17:9]),
    .cov_din           (cov_din[63:32]),
    .cov_dout          (cov_dout[63:32])
  );

  colcal_memport u_memport2 (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .wb_valid          (wb_valid[2]),
    .wb_addr           (wb_addr),
    .wb_coef           (wb_coef),
    .wb_cov            (wb_cov),
    .acc_valid         (acc_valid[2]),
    .acc_write         (acc_write),
    .acc_cov           (acc_cov),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_wstrb         (acc_wstrb),
    .acc_done          (acc_done[2]),
    .acc_rdata         (acc_rdata[95:64]),
    .acc_starved       (acc_starved[2]),
    .fill_valid        (fill_valid),
    .fill_addr         (fill_addr),
    .fill_coef         (fill_coef),
    .fill_cov_word     (fill_cov_word),
    .fill_coef_word    (fill_coef_word),
    .fill_hold         (fill_hold[2]),
    .coef_rd_en_next   (coef_rd_en_next[2]),
    .coef_rd_addr_next (coef_rd_addr_next[26:18]),
    .cov_rd_en_next    (cov_rd_en[2]),
    .cov_rd_addr_next  (cov_rd_addr[26:18]),
    .coef_rd_keep_next    (coef_rd_keep_next[2]),
    .coef_rd_forward_next (coef_rd_forward_next[2]),
    .cov_rd_keep_next     (cov_rd_keep_next[2]),
    .cov_rd_forward_next  (cov_rd_forward_next[2]),
    .coef_csb          (coef_csb[2]),
    .coef_web          (coef_web[2]),
    .coef_wmask        (coef_wmask[11:8]),
    .coef_addr         (coef_addr[26:18]),
    .coef_din          (coef_din[95:64]),
    .coef_dout         (coef_dout[95:64]),
    .cov_csb           (cov_csb[2]),
    .cov_web           (cov_web[2]),
    .cov_wmask         (cov_wmask[11:8]),
    .cov_addr          (cov_addr[26:18]),
    .cov_din           (cov_din[95:64]),
    .cov_dout          (cov_dout[95:64])
  );

  colcal_memport u_memport3 (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .wb_valid          (wb_valid[3]),
    .wb_addr           (wb_addr),
    .wb_coef           (wb_coef),
    .wb_cov            (wb_cov),
    .acc_valid         (acc_valid[3]),
    .acc_write         (acc_write),
    .acc_cov           (acc_cov),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_wstrb         (acc_wstrb),
    .acc_done          (acc_done[3]),
    .acc_rdata         (acc_rdata[127:96]),
    .acc_starved       (acc_starved[3]),
    .fill_valid        (fill_valid),
    .fill_addr         (fill_addr),
    .fill_coef         (fill_coef),
    .fill_cov_word     (fill_cov_word),
    .fill_coef_word    (fill_coef_word),
    .fill_hold         (fill_hold[3]),
    .coef_rd_en_next   (coef_rd_en_next[3]),
    .coef_rd_addr_next (coef_rd_addr_next[35:27]),
    .cov_rd_en_next    (cov_rd_en[3]),
    .cov_rd_addr_next  (cov_rd_addr[35:27]),
    .coef_rd_keep_next    (coef_rd_keep_next[3]),
    .coef_rd_forward_next (coef_rd_forward_next[3]),
    .cov_rd_keep_next     (cov_rd_keep_next[3]),
    .cov_rd_forward_next  (cov_rd_forward_next[3]),
    .coef_csb          (coef_csb[3]),
    .coef_web          (coef_web[3]),
    .coef_wmask        (coef_wmask[15:12]),
    .coef_addr         (coef_addr[35:27]),
    .coef_din          (coef_din[127:96]),
    .coef_dout         (coef_dout[127:96]),
    .cov_csb           (cov_csb[3]),
    .cov_web           (cov_web[3]),
    .cov_wmask         (cov_wmask[15:12]),
    .cov_addr          (cov_addr[35:27]),
    .cov_din           (cov_din[127:96]),
    .cov_dout          (cov_dout[127:96])
  );

  // MEMORIES

  colcal_sram u_coef0 (
    .clk          (core_clk),
    .rst_n        (core_rst),
    .test_mode    (test_mode),
    .rd_en_next   (coef_rd_en_next[0]),
    .rd_addr_next (coef_rd_addr_next[8:0]),
    .rd_keep_next    (coef_rd_keep_next[0]),
    .rd_forward_next (coef_rd_forward_next[0]),
    .rd_data      (coef_rd_data[31:0]),
    .p0_csb       (coef_csb[0]),
    .p0_web       (coef_web[0]),
    .p0_wmask     (coef_wmask[3:0]),
    .p0_addr      (coef_addr[8:0]),
    .p0_din       (coef_din[31:0]),
    .p0_dout      (coef_dout[31:0])
  );

  colcal_sram u_coef1 (
    .clk          (core_clk),
    .rst_n        (core_rst),
    .test_mode    (test_mode),
    .rd_en_next   (coef_rd_en_next[1]),
    .rd_addr_next (coef_rd_addr_next[17:9]),
    .rd_keep_next    (coef_rd_keep_next[1]),
    .rd_forward_next (coef_rd_forward_next[1]),
    .rd_data      (coef_rd_data[63:32]),
    .p0_csb       (coef_csb[1]),
    .p0_web       (coef_web[1]),
    .p0_wmask     (coef_wmask[7:4]),
    .p0_addr      (coef_addr[17:9]),
    .p0_din       (coef_din[63:32]),
    .p0_dout      (coef_dout[63:32])
  );

  colcal_sram u_coef2 (
    .clk          (core_clk),
    .rst_n        (core_rst),
    .test_mode    (test_mode),
    .rd_en_next   (coef_rd_en_next[2]),
    .rd_addr_next (coef_rd_addr_next[26:18]),
    .rd_keep_next    (coef_rd_keep_next[2]),
    .rd_forward_next (coef_rd_forward_next[2]),
    .rd_data      (coef_rd_data[95:64]),
    .p0_csb       (coef_csb[2]),
    .p0_web       (coef_web[2]),
    .p0_wmask     (coef_wmask[11:8]),
    .p0_addr      (coef_addr[26:18]),
    .p0_din       (coef_din[95:64]),
    .p0_dout      (coef_dout[95:64])
  );

  colcal_sram u_coef3 (
    .clk          (core_clk),
    .rst_n        (core_rst),
    .test_mode    (test_mode),
    .rd_en_next   (coef_rd_en_next[3]),
    .rd_addr_next (coef_rd_addr_next[35:27]),
    .rd_keep_next    (coef_rd_keep_next[3]),
    .rd_forward_next (coef_rd_forward_next[3]),
    .rd_data      (coef_rd_data[127:96]),
    .p0_csb       (coef_csb[3]),
    .p0_web       (coef_web[3]),
    .p0_wmask     (coef_wmask[15:12]),
    .p0_addr      (coef_addr[35:27]),
    .p0_din       (coef_din[127:96]),
    .p0_dout      (coef_dout[127:96])
  );

  colcal_sram u_cov0 (
    .clk          (core_clk),
    .rst_n        (core_rst),
    .test_mode    (test_mode),
    .rd_en_next   (cov_rd_en[0]),
    .rd_addr_next (cov_rd_addr[8:0]),
    .rd_keep_next    (cov_rd_keep_next[0]),
    .rd_forward_next (cov_rd_forward_next[0]),
    .rd_data      (cov_data[31:0]),
    .p0_csb       (cov_csb[0]),
    .p0_web       (cov_web[0]),
    .p0_wmask     (cov_wmask[3:0]),
    .p0_addr      (cov_addr[8:0]),
    .p0_din       (cov_din[31:0]),
    .p0_dout      (cov_dout[31:0])
  );

  colcal_sram u_cov1 (
    .clk          (core_clk),
    .rst_n        (core_rst),
    .test_mode    (test_mode),
    .rd_en_next   (cov_rd_en[1]),
    .rd_addr_next (cov_rd_addr[17:9]),
    .rd_keep_next    (cov_rd_keep_next[1]),
    .rd_forward_next (cov_rd_forward_next[1]),
    .rd_data      (cov_data[63:32]),
    .p0_csb       (cov_csb[1]),
    .p0_web       (cov_web[1]),
    .p0_wmask     (cov_wmask[7:4]),
    .p0_addr      (cov_addr[17:9]),
    .p0_din       (cov_din[63:32]),
    .p0_dout      (cov_dout[63:32])
  );

  colcal_sram u_cov2 (
    .clk          (core_clk),
    .rst_n        (core_rst),
    .test_mode    (test_mode),
    .rd_en_next   (cov_rd_en[2]),
    .rd_addr_next (cov_rd_addr[26:18]),
    .rd_keep_next    (cov_rd_keep_next[2]),
    .rd_forward_next (cov_rd_forward_next[2]),
    .rd_data      (cov_data[95:64]),
    .p0_csb       (cov_csb[2]),
    .p0_web       (cov_web[2]),
    .p0_wmask     (cov_wmask[11:8]),
    .p0_addr      (cov_addr[26:18]),
    .p0_din       (cov_din[95:64]),
    .p0_dout      (cov_dout[95:64])
  );

  colcal_sram u_cov3 (
    .clk          (core_clk),
    .rst_n        (core_rst),
    .test_mode    (test_mode),
    .rd_en_next   (cov_rd_en[3]),
    .rd_addr_next (cov_rd_addr[35:27]),
    .rd_keep_next    (cov_rd_keep_next[3]),
    .rd_forward_next (cov_rd_forward_next[3]),
    .rd_data      (cov_data[127:96]),
    .p0_csb       (cov_csb[3]),
    .p0_web       (cov_web[3]),
    .p0_wmask     (cov_wmask[15:12]),
    .p0_addr      (cov_addr[35:27]),
    .p0_din       (cov_din[127:96]),
    .p0_dout      (cov_dout[127:96])
  );

  // QUALIFIER
  colcal_qualifier #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_qual (
    .clk         (core_clk),
    .die_column  (die_column),
    .line        (line),
    .win_col_lo  (win_col_lo),
    .win_col_hi  (win_col_hi),
    .win_line_lo (win_line_lo),
    .win_line_hi (win_line_hi),
    .win_en      (win_en),
    .qualified   (qualified)
  );

  // UPDATE ENGINE
  colcal_engine u_engine (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .test_enable       (gate_test_en),
    .lane0_start_valid (lane0_start_valid),
    .lane0_line_start  (lane0_line_start),
    .lane0_die_start   (lane0_die_start),
    .early_valid       (early_valid),
    .early_column      (early_column),
    .cov_rd_en         (cov_rd_en),
    .cov_rd_addr       (cov_rd_addr),
    .cov_data          (cov_data),
    .lane_valid        (lane_valid),
    .lane_armed        (lane_armed & ~acc_starved),
    .lane_qualified    (lane_qualified),
    .lane_clip         (lane_clip),
    .lane_column       (lane_column),
    .lane_x            (lane_x),
    .lane_sum          (lane_sum),
    .lane_coef         (lane_coef),
    .ref_data          (ref_data),
    .ref_valid         (ref_valid),
    .upd_en            (upd_en),
    .fill_busy         (fill_busy),
    .ofs_only          (ofs_only),
    .xc                (xc),
    .gmin              (gmin),
    .gmax              (gmax),
    .omin              (omin),
    .omax              (omax),
    .lambda            (lambda),
    .mu                (mu),
    .ceil_p11          (ceil_p11),
    .ceil_p22          (ceil_p22),
    .wb_valid          (wb_valid),
    .wb_addr           (wb_addr),
    .wb_coef           (wb_coef),
    .wb_cov            (wb_cov),
    .wb_any            (wb_any),
    .engine_busy       (engine_busy),
    .served_lane       (served_lane),
    .inc_update        (inc_update),
    .inc_clip          (inc_clip),
    .inc_sclamp        (inc_sclamp),
    .inc_ceil          (inc_ceil),
    .inc_hold          (inc_hold),
    .inc_gsat          (inc_gsat),
    .inc_osat          (inc_osat)
  );

  // SETTINGS, STATUS AND FILL
  colcal_regs #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst),
    .br_req         (br_req),
    .br_write       (br_write),
    .br_addr        (br_addr),
    .br_wdata       (br_wdata),
    .br_wstrb       (br_wstrb),
    .br_ack         (br_ack),
    .br_rdata       (br_rdata),
    .br_resp        (br_resp),
    .core_in_reset  (core_in_reset),
    .irq_pending    (irq_pending),
    .run            (run),
    .upd_en         (upd_en),
    .ofs_only       (ofs_only),
    .xc             (xc),
    .qc             (qc),
    .gmin           (gmin),
    .gmax           (gmax),
    .omin           (omin),
    .omax           (omax),
    .lambda         (lambda),
    .mu             (mu),
    .ceil_p11       (ceil_p11),
    .ceil_p22       (ceil_p22),
    .win_col_lo     (win_col_lo),
    .win_col_hi     (win_col_hi),
    .win_line_lo    (win_line_lo),
    .win_line_hi    (win_line_hi),
    .win_en         (win_en),
    .fill_busy      (fill_busy),
    .lane_running   (status_running),
    .lane_armed     (status_armed),
    .served_lane    (served_lane),
    .engine_busy    (engine_busy),
    .wb_any         (wb_any),
    .inc_update     (inc_update),
    .inc_clip       (inc_clip),
    .inc_sclamp     (inc_sclamp),
    .inc_ceil       (inc_ceil),
    .inc_hold       (inc_hold),
    .inc_gsat       (inc_gsat),
    .inc_osat       (inc_osat),
    .inc_short      (inc_short),
    .inc_long       (inc_long),
    .inc_die        (inc_die),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_cov        (acc_cov),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_wstrb      (acc_wstrb),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .fill_valid     (fill_valid),
    .fill_addr      (fill_addr),
    .fill_coef      (fill_coef),
    .fill_cov_word  (fill_cov_word),
    .fill_coef_word (fill_coef_word),
    .fill_hold      (fill_hold)
  );

  // AXI4-LITE SLAVE
  // AWPROT and ARPROT are accepted and ignored, so they end here.
  colcal_axi #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_axi (
    .clk           (axi_clk),
    .rst_n         (axi_rst),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .br_req        (br_req),
    .br_write      (br_write),
    .br_addr       (br_addr),
    .br_wdata      (br_wdata),
    .br_wstrb      (br_wstrb),
    .br_ack        (br_ack),
    .br_rdata      (br_rdata),
    .br_resp       (br_resp),
    .core_in_reset (core_in_reset),
    .irq_pending   (irq_pending),
    .irq           (irq)
  );

endmodule
