diff --git a/rtl/colcal.sv b/rtl/colcal.sv
index bbf5c2f..c97b150 100644
--- a/rtl/colcal.sv
+++ b/rtl/colcal.sv
@@ -92,6 +92,8 @@ module colcal #(
   logic [16:0]               mu;
   logic [10:0]               ceil_p11;
   logic [10:0]               ceil_p22;
+  logic                      skip_enable;
+  logic [5:0]                skip_multiple;
   logic [NUM_WINDOWS*11-1:0] win_col_lo;
   logic [NUM_WINDOWS*11-1:0] win_col_hi;
   logic [NUM_WINDOWS*16-1:0] win_line_lo;
@@ -112,6 +114,9 @@ module colcal #(
   logic [3:0]  inc_hold;
   logic [3:0]  inc_gsat;
   logic [3:0]  inc_osat;
+  logic [3:0]  inc_skip;
+  logic [3:0]  inc_defect;
+  logic [63:0] mean_abs;
   logic [3:0]  inc_short;
   logic [3:0]  inc_long;
   logic [3:0]  inc_die;
@@ -145,6 +150,7 @@ module colcal #(
   logic [8:0]   wb_addr;
   logic [31:0]  wb_coef;
   logic [31:0]  wb_cov;
+  logic         wb_cov_write;
 
   // MEMORY ACCESS AND FILL
   logic [3:0]   acc_valid;
@@ -376,6 +382,7 @@ module colcal #(
     .wb_addr           (wb_addr),
     .wb_coef           (wb_coef),
     .wb_cov            (wb_cov),
+    .wb_cov_write      (wb_cov_write),
     .acc_valid         (acc_valid[0]),
     .acc_write         (acc_write),
     .acc_cov           (acc_cov),
@@ -420,6 +427,7 @@ module colcal #(
     .wb_addr           (wb_addr),
     .wb_coef           (wb_coef),
     .wb_cov            (wb_cov),
+    .wb_cov_write      (wb_cov_write),
     .acc_valid         (acc_valid[1]),
     .acc_write         (acc_write),
     .acc_cov           (acc_cov),
@@ -464,6 +472,7 @@ module colcal #(
     .wb_addr           (wb_addr),
     .wb_coef           (wb_coef),
     .wb_cov            (wb_cov),
+    .wb_cov_write      (wb_cov_write),
     .acc_valid         (acc_valid[2]),
     .acc_write         (acc_write),
     .acc_cov           (acc_cov),
@@ -508,6 +517,7 @@ module colcal #(
     .wb_addr           (wb_addr),
     .wb_coef           (wb_coef),
     .wb_cov            (wb_cov),
+    .wb_cov_write      (wb_cov_write),
     .acc_valid         (acc_valid[3]),
     .acc_write         (acc_write),
     .acc_cov           (acc_cov),
@@ -733,10 +743,13 @@ module colcal #(
     .mu                (mu),
     .ceil_p11          (ceil_p11),
     .ceil_p22          (ceil_p22),
+    .skip_enable       (skip_enable),
+    .skip_multiple     (skip_multiple),
     .wb_valid          (wb_valid),
     .wb_addr           (wb_addr),
     .wb_coef           (wb_coef),
     .wb_cov            (wb_cov),
+    .wb_cov_write      (wb_cov_write),
     .wb_any            (wb_any),
     .engine_busy       (engine_busy),
     .served_lane       (served_lane),
@@ -746,7 +759,10 @@ module colcal #(
     .inc_ceil          (inc_ceil),
     .inc_hold          (inc_hold),
     .inc_gsat          (inc_gsat),
-    .inc_osat          (inc_osat)
+    .inc_osat          (inc_osat),
+    .inc_skip          (inc_skip),
+    .inc_defect        (inc_defect),
+    .mean_abs          (mean_abs)
   );
 
   // SETTINGS, STATUS AND FILL
@@ -778,6 +794,8 @@ module colcal #(
     .mu             (mu),
     .ceil_p11       (ceil_p11),
     .ceil_p22       (ceil_p22),
+    .skip_enable    (skip_enable),
+    .skip_multiple  (skip_multiple),
     .win_col_lo     (win_col_lo),
     .win_col_hi     (win_col_hi),
     .win_line_lo    (win_line_lo),
