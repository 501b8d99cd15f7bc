// Core settings, status, event counters, memory fill and the core_clk side of the register bridge.
module colcal_regs #(
  parameter int NUM_WINDOWS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      br_req,
  input  logic                      br_write,
  input  logic [15:2]               br_addr,
  input  logic [31:0]               br_wdata,
  input  logic [3:0]                br_wstrb,
  output logic                      br_ack,
  output logic [31:0]               br_rdata,
  output logic [1:0]                br_resp,
  output logic                      core_in_reset,
  output logic                      irq_pending,

  output logic [3:0]                run,
  output logic                      upd_en,
  output logic [3:0]                ofs_only,
  output logic [47:0]               xc,
  output logic [47:0]               qc,
  output logic [55:0]               gmin,
  output logic [55:0]               gmax,
  output logic [51:0]               omin,
  output logic [51:0]               omax,
  output logic [16:0]               lambda,
  output logic [16:0]               mu,
  output logic [10:0]               ceil_p11,
  output logic [10:0]               ceil_p22,
  output logic [NUM_WINDOWS*11-1:0] win_col_lo,
  output logic [NUM_WINDOWS*11-1:0] win_col_hi,
  output logic [NUM_WINDOWS*16-1:0] win_line_lo,
  output logic [NUM_WINDOWS*16-1:0] win_line_hi,
  output logic [NUM_WINDOWS-1:0]    win_en,
  output logic                      fill_busy,

  input  logic [3:0]                lane_running,
  input  logic [3:0]                lane_armed,
  input  logic [1:0]                served_lane,
  input  logic                      engine_busy,
  input  logic                      wb_any,
  input  logic [3:0]                inc_update,
  input  logic [3:0]                inc_clip,
  input  logic [3:0]                inc_sclamp,
  input  logic [3:0]                inc_ceil,
  input  logic [3:0]                inc_hold,
  input  logic [3:0]                inc_gsat,
  input  logic [3:0]                inc_osat,
  input  logic [3:0]                inc_short,
  input  logic [3:0]                inc_long,
  input  logic [3:0]                inc_die,

  output logic [3:0]                acc_valid,
  output logic                      acc_write,
  output logic                      acc_cov,
  output logic [8:0]                acc_addr,
  output logic [31:0]               acc_wdata,
  output logic [3:0]                acc_wstrb,
  input  logic [3:0]                acc_done,
  input  logic [127:0]              acc_rdata,

  output logic                      fill_valid,
  output logic [8:0]                fill_addr,
  output logic                      fill_coef,
  output logic [31:0]               fill_cov_word,
  output logic [31:0]               fill_coef_word,
  input  logic [3:0]                fill_hold
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Top block register numbers (address bits 6:2)
  localparam int CTRL       = 1;
  localparam int STATUS     = 2;
  localparam int IRQ_STATUS = 3;
  localparam int IRQ_ENABLE = 4;
  localparam int FILL       = 5;
  localparam int FILL_COV   = 6;
  localparam int FILL_COEF  = 7;
  localparam int LAMBDA     = 8;
  localparam int MU         = 9;
  localparam int CEIL       = 10;
  localparam int PERF_CLEAR = 12;
  localparam int CYCLES     = 13;
  localparam int WB_COUNT   = 14;
  localparam int WB_FIRST   = 15;
  localparam int WB_LAST    = 16;

  // Lane block register numbers (address bits 5:2)
  localparam int XC       = 0;
  localparam int QC       = 1;
  localparam int GLIM     = 2;
  localparam int OLIM     = 3;
  localparam int UPDATES  = 4;
  localparam int GUARD0   = 5;
  localparam int GUARD1   = 6;
  localparam int GUARD2   = 7;
  localparam int LINE_ERR = 8;

  // Window block register numbers (address bits 3:2)
  localparam int WIN_COL  = 0;
  localparam int WIN_LINE = 1;
  localparam int WIN_EN   = 2;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    MEMORY,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        aborted;            // br_req fell before the answer
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;

  // The core side acts on the synchroniser output itself, so this flag is
  // high in exactly the cycles whose closing edge the core spends in reset.
  assign core_in_reset = !rst_n;

  // ADDRESS DECODE
  // The slave answers unmapped addresses with DECERR, so only the bits that
  // tell the mapped blocks apart are decoded here. The register selects are
  // decoded from the bridge's address and taken with the request, one flop
  // for each register word, so that neither a write enable nor the read mux
  // waits for a decode of the request address: the register file spans the
  // core, and the decode in front of both had set its slowest paths.
  logic        is_memory;
  logic [1:0]  memory_lane;
  logic        memory_cov;
  logic        br_memory;
  logic [31:0] top_decoded;        // by register number
  logic [63:0] lane_decoded;       // by lane and register number
  logic [63:0] window_decoded;     // by window and register number
  logic [31:0] top_select;
  logic [63:0] lane_select;
  logic [63:0] window_select;

  assign is_memory   = |req_addr[15:12];
  assign memory_lane = req_addr[12:11] ^ 2'b10;
  assign memory_cov  = req_addr[14] || (req_addr[13] && req_addr[12]);
  assign br_memory   = |br_addr[15:12];

  always_comb begin
    top_decoded    = '0;
    lane_decoded   = '0;
    window_decoded = '0;
    top_decoded[br_addr[6:2]]    = !br_memory && !br_addr[9] && !br_addr[8] && !br_addr[7];
    lane_decoded[br_addr[7:2]]   = !br_memory && br_addr[8];
    window_decoded[br_addr[7:2]] = !br_memory && br_addr[9];
  end

  // WRITE SELECTS
  logic        execute_write;
  logic [31:0] top_write;          // by register number
  logic [63:0] lane_write;         // by lane and register number
  logic [63:0] window_write;       // by window and register number

  assign execute_write = (state == EXECUTE) && req_write;
  assign top_write     = top_select & {32{execute_write}};
  assign lane_write    = lane_select & {64{execute_write}};
  assign window_write  = window_select & {64{execute_write}};

  // Every RW register takes the bytes of its own read value that the strobes leave out.
  // Each register merges the strobed bytes into its own read value, the word that the read
  // mux gives when the register is addressed, so a write does not pass through the mux over
  // the whole register file; only the read answer does.
  logic [31:0]      byte_mask;
  logic [31:0]      read_word;
  logic [32*32-1:0] top_word;      // read values by register number
  logic [64*32-1:0] lane_word;     // read values by lane and register number
  logic [64*32-1:0] window_word;   // read values by window and register number
  logic [32*32-1:0] top_written;   // merged write values by register number
  logic [64*32-1:0] lane_written;  // merged write values by lane and register number
  logic [64*32-1:0] window_written;// merged write values by window and register number

  assign byte_mask = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      top_written[32*i +: 32] = (top_word[32*i +: 32] & ~byte_mask) | (req_wdata & byte_mask);
    end
    for (int i = 0; i < 64; i++) begin
      lane_written[32*i +: 32]   = (lane_word[32*i +: 32] & ~byte_mask) | (req_wdata & byte_mask);
      window_written[32*i +: 32] = (window_word[32*i +: 32] & ~byte_mask) | (req_wdata & byte_mask);
    end
  end

  // REFUSALS
  logic fill_request;
  logic ctrl_refused;
  logic fill_refused;
  logic register_refused;
  logic memory_refused;
  logic write_ctrl;
  logic write_fill;
  logic fill_start;

  assign fill_request     = req_wstrb[0] && req_wdata[0];
  assign ctrl_refused     = fill_busy && top_written[32*CTRL + 4];
  assign fill_refused     = fill_request && (upd_en || engine_busy);
  assign register_refused = (top_write[CTRL] && ctrl_refused) || (top_write[FILL] && fill_refused);
  assign memory_refused   = fill_busy || (req_write && (upd_en || engine_busy));

  // A FILL write while a fill runs is ignored, so the running fill keeps its COEF choice.
  assign write_ctrl = top_write[CTRL] && !ctrl_refused;
  assign write_fill = top_write[FILL] && !fill_refused && !fill_busy;
  assign fill_start = write_fill && fill_request;

  // BRIDGE
  logic finish;
  logic dropped;

  assign finish  = (state == EXECUTE && !(is_memory && !memory_refused)) || (state == MEMORY && acc_done[memory_lane]);
  assign dropped = aborted || !br_req;

  // An access whose br_req falls before the answer (slave reset) still
  // completes here, and its answer is not raised, so a new request that
  // the slave raises meanwhile cannot take the old answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      aborted   <= 1'b0;
      br_ack    <= 1'b0;
      acc_valid <= '0;
    end else begin
      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (br_req) begin
            state <= EXECUTE;
          end
        end
        EXECUTE, MEMORY: begin
          aborted <= dropped;
          if (state == EXECUTE && is_memory && !memory_refused) begin
            state     <= MEMORY;
            acc_valid <= 4'b0001 << memory_lane;
          end else if (finish && dropped) begin
            state     <= IDLE;
            acc_valid <= '0;
          end else if (finish) begin
            state     <= ACKNOWLEDGE;
            acc_valid <= '0;
            br_ack    <= 1'b1;
          end
        end
        default: begin
          if (!br_req) begin
            state  <= IDLE;
            br_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST AND ANSWER
  always_ff @(posedge clk) begin
    if (state == IDLE && br_req) begin
      req_write <= br_write;
      req_addr  <= br_addr;
      req_wdata <= br_wdata;
      req_wstrb <= br_wstrb;
      top_select    <= top_decoded;
      lane_select   <= lane_decoded;
      window_select <= window_decoded;
    end

    if (state == EXECUTE) begin
      acc_cov  <= memory_cov;
      br_rdata <= is_memory ? '0 : read_word;
      br_resp  <= (is_memory ? memory_refused : register_refused) ? RESP_SLVERR : RESP_OKAY;
    end else if (state == MEMORY && acc_done[memory_lane]) begin
      br_rdata <= acc_rdata[32*memory_lane +: 32];
    end
  end

  assign acc_write = req_write;
  assign acc_addr  = req_addr[10:2];
  assign acc_wdata = req_wdata;
  assign acc_wstrb = req_wstrb;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run      <= '0;
      upd_en   <= 1'b0;
      ofs_only <= '0;
    end else if (write_ctrl) begin
      run      <= top_written[32*CTRL +: 4];
      upd_en   <= top_written[32*CTRL + 4];
      ofs_only <= top_written[32*CTRL + 8 +: 4];
    end
  end

  // ENGINE SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_cov_word  <= '0;
      fill_coef_word <= 32'h0000_2000;
      lambda         <= 17'h0FD71;
      mu             <= 17'h10296;
      ceil_p11       <= 11'h5FF;
      ceil_p22       <= 11'h5FF;
    end else begin
      if (top_write[FILL_COV]) begin
        fill_cov_word <= top_written[32*FILL_COV +: 32];
      end
      if (top_write[FILL_COEF]) begin
        fill_coef_word <= top_written[32*FILL_COEF +: 32];
      end
      if (top_write[LAMBDA]) begin
        lambda <= top_written[32*LAMBDA +: 17];
      end
      if (top_write[MU]) begin
        mu <= top_written[32*MU +: 17];
      end
      if (top_write[CEIL]) begin
        ceil_p11 <= top_written[32*CEIL +: 11];
        ceil_p22 <= top_written[32*CEIL + 16 +: 11];
      end
    end
  end

  // LANE SETTINGS
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        xc[12*k +: 12]   <= '0;
        qc[12*k +: 12]   <= '0;
        gmin[14*k +: 14] <= 14'h0000;
        gmax[14*k +: 14] <= 14'h3FFF;
        omin[13*k +: 13] <= 13'h1000;
        omax[13*k +: 13] <= 13'h0FFF;
      end else begin
        if (lane_write[16*k + XC]) begin
          xc[12*k +: 12] <= lane_written[32*(16*k + XC) +: 12];
        end
        if (lane_write[16*k + QC]) begin
          qc[12*k +: 12] <= lane_written[32*(16*k + QC) +: 12];
        end
        if (lane_write[16*k + GLIM]) begin
          gmin[14*k +: 14] <= lane_written[32*(16*k + GLIM) +: 14];
          gmax[14*k +: 14] <= lane_written[32*(16*k + GLIM) + 16 +: 14];
        end
        if (lane_write[16*k + OLIM]) begin
          omin[13*k +: 13] <= lane_written[32*(16*k + OLIM) +: 13];
          omax[13*k +: 13] <= lane_written[32*(16*k + OLIM) + 16 +: 13];
        end
      end
    end
  end

  // WINDOWS
  always_ff @(posedge clk) begin
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      if (!rst_n) begin
        win_col_lo[11*w +: 11]  <= '0;
        win_col_hi[11*w +: 11]  <= '0;
        win_line_lo[16*w +: 16] <= '0;
        win_line_hi[16*w +: 16] <= '0;
        win_en[w]               <= 1'b0;
      end else begin
        if (window_write[4*w + WIN_COL]) begin
          win_col_lo[11*w +: 11] <= window_written[32*(4*w + WIN_COL) +: 11];
          win_col_hi[11*w +: 11] <= window_written[32*(4*w + WIN_COL) + 16 +: 11];
        end
        if (window_write[4*w + WIN_LINE]) begin
          win_line_lo[16*w +: 16] <= window_written[32*(4*w + WIN_LINE) +: 16];
          win_line_hi[16*w +: 16] <= window_written[32*(4*w + WIN_LINE) + 16 +: 16];
        end
        if (window_write[4*w + WIN_EN]) begin
          win_en[w] <= window_written[32*(4*w + WIN_EN)];
        end
      end
    end
  end

  // LANE COUNTERS
  logic [63:0] updates_count;
  logic [63:0] clip_count;
  logic [63:0] sclamp_count;
  logic [63:0] ceil_count;
  logic [63:0] hold_count;
  logic [63:0] gsat_count;
  logic [63:0] osat_count;
  logic [31:0] short_count;
  logic [31:0] long_count;
  logic [31:0] die_count;

  for (genvar k = 0; k < 4; k++) begin : g_lane_counters
    colcal_counter #(.WIDTH(16)) u_updates (.clk, .rst_n, .clear(lane_write[16*k + UPDATES]), .increment(inc_update[k]), .count(updates_count[16*k +: 16]));
    colcal_counter #(.WIDTH(16)) u_clip (.clk, .rst_n, .clear(lane_write[16*k + GUARD0]), .increment(inc_clip[k]), .count(clip_count[16*k +: 16]));
    colcal_counter #(.WIDTH(16)) u_sclamp (.clk, .rst_n, .clear(lane_write[16*k + GUARD0]), .increment(inc_sclamp[k]), .count(sclamp_count[16*k +: 16]));
    colcal_counter #(.WIDTH(16)) u_ceil (.clk, .rst_n, .clear(lane_write[16*k + GUARD1]), .increment(inc_ceil[k]), .count(ceil_count[16*k +: 16]));
    colcal_counter #(.WIDTH(16)) u_hold (.clk, .rst_n, .clear(lane_write[16*k + GUARD1]), .increment(inc_hold[k]), .count(hold_count[16*k +: 16]));
    colcal_counter #(.WIDTH(16)) u_gsat (.clk, .rst_n, .clear(lane_write[16*k + GUARD2]), .increment(inc_gsat[k]), .count(gsat_count[16*k +: 16]));
    colcal_counter #(.WIDTH(16)) u_osat (.clk, .rst_n, .clear(lane_write[16*k + GUARD2]), .increment(inc_osat[k]), .count(osat_count[16*k +: 16]));
    colcal_counter #(.WIDTH(8)) u_short (.clk, .rst_n, .clear(lane_write[16*k + LINE_ERR]), .increment(inc_short[k]), .count(short_count[8*k +: 8]));
    colcal_counter #(.WIDTH(8)) u_long (.clk, .rst_n, .clear(lane_write[16*k + LINE_ERR]), .increment(inc_long[k]), .count(long_count[8*k +: 8]));
    colcal_counter #(.WIDTH(8)) u_die (.clk, .rst_n, .clear(lane_write[16*k + LINE_ERR]), .increment(inc_die[k]), .count(die_count[8*k +: 8]));
  end

  // PERFORMANCE COUNTERS
  // CYCLES and WB_COUNT wrap at 2^32.
  logic [31:0] cycles;
  logic [31:0] wb_count;
  logic [31:0] wb_first;
  logic [31:0] wb_last;
  logic        wb_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || top_write[PERF_CLEAR]) begin
      cycles   <= '0;
      wb_count <= '0;
      wb_first <= '0;
      wb_last  <= '0;
      wb_seen  <= 1'b0;
    end else begin
      cycles <= cycles + 1'b1;
      if (wb_any) begin
        wb_count <= wb_count + 1'b1;
        wb_last  <= cycles;
        wb_seen  <= 1'b1;
      end
      if (wb_any && !wb_seen) begin
        wb_first <= cycles;
      end
    end
  end

  // FILL SEQUENCER
  logic fill_step;
  logic fill_done;

  assign fill_step = fill_busy && !(|fill_hold);
  assign fill_done = fill_step && (&fill_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_addr <= '0;
      fill_coef <= 1'b0;
    end else begin
      if (write_fill) begin
        fill_coef <= top_written[32*FILL + 1];
      end
      if (fill_start) begin
        fill_busy <= 1'b1;
        fill_addr <= '0;
      end else if (fill_step) begin
        fill_busy <= !fill_done;
        fill_addr <= fill_addr + 1'b1;
      end
    end
  end

  assign fill_valid = fill_busy;

  // INTERRUPTS
  logic [1:0] irq_status;          // 1 LINE, 0 FILL
  logic [2:0] irq_enable;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;

  assign irq_set   = {|{inc_short, inc_long, inc_die}, fill_done};
  assign irq_clear = top_write[IRQ_STATUS] ? req_wdata[1:0] & {2{req_wstrb[0]}} : 2'b00;

  // A new event in the cycle of its W1C write wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status  <= '0;
      irq_enable  <= '0;
      irq_pending <= 1'b0;
    end else begin
      irq_status  <= (irq_status & ~irq_clear) | irq_set;
      irq_pending <= |(irq_status & irq_enable[1:0]);
      if (top_write[IRQ_ENABLE]) begin
        irq_enable <= top_written[32*IRQ_ENABLE +: 3];
      end
    end
  end

  // READ VALUES
  always_comb begin
    top_word                        = '0;
    top_word[32*CTRL +: 32]         = {20'd0, ofs_only, 3'd0, upd_en, run};
    top_word[32*STATUS +: 32]       = {18'd0, served_lane, lane_armed, lane_running, 2'd0, fill_busy, engine_busy};
    top_word[32*IRQ_STATUS +: 32]   = {30'd0, irq_status};
    top_word[32*IRQ_ENABLE +: 32]   = {29'd0, irq_enable};
    top_word[32*FILL +: 32]         = {30'd0, fill_coef, fill_busy};
    top_word[32*FILL_COV +: 32]     = fill_cov_word;
    top_word[32*FILL_COEF +: 32]    = fill_coef_word;
    top_word[32*LAMBDA +: 32]       = {15'd0, lambda};
    top_word[32*MU +: 32]           = {15'd0, mu};
    top_word[32*CEIL +: 32]         = {5'd0, ceil_p22, 5'd0, ceil_p11};
    top_word[32*CYCLES +: 32]       = cycles;
    top_word[32*WB_COUNT +: 32]     = wb_count;
    top_word[32*WB_FIRST +: 32]     = wb_first;
    top_word[32*WB_LAST +: 32]      = wb_last;
  end

  always_comb begin
    lane_word = '0;
    for (int k = 0; k < 4; k++) begin
      lane_word[32*(16*k + XC) +: 32]       = {20'd0, xc[12*k +: 12]};
      lane_word[32*(16*k + QC) +: 32]       = {20'd0, qc[12*k +: 12]};
      lane_word[32*(16*k + GLIM) +: 32]     = {2'd0, gmax[14*k +: 14], 2'd0, gmin[14*k +: 14]};
      lane_word[32*(16*k + OLIM) +: 32]     = {3'd0, omax[13*k +: 13], 3'd0, omin[13*k +: 13]};
      lane_word[32*(16*k + UPDATES) +: 32]  = {16'd0, updates_count[16*k +: 16]};
      lane_word[32*(16*k + GUARD0) +: 32]   = {sclamp_count[16*k +: 16], clip_count[16*k +: 16]};
      lane_word[32*(16*k + GUARD1) +: 32]   = {hold_count[16*k +: 16], ceil_count[16*k +: 16]};
      lane_word[32*(16*k + GUARD2) +: 32]   = {osat_count[16*k +: 16], gsat_count[16*k +: 16]};
      lane_word[32*(16*k + LINE_ERR) +: 32] = {8'd0, die_count[8*k +: 8], long_count[8*k +: 8], short_count[8*k +: 8]};
    end
  end

  always_comb begin
    window_word = '0;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      window_word[32*(4*w + WIN_COL) +: 32]  = {5'd0, win_col_hi[11*w +: 11], 5'd0, win_col_lo[11*w +: 11]};
      window_word[32*(4*w + WIN_LINE) +: 32] = {win_line_hi[16*w +: 16], win_line_lo[16*w +: 16]};
      window_word[32*(4*w + WIN_EN) +: 32]   = {31'd0, win_en[w]};
    end
  end

  // The selects are one-hot, or all low for an address outside the register blocks.
  always_comb begin
    read_word = '0;
    for (int i = 0; i < 32; i++) begin
      read_word = read_word | (top_word[32*i +: 32] & {32{top_select[i]}});
    end
    for (int i = 0; i < 64; i++) begin
      read_word = read_word | (lane_word[32*i +: 32] & {32{lane_select[i]}}) | (window_word[32*i +: 32] & {32{window_select[i]}});
    end
  end

endmodule