@@ -796,6 +814,9 @@ module colcal #(
     .inc_hold       (inc_hold),
     .inc_gsat       (inc_gsat),
     .inc_osat       (inc_osat),
+    .inc_skip       (inc_skip),
+    .inc_defect     (inc_defect),
+    .mean_abs       (mean_abs),
     .inc_short      (inc_short),
     .inc_long       (inc_long),
     .inc_die        (inc_die),
diff --git a/rtl/colcal_axi.sv b/rtl/colcal_axi.sv
index 7bb9246..69ec16b 100644
--- a/rtl/colcal_axi.sv
+++ b/rtl/colcal_axi.sv
@@ -37,7 +37,7 @@ module colcal_axi #(
   output logic        irq
 );
 
-  localparam logic [31:0] ID_VALUE    = 32'h434C_0001;
+  localparam logic [31:0] ID_VALUE    = 32'h434C_0002;
   localparam logic [1:0]  RESP_OKAY   = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
   localparam logic [1:0]  RESP_DECERR = 2'b11;
diff --git a/rtl/colcal_engine.sv b/rtl/colcal_engine.sv
index dd56026..9a840d7 100644
--- a/rtl/colcal_engine.sv
+++ b/rtl/colcal_engine.sv
@@ -43,12 +43,15 @@ module colcal_engine (
     input  logic [16:0]  mu,
     input  logic [10:0]  ceil_p11,
     input  logic [10:0]  ceil_p22,
+    input  logic         skip_enable,
+    input  logic [5:0]   skip_multiple,
 
     // write-back to the port-0 arbiters
     output logic [3:0]   wb_valid,
     output logic [8:0]   wb_addr,
     output logic [31:0]  wb_coef,
     output logic [31:0]  wb_cov,
+    output logic         wb_cov_write,
     output logic         wb_any,
 
     // status and counter increments
@@ -60,13 +63,17 @@ module colcal_engine (
     output logic [3:0]   inc_ceil,
     output logic [3:0]   inc_hold,
     output logic [3:0]   inc_gsat,
-    output logic [3:0]   inc_osat
+    output logic [3:0]   inc_osat,
+    output logic [3:0]   inc_skip,
+    output logic [3:0]   inc_defect,
+    output logic [63:0]  mean_abs
 );
 
     // Stage numbers count the edges after E0. Every arithmetic unit ends in a register of the
     // stage named here, and everything an update needs later is carried beside it.
-    localparam int DECIDE = 2;      // write decision, e and the first products start
+    localparam int DECIDE = 2;      // write decision, skip threshold, e and the first products start
     localparam int PRODUCT_U = 3;   // p11 u1, p12 u1
+    localparam int SKIP = 3;        // skip bit and new skip field
     localparam int GAIN_A = 6;      // a1, a2
     localparam int PRODUCT_S = 8;   // u1 a1
     localparam int SUM_D = 14;      // d
@@ -157,6 +164,10 @@ module colcal_engine (
     logic [20:0] sum0_q;
     logic [31:0] coef0_q;
     logic [31:0] cov0_q;
+    logic offset_mode_next;
+
+    // A column whose defect bit is set is updated as in offset-only mode, so its gain stays frozen.
+    assign offset_mode_next = ofs_only[take_lane_q] | take_coef_q[31];
 
     always_ff @(posedge clk) begin
         ref_data_q <= ref_data;
@@ -177,8 +188,8 @@ module colcal_engine (
         column0_q <= take_column_q;
         x0_q <= take_x_q;
         // Offset-only mode is applied here so that the lane select does not lead the normaliser.
-        centred0_q <= ofs_only[take_lane_q] ? 13'd0 : {1'b0, take_x_q} - {1'b0, xc[12*take_lane_q +: 12]};
-        offset_mode0_q <= ofs_only[take_lane_q];
+        centred0_q <= offset_mode_next ? 13'd0 : {1'b0, take_x_q} - {1'b0, xc[12*take_lane_q +: 12]};
+        offset_mode0_q <= offset_mode_next;
         sum0_q <= take_sum_q;
         coef0_q <= take_coef_q;
         cov0_q <= cov_data[32*take_lane_q +: 32];
@@ -220,6 +231,7 @@ module colcal_engine (
     logic ceiling1_q;
     logic offset_mode1_q;
     logic [1:0] lane1_q;
+    logic [3:0] lane_select1_q;
     logic [8:0] column1_q;
     logic [31:0] coef1_q;
     logic [31:0] cov1_q;
@@ -248,6 +260,7 @@ module colcal_engine (
         ceiling1_q <= cov0_q[10:0] > ceil_p11 || cov0_q[21:11] > ceil_p22;
         offset_mode1_q <= offset_mode;
         lane1_q <= lane0_q;
+        lane_select1_q <= 4'b0001 << lane0_q;
         column1_q <= column0_q;
         coef1_q <= coef0_q;
         cov1_q <= cov0_q;
@@ -277,6 +290,77 @@ module colcal_engine (
 
     assign engine_busy = |valid_q;
 
+    // E2: SKIP THRESHOLD AND RUNNING MEAN
+    logic [21:0] mean_sum [4];              // 64 times the lane's mean absolute residual
+    logic [21:0] mean_selected;
+    logic [23:0] threshold_sum;
+    logic [23:0] threshold_carry;
+    logic [23:0] residual_scaled;
+    logic [23:0] compare_sum;
+    logic [23:0] compare_majority;
+    logic [15:0] residual_limited;
+    logic [21:0] mean_stepped;
+    logic [10:0] settle_count [4];          // decided updates since the last fill, up to 1,024
+    logic settled;
+
+    // The lane is decoded one stage early, so the mean is selected by one AND-OR level.
+    always_comb begin
+        mean_selected = '0;
+        settled = 1'b0;
+        for (int k = 0; k < 4; k++) begin
+            mean_selected = mean_selected | (lane_select1_q[k] ? mean_sum[k] : 22'd0);
+            settled = settled | (lane_select1_q[k] & settle_count[k][10]);
+        end
+    end
+
+    colcal_mul #(.A_WIDTH(18), .B_WIDTH(6)) u_threshold (
+        .a({2'b00, mean_selected[21:6]}),
+        .b(skip_multiple),
+        .sum(threshold_sum),
+        .carry(threshold_carry)
+    );
+
+    // 4 r is subtracted inside the product's carry-save rows, and the two rows are registered,
+    // so E2 holds no carry chain. Two bits above the largest product keep the sign of
+    // MULT * M - 4 r exact.
+    assign residual_scaled = {1'b0, residual1_q, 2'b00};
+    assign compare_sum = threshold_sum ^ threshold_carry ^ ~residual_scaled;
+    assign compare_majority = (threshold_sum & threshold_carry) | (threshold_sum & ~residual_scaled) | (threshold_carry & ~residual_scaled);
+
+    assign residual_limited = |residual1_q[20:16] ? 16'hFFFF : residual1_q[15:0];
+    assign mean_stepped = mean_selected - 22'(mean_selected[21:6]) + 22'(residual_limited);
+
+    // A reset or a fill restarts each mean at its top value, at which few residuals are skipped.
+    // Updates of a column whose defect bit is set leave the mean, so that a marked column does
+    // not hide the outliers of the columns after it.
+    always_ff @(posedge clk) begin
+        for (int k = 0; k < 4; k++) begin
+            if (!rst_n || fill_busy) begin
+                mean_sum[k] <= '1;
+            end else if (update_next && lane_select1_q[k] && !coef1_q[31]) begin
+                mean_sum[k] <= mean_stepped;
+            end
+        end
+    end
+
+    // The rule is off in a lane until 1,024 decided updates have followed a fill, so that the
+    // fits of the filled words can settle. A reset leaves the words, so it ends the settling.
+    always_ff @(posedge clk) begin
+        for (int k = 0; k < 4; k++) begin
+            if (!rst_n) begin
+                settle_count[k] <= 11'd1024;
+            end else if (fill_busy) begin
+                settle_count[k] <= '0;
+            end else if (update_next && lane_select1_q[k] && !settle_count[k][10]) begin
+                settle_count[k] <= settle_count[k] + 11'd1;
+            end
+        end
+    end
+
+    for (genvar k = 0; k < 4; k++) begin : g_mean
+        assign mean_abs[16*k +: 16] = mean_sum[k][21:6];
+    end
+
     // CLOCK GATE FOR THE ARITHMETIC PIPELINE
     logic pipe_clk;
 
@@ -332,6 +416,9 @@ module colcal_engine (
     logic [23:0] u1_carry_q [DECIDE:GAIN_A];
     logic [23:0] p12_carry_q [DECIDE:PRODUCT_U];
     logic [23:0] p22_carry_q [DECIDE:PRODUCT_U];
+    logic [23:0] compare_sum_q;
+    logic [22:0] compare_carry_q;
+    logic skip_allowed_q;
     logic [23:0] e_q [DECIDE:KALMAN];
     logic [23:0] a1_carry_q [GAIN_A+1:KALMAN];
     logic [23:0] a2_carry_q [GAIN_A+1:KALMAN];
@@ -358,6 +445,9 @@ module colcal_engine (
         u1_carry_q[DECIDE] <= u1_q;
         p12_carry_q[DECIDE] <= p12_q;
         p22_carry_q[DECIDE] <= p22_q;
+        compare_sum_q <= compare_sum;
+        compare_carry_q <= compare_majority[22:0];
+        skip_allowed_q <= skip_enable && settled;
         e_q[DECIDE] <= residual_value;
 
         for (int n = DECIDE + 1; n < WRITE; n++) begin
@@ -382,6 +472,50 @@ module colcal_engine (
         end
     end
 
+    // E3: SKIP BIT AND SKIP FIELD
+    // Every input of the decision was registered at E2, where the update met its lane's mean
+    // before its own step, so a decision is the same as one taken whole at E2.
+    logic [23:0] difference;
+    logic skip_next;
+    logic [3:0] skip_count;
+    logic defect_read;
+    logic run_complete;
+    logic new_defect;
+    logic [4:0] spare_next;
+    logic skip_q [SKIP:WRITE-1];
+    logic new_defect_q [SKIP:WRITE-1];
+    logic [4:0] spare_q [SKIP:WRITE-1];
+
+    assign difference = compare_sum_q + {compare_carry_q, 1'b1};
+    assign skip_next = skip_allowed_q && difference[23];
+
+    // Skip field: defect in bit 31, consecutive skips in bits 30:27
+    assign skip_count = coef_q[DECIDE][30:27];
+    assign defect_read = coef_q[DECIDE][31];
+    assign run_complete = skip_count >= 4'd7;
+    assign new_defect = skip_next & run_complete & ~defect_read;
+
+    always_comb begin
+        if (!skip_next) begin
+            spare_next = {defect_read, 4'd0};
+        end else if (run_complete) begin
+            spare_next = {1'b1, 4'd8};
+        end else begin
+            spare_next = {defect_read, skip_count + 4'd1};
+        end
+    end
+
+    always_ff @(posedge pipe_clk) begin
+        skip_q[SKIP] <= skip_next;
+        new_defect_q[SKIP] <= new_defect;
+        spare_q[SKIP] <= spare_next;
+        for (int n = SKIP + 1; n < WRITE; n++) begin
+            skip_q[n] <= skip_q[n-1];
+            new_defect_q[n] <= new_defect_q[n-1];
+            spare_q[n] <= spare_q[n-1];
+        end
+    end
+
     // A = P U
     logic [23:0] p11_u1;
     logic [23:0] p12_u1;
@@ -566,13 +700,14 @@ module colcal_engine (
     logic [16:0] offset_step_q;
     logic signed [18:0] gain_sum_q;
     logic signed [18:0] offset_sum_q;
-    logic [4:0] spare_q [ADDED:WRITE-1];
     logic [13:0] gain_carry_q [LIMITED:WRITE-1];
     logic [12:0] offset_carry_q [LIMITED:WRITE-1];
     logic gain_saturated_q [LIMITED:WRITE-1];
     logic offset_saturated_q [LIMITED:WRITE-1];
     logic keep_gain_q;
     logic [13:0] gain_kept_q;
+    logic keep_offset_q;
+    logic [12:0] offset_kept_q;
 
     colcal_tofix #(.POINT(9)) u_gain_fixed (
         .a(gain_delta),
@@ -601,12 +736,10 @@ module colcal_engine (
         offset_step_q <= offset_dithered[24:8];
         gain_sum_q <= 19'(coef_q[ADDED-1][13:0]) + 19'(signed'(gain_step_q));
         offset_sum_q <= 19'(signed'(coef_q[ADDED-1][26:14])) + 19'(signed'(offset_step_q));
-        keep_gain_q <= offset_mode_q[ADDED-1];
+        keep_gain_q <= offset_mode_q[ADDED-1] | skip_q[ADDED-1];
         gain_kept_q <= coef_q[ADDED-1][13:0];
-        spare_q[ADDED] <= coef_q[ADDED-1][31:27];
-        for (int n = ADDED + 1; n < WRITE; n++) begin
-            spare_q[n] <= spare_q[n-1];
-        end
+        keep_offset_q <= skip_q[ADDED-1];
+        offset_kept_q <= coef_q[ADDED-1][26:14];
     end
 
     // Limits of the lane that the update belongs to, taken where they are compared
@@ -645,7 +778,10 @@ module colcal_engine (
             gain_saturated_q[LIMITED] <= 1'b0;
         end
 
-        if (offset_sum_q > offset_max_wide) begin
+        if (keep_offset_q) begin
+            offset_carry_q[LIMITED] <= offset_kept_q;
+            offset_saturated_q[LIMITED] <= 1'b0;
+        end else if (offset_sum_q > offset_max_wide) begin
             offset_carry_q[LIMITED] <= offset_max;
             offset_saturated_q[LIMITED] <= 1'b1;
         end else if (offset_sum_q < offset_min_wide) begin
@@ -769,6 +905,7 @@ module colcal_engine (
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             wb_valid <= 4'd0;
+            wb_cov_write <= 1'b0;
             wb_any <= 1'b0;
             inc_update <= 4'd0;
             inc_sclamp <= 4'd0;
@@ -776,16 +913,22 @@ module colcal_engine (
             inc_hold <= 4'd0;
             inc_gsat <= 4'd0;
             inc_osat <= 4'd0;
+            inc_skip <= 4'd0;
+            inc_defect <= 4'd0;
         end else begin
             wb_any <= valid_q[WRITE-1];
+            wb_cov_write <= valid_q[WRITE-1] && !skip_q[WRITE-1];
+            // Saturation flags are already clear for a skipped update, so only these guards are masked.
             for (int k = 0; k < 4; k++) begin
                 wb_valid[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k);
-                inc_update[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k);
-                inc_sclamp[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && sclamp_q[WRITE-1];
-                inc_ceil[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && ceiling_q[WRITE-1];
-                inc_hold[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && ceiling_q[WRITE-1] && hold_q[WRITE-1];
+                inc_update[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && !skip_q[WRITE-1];
+                inc_sclamp[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && !skip_q[WRITE-1] && sclamp_q[WRITE-1];
+                inc_ceil[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && !skip_q[WRITE-1] && ceiling_q[WRITE-1];
+                inc_hold[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && !skip_q[WRITE-1] && ceiling_q[WRITE-1] && hold_q[WRITE-1];
                 inc_gsat[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && gain_saturated_q[WRITE-1];
                 inc_osat[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && offset_saturated_q[WRITE-1];
+                inc_skip[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && skip_q[WRITE-1];
+                inc_defect[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && new_defect_q[WRITE-1];
             end
         end
     end
diff --git a/rtl/colcal_memport.sv b/rtl/colcal_memport.sv
index 0fee949..b94f60f 100644
--- a/rtl/colcal_memport.sv
+++ b/rtl/colcal_memport.sv
@@ -8,6 +8,7 @@ module colcal_memport (
   input  logic [8:0]  wb_addr,
   input  logic [31:0] wb_coef,
   input  logic [31:0] wb_cov,
+  input  logic        wb_cov_write,
 
   // REGISTER ACCESS
   input  logic        acc_valid,
@@ -139,7 +140,7 @@ module colcal_memport (
   assign cov_rd_keep_next = acc_issue & acc_write & acc_cov & acc_meets;
   assign coef_rd_forward_next = (wb_issue & meets(coef_rd_en_next, coef_rd_addr_next, wb_addr))
                               | (fill_issue & fill_coef & meets(coef_rd_en_next, coef_rd_addr_next, fill_addr));
-  assign cov_rd_forward_next = (wb_issue & meets(cov_rd_en_next, cov_rd_addr_next, wb_addr))
+  assign cov_rd_forward_next = (wb_issue & wb_cov_write & meets(cov_rd_en_next, cov_rd_addr_next, wb_addr))
                              | (fill_issue & meets(cov_rd_en_next, cov_rd_addr_next, fill_addr));
 
   always_ff @(posedge clk) begin
@@ -179,7 +180,8 @@ module colcal_memport (
   logic cov_select;
 
   assign coef_select = wb_issue | (fill_issue & fill_coef) | (acc_issue & ~acc_cov);
-  assign cov_select = wb_issue | fill_issue | (acc_issue & acc_cov);
+  // A skipped update writes only its coefficient word, so its covariance macro stays deselected.
+  assign cov_select = (wb_issue & wb_cov_write) | fill_issue | (acc_issue & acc_cov);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/colcal_regs.sv b/rtl/colcal_regs.sv
index a92fbef..71a2a88 100644
--- a/rtl/colcal_regs.sv
+++ b/rtl/colcal_regs.sv
@@ -29,6 +29,8 @@ module colcal_regs #(
   output logic [16:0]               mu,
   output logic [10:0]               ceil_p11,
   output logic [10:0]               ceil_p22,
+  output logic                      skip_enable,
+  output logic [5:0]                skip_multiple,
   output logic [NUM_WINDOWS*11-1:0] win_col_lo,
   output logic [NUM_WINDOWS*11-1:0] win_col_hi,
   output logic [NUM_WINDOWS*16-1:0] win_line_lo,
@@ -48,6 +50,9 @@ module colcal_regs #(
   input  logic [3:0]                inc_hold,
   input  logic [3:0]                inc_gsat,
   input  logic [3:0]                inc_osat,
+  input  logic [3:0]                inc_skip,
+  input  logic [3:0]                inc_defect,
+  input  logic [63:0]               mean_abs,
   input  logic [3:0]                inc_short,
   input  logic [3:0]                inc_long,
   input  logic [3:0]                inc_die,
@@ -83,6 +88,7 @@ module colcal_regs #(
   localparam int LAMBDA     = 8;
   localparam int MU         = 9;
   localparam int CEIL       = 10;
+  localparam int SKIP_MULT  = 11;
   localparam int PERF_CLEAR = 12;
   localparam int CYCLES     = 13;
   localparam int WB_COUNT   = 14;
@@ -99,6 +105,8 @@ module colcal_regs #(
   localparam int GUARD1   = 6;
   localparam int GUARD2   = 7;
   localparam int LINE_ERR = 8;
+  localparam int SKIPS    = 9;
+  localparam int MEAN_ABS = 10;
 
   // Window block register numbers (address bits 3:2)
   localparam int WIN_COL  = 0;
@@ -328,6 +336,28 @@ module colcal_regs #(
     end
   end
 
+  // SKIP RULE
+  // The multiple is limited when written, so the register always reads the value in use.
+  logic [5:0] multiple_written;
+
+  assign multiple_written = top_written[32*SKIP_MULT +: 6];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      skip_enable   <= 1'b0;
+      skip_multiple <= 6'd32;
+    end else if (top_write[SKIP_MULT]) begin
+      skip_enable <= top_written[32*SKIP_MULT + 8];
+      if (multiple_written < 6'd4) begin
+        skip_multiple <= 6'd4;
+      end else if (multiple_written > 6'd32) begin
+        skip_multiple <= 6'd32;
+      end else begin
+        skip_multiple <= multiple_written;
+      end
+    end
+  end
+
   // LANE SETTINGS
   always_ff @(posedge clk) begin
     for (int k = 0; k < 4; k++) begin
@@ -393,6 +423,8 @@ module colcal_regs #(
   logic [31:0] short_count;
   logic [31:0] long_count;
   logic [31:0] die_count;
+  logic [63:0] skip_count;
+  logic [63:0] defect_count;
 
   for (genvar k = 0; k < 4; k++) begin : g_lane_counters
     colcal_counter #(.WIDTH(16)) u_updates (.clk, .rst_n, .clear(lane_write[16*k + UPDATES]), .increment(inc_update[k]), .count(updates_count[16*k +: 16]));
@@ -405,6 +437,8 @@ module colcal_regs #(
     colcal_counter #(.WIDTH(8)) u_short (.clk, .rst_n, .clear(lane_write[16*k + LINE_ERR]), .increment(inc_short[k]), .count(short_count[8*k +: 8]));
     colcal_counter #(.WIDTH(8)) u_long (.clk, .rst_n, .clear(lane_write[16*k + LINE_ERR]), .increment(inc_long[k]), .count(long_count[8*k +: 8]));
     colcal_counter #(.WIDTH(8)) u_die (.clk, .rst_n, .clear(lane_write[16*k + LINE_ERR]), .increment(inc_die[k]), .count(die_count[8*k +: 8]));
+    colcal_counter #(.WIDTH(16)) u_skip (.clk, .rst_n, .clear(lane_write[16*k + SKIPS]), .increment(inc_skip[k]), .count(skip_count[16*k +: 16]));
+    colcal_counter #(.WIDTH(16)) u_defect (.clk, .rst_n, .clear(lane_write[16*k + SKIPS]), .increment(inc_defect[k]), .count(defect_count[16*k +: 16]));
   end
 
   // PERFORMANCE COUNTERS
@@ -464,13 +498,13 @@ module colcal_regs #(
   assign fill_valid = fill_busy;
 
   // INTERRUPTS
-  logic [1:0] irq_status;          // 1 LINE, 0 FILL
+  logic [2:0] irq_status;          // 2 DEFECT, 1 LINE, 0 FILL
   logic [2:0] irq_enable;
-  logic [1:0] irq_set;
-  logic [1:0] irq_clear;
+  logic [2:0] irq_set;
+  logic [2:0] irq_clear;
 
-  assign irq_set   = {|{inc_short, inc_long, inc_die}, fill_done};
-  assign irq_clear = top_write[IRQ_STATUS] ? req_wdata[1:0] & {2{req_wstrb[0]}} : 2'b00;
+  assign irq_set   = {|inc_defect, |{inc_short, inc_long, inc_die}, fill_done};
+  assign irq_clear = top_write[IRQ_STATUS] ? req_wdata[2:0] & {3{req_wstrb[0]}} : 3'b000;
 
   // A new event in the cycle of its W1C write wins.
   always_ff @(posedge clk) begin
@@ -480,7 +514,7 @@ module colcal_regs #(
       irq_pending <= 1'b0;
     end else begin
       irq_status  <= (irq_status & ~irq_clear) | irq_set;
-      irq_pending <= |(irq_status & irq_enable[1:0]);
+      irq_pending <= |(irq_status & irq_enable);
       if (top_write[IRQ_ENABLE]) begin
         irq_enable <= top_written[32*IRQ_ENABLE +: 3];
       end
@@ -492,7 +526,7 @@ module colcal_regs #(
     top_word                        = '0;
     top_word[32*CTRL +: 32]         = {20'd0, ofs_only, 3'd0, upd_en, run};
     top_word[32*STATUS +: 32]       = {18'd0, served_lane, lane_armed, lane_running, 2'd0, fill_busy, engine_busy};
-    top_word[32*IRQ_STATUS +: 32]   = {30'd0, irq_status};
+    top_word[32*IRQ_STATUS +: 32]   = {29'd0, irq_status};
     top_word[32*IRQ_ENABLE +: 32]   = {29'd0, irq_enable};
     top_word[32*FILL +: 32]         = {30'd0, fill_coef, fill_busy};
     top_word[32*FILL_COV +: 32]     = fill_cov_word;
@@ -500,6 +534,7 @@ module colcal_regs #(
     top_word[32*LAMBDA +: 32]       = {15'd0, lambda};
     top_word[32*MU +: 32]           = {15'd0, mu};
     top_word[32*CEIL +: 32]         = {5'd0, ceil_p22, 5'd0, ceil_p11};
+    top_word[32*SKIP_MULT +: 32]    = {23'd0, skip_enable, 2'd0, skip_multiple};
     top_word[32*CYCLES +: 32]       = cycles;
     top_word[32*WB_COUNT +: 32]     = wb_count;
     top_word[32*WB_FIRST +: 32]     = wb_first;
@@ -518,6 +553,8 @@ module colcal_regs #(
       lane_word[32*(16*k + GUARD1) +: 32]   = {hold_count[16*k +: 16], ceil_count[16*k +: 16]};
       lane_word[32*(16*k + GUARD2) +: 32]   = {osat_count[16*k +: 16], gsat_count[16*k +: 16]};
       lane_word[32*(16*k + LINE_ERR) +: 32] = {8'd0, die_count[8*k +: 8], long_count[8*k +: 8], short_count[8*k +: 8]};
+      lane_word[32*(16*k + SKIPS) +: 32]    = {defect_count[16*k +: 16], skip_count[16*k +: 16]};
+      lane_word[32*(16*k + MEAN_ABS) +: 32] = {16'd0, mean_abs[16*k +: 16]};
     end
   end
 
