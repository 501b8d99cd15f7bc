// Shared recursive least-squares update of each column's gain, offset and covariance.
module colcal_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // lane 0 input register, for the service order
    input  logic         lane0_start_valid,
    input  logic         lane0_line_start,
    input  logic         lane0_die_start,

    // lanes at L5, covariance read
    input  logic [3:0]   early_valid,
    input  logic [35:0]  early_column,
    output logic [3:0]   cov_rd_en,
    output logic [35:0]  cov_rd_addr,
    input  logic [127:0] cov_data,

    // lanes at L7
    input  logic [3:0]   lane_valid,
    input  logic [3:0]   lane_armed,
    input  logic [3:0]   lane_qualified,
    input  logic [3:0]   lane_clip,
    input  logic [35:0]  lane_column,
    input  logic [47:0]  lane_x,
    input  logic [83:0]  lane_sum,
    input  logic [127:0] lane_coef,

    // reference pixels from the east pins
    input  logic [47:0]  ref_data,
    input  logic [3:0]   ref_valid,

    // settings
    input  logic         upd_en,
    input  logic         fill_busy,
    input  logic [3:0]   ofs_only,
    input  logic [47:0]  xc,
    input  logic [55:0]  gmin,
    input  logic [55:0]  gmax,
    input  logic [51:0]  omin,
    input  logic [51:0]  omax,
    input  logic [16:0]  lambda,
    input  logic [16:0]  mu,
    input  logic [10:0]  ceil_p11,
    input  logic [10:0]  ceil_p22,

    // write-back to the port-0 arbiters
    output logic [3:0]   wb_valid,
    output logic [8:0]   wb_addr,
    output logic [31:0]  wb_coef,
    output logic [31:0]  wb_cov,
    output logic         wb_any,

    // status and counter increments
    output logic         engine_busy,
    output logic [1:0]   served_lane,
    output logic [3:0]   inc_update,
    output logic [3:0]   inc_clip,
    output logic [3:0]   inc_sclamp,
    output logic [3:0]   inc_ceil,
    output logic [3:0]   inc_hold,
    output logic [3:0]   inc_gsat,
    output logic [3:0]   inc_osat
);

    // Stage numbers count the edges after E0. Every arithmetic unit ends in a register of the
    // stage named here, and everything an update needs later is carried beside it.
    localparam int DECIDE = 2;      // write decision, e and the first products start
    localparam int PRODUCT_U = 3;   // p11 u1, p12 u1
    localparam int GAIN_A = 6;      // a1, a2
    localparam int PRODUCT_S = 8;   // u1 a1
    localparam int SUM_D = 14;      // d
    localparam int RECIP = 19;      // r
    localparam int KALMAN = 21;     // k1, k2
    localparam int PRODUCTS = 23;   // k1 e, k2 e, k1 a1, k1 a2, k2 a2; P unpacked again
    localparam int FIXED = 24;      // gain and offset steps in fixed point
    localparam int ADDED = 26;      // new gain and offset before the limits
    localparam int DIFFERENCE = 26; // P - k a^T
    localparam int LIMITED = 27;    // new gain and offset within the limits
    localparam int FORGET = 28;     // (P - k a^T) mu
    localparam int WRITE = 30;      // write-back register

    // SERVICE ORDER
    logic [1:0] served_next;
    logic [1:0] served_delay [1:5];

    always_comb begin
        served_next = served_lane;
        if (lane0_start_valid && lane0_line_start) begin
            served_next = lane0_die_start ? 2'd0 : served_lane + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            served_lane <= 2'd0;
            for (int i = 1; i <= 5; i++) begin
                served_delay[i] <= 2'd0;
            end
        end else begin
            served_lane <= served_next;
            served_delay[1] <= served_lane;
            for (int i = 2; i <= 5; i++) begin
                served_delay[i] <= served_delay[i-1];
            end
        end
    end

    // COVARIANCE READ
    // served_delay[3] belongs to the pixel now at L5, served_delay[5] to the one at L7.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            cov_rd_en[k] = early_valid[k] && served_delay[3] == 2'(k);
        end
        cov_rd_addr = early_column;
    end

    // INTAKE FROM THE SERVED LANE
    logic [1:0] take_lane;
    logic take_valid_q;
    logic [1:0] take_lane_q;
    logic take_clip_q;
    logic [8:0] take_column_q;
    logic [11:0] take_x_q;
    logic [20:0] take_sum_q;
    logic [31:0] take_coef_q;

    assign take_lane = served_delay[5];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            take_valid_q <= 1'b0;
        end else begin
            take_valid_q <= lane_valid[take_lane] & lane_qualified[take_lane] & lane_armed[take_lane];
        end
    end

    always_ff @(posedge clk) begin
        take_lane_q <= take_lane;
        take_clip_q <= lane_clip[take_lane];
        take_column_q <= lane_column[9*take_lane +: 9];
        take_x_q <= lane_x[12*take_lane +: 12];
        take_sum_q <= lane_sum[21*take_lane +: 21];
        take_coef_q <= lane_coef[32*take_lane +: 32];
    end

    // E0: REFERENCE PORT REGISTERS AND LANE DATA
    logic [47:0] ref_data_q;
    logic [3:0] ref_valid_q;
    logic valid0_q;
    logic [1:0] lane0_q;
    logic clip0_q;
    logic [8:0] column0_q;
    logic [11:0] x0_q;
    logic [12:0] centred0_q;
    logic offset_mode0_q;
    logic [20:0] sum0_q;
    logic [31:0] coef0_q;
    logic [31:0] cov0_q;

    always_ff @(posedge clk) begin
        ref_data_q <= ref_data;
        ref_valid_q <= ref_valid;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid0_q <= 1'b0;
        end else begin
            valid0_q <= take_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        lane0_q <= take_lane_q;
        clip0_q <= take_clip_q;
        column0_q <= take_column_q;
        x0_q <= take_x_q;
        // Offset-only mode is applied here so that the lane select does not lead the normaliser.
        centred0_q <= ofs_only[take_lane_q] ? 13'd0 : {1'b0, take_x_q} - {1'b0, xc[12*take_lane_q +: 12]};
        offset_mode0_q <= ofs_only[take_lane_q];
        sum0_q <= take_sum_q;
        coef0_q <= take_coef_q;
        cov0_q <= cov_data[32*take_lane_q +: 32];
    end

    // E1: RESIDUAL, REGRESSOR, COVARIANCE UNPACK
    logic [11:0] reference_pixel;
    logic reference_valid;
    logic offset_mode;
    logic [23:0] regressor;
    logic [23:0] unpacked11;
    logic [23:0] unpacked12;
    logic [23:0] unpacked22;

    assign reference_pixel = ref_data_q[12*lane0_q +: 12];
    assign reference_valid = ref_valid_q[lane0_q];
    assign offset_mode = offset_mode0_q;

    colcal_fromint #(.WIDTH(13), .POINT(12)) u_regressor (
        .value(centred0_q),
        .result(regressor)
    );

    colcal_covunpack u_unpack_first (
        .word(cov0_q),
        .p11(unpacked11),
        .p12(unpacked12),
        .p22(unpacked22)
    );

    logic candidate1_q;
    logic clip1_q;
    logic [20:0] residual1_q;
    logic residual_negative1_q;
    logic [23:0] u1_q;
    logic [23:0] p11_q;
    logic [23:0] p12_q;
    logic [23:0] p22_q;
    logic ceiling1_q;
    logic offset_mode1_q;
    logic [1:0] lane1_q;
    logic [8:0] column1_q;
    logic [31:0] coef1_q;
    logic [31:0] cov1_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate1_q <= 1'b0;
        end else begin
            candidate1_q <= valid0_q & reference_valid;
        end
    end

    always_ff @(posedge clk) begin
        clip1_q <= clip0_q || x0_q == 12'd0 || x0_q == 12'hFFF || reference_pixel == 12'd0 || reference_pixel == 12'hFFF;
        // Both differences are formed so that E2 needs no negation before normalising.
        residual_negative1_q <= signed'({5'd0, reference_pixel, 5'd0}) < 22'(signed'(sum0_q));
        if (signed'({5'd0, reference_pixel, 5'd0}) < 22'(signed'(sum0_q))) begin
            residual1_q <= 21'(22'(signed'(sum0_q)) - {5'd0, reference_pixel, 5'd0});
        end else begin
            residual1_q <= 21'({5'd0, reference_pixel, 5'd0} - 22'(signed'(sum0_q)));
        end
        u1_q <= regressor;
        p11_q <= unpacked11;
        p12_q <= unpacked12;
        p22_q <= unpacked22;
        ceiling1_q <= cov0_q[10:0] > ceil_p11 || cov0_q[21:11] > ceil_p22;
        offset_mode1_q <= offset_mode;
        lane1_q <= lane0_q;
        column1_q <= column0_q;
        coef1_q <= coef0_q;
        cov1_q <= cov0_q;
    end

    // E2: WRITE DECISION
    logic enabled;
    logic update_next;
    logic clip_next;
    logic [WRITE:DECIDE] valid_q;

    assign enabled = candidate1_q & upd_en & ~fill_busy;
    assign update_next = enabled & ~clip1_q;
    assign clip_next = enabled & clip1_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= '0;
            inc_clip <= 4'd0;
        end else begin
            valid_q <= {valid_q[WRITE-1:DECIDE], update_next};
            for (int k = 0; k < 4; k++) begin
                inc_clip[k] <= clip_next && lane1_q == 2'(k);
            end
        end
    end

    assign engine_busy = |valid_q;

    // CLOCK GATE FOR THE ARITHMETIC PIPELINE
    logic pipe_clk;

    colcal_clkgate u_clkgate (
        .clk(clk),
        .enable(update_next | (|valid_q[WRITE-1:DECIDE]) | ~rst_n),
        .test_enable(test_enable),
        .gated_clk(pipe_clk)
    );

    // SETTINGS IN FLOATING POINT
    logic [16:0] lambda_setting_q;
    logic [16:0] mu_setting_q;
    logic [17:0] hold_setting_q;
    logic [23:0] lambda_value;
    logic [23:0] mu_value;
    logic [23:0] hold_limit_value;
    logic [23:0] lambda_q;
    logic [23:0] mu_q;
    logic [23:0] hold_limit_q;

    colcal_fromint #(.WIDTH(18), .POINT(16)) u_lambda (
        .value({1'b0, lambda_setting_q}),
        .result(lambda_value)
    );

    colcal_fromint #(.WIDTH(18), .POINT(16)) u_mu (
        .value({1'b0, mu_setting_q}),
        .result(mu_value)
    );

    colcal_fromint #(.WIDTH(18), .POINT(16)) u_hold_limit (
        .value(hold_setting_q),
        .result(hold_limit_value)
    );

    always_ff @(posedge clk) begin
        lambda_setting_q <= lambda;
        mu_setting_q <= mu;
        hold_setting_q <= 18'h10000 - {1'b0, lambda};
        lambda_q <= lambda_value;
        mu_q <= mu_value;
        hold_limit_q <= hold_limit_value;
    end

    // CARRIED FIELDS
    logic [1:0] lane_q [DECIDE:WRITE-1];
    logic [8:0] column_q [DECIDE:WRITE-1];
    logic [31:0] coef_q [DECIDE:ADDED-1];
    logic offset_mode_q [DECIDE:ADDED-1];
    logic ceiling_q [DECIDE:WRITE-1];
    logic [31:0] cov_q [DECIDE:FORGET];
    logic [23:0] u1_carry_q [DECIDE:GAIN_A];
    logic [23:0] p12_carry_q [DECIDE:PRODUCT_U];
    logic [23:0] p22_carry_q [DECIDE:PRODUCT_U];
    logic [23:0] e_q [DECIDE:KALMAN];
    logic [23:0] a1_carry_q [GAIN_A+1:KALMAN];
    logic [23:0] a2_carry_q [GAIN_A+1:KALMAN];
    logic sclamp_q [SUM_D-2:WRITE-1];
    logic hold_q [SUM_D-2:WRITE-1];
    logic [23:0] residual_value;

    logic [23:0] residual_magnitude;

    colcal_fromint #(.WIDTH(22), .POINT(5)) u_residual (
        .value({1'b0, residual1_q}),
        .result(residual_magnitude)
    );

    assign residual_value = {residual_negative1_q & residual_magnitude[14], residual_magnitude[22:0]};

    always_ff @(posedge pipe_clk) begin
        lane_q[DECIDE] <= lane1_q;
        column_q[DECIDE] <= column1_q;
        coef_q[DECIDE] <= coef1_q;
        offset_mode_q[DECIDE] <= offset_mode1_q;
        ceiling_q[DECIDE] <= ceiling1_q;
        cov_q[DECIDE] <= cov1_q;
        u1_carry_q[DECIDE] <= u1_q;
        p12_carry_q[DECIDE] <= p12_q;
        p22_carry_q[DECIDE] <= p22_q;
        e_q[DECIDE] <= residual_value;

        for (int n = DECIDE + 1; n < WRITE; n++) begin
            lane_q[n] <= lane_q[n-1];
            column_q[n] <= column_q[n-1];
            ceiling_q[n] <= ceiling_q[n-1];
        end
        for (int n = DECIDE + 1; n < ADDED; n++) begin
            coef_q[n] <= coef_q[n-1];
            offset_mode_q[n] <= offset_mode_q[n-1];
        end
        for (int n = DECIDE + 1; n <= FORGET; n++) begin
            cov_q[n] <= cov_q[n-1];
        end
        for (int n = DECIDE + 1; n <= GAIN_A; n++) begin
            u1_carry_q[n] <= u1_carry_q[n-1];
        end
        p12_carry_q[PRODUCT_U] <= p12_carry_q[DECIDE];
        p22_carry_q[PRODUCT_U] <= p22_carry_q[DECIDE];
        for (int n = DECIDE + 1; n <= KALMAN; n++) begin
            e_q[n] <= e_q[n-1];
        end
    end

    // A = P U
    logic [23:0] p11_u1;
    logic [23:0] p12_u1;
    logic [23:0] a1;
    logic [23:0] a2;

    colcal_fmul u_p11_u1 (
        .clk(pipe_clk),
        .a(p11_q),
        .b(u1_q),
        .product(p11_u1)
    );

    colcal_fmul u_p12_u1 (
        .clk(pipe_clk),
        .a(p12_q),
        .b(u1_q),
        .product(p12_u1)
    );

    colcal_fadd u_a1 (
        .clk(pipe_clk),
        .a(p11_u1),
        .b(p12_carry_q[PRODUCT_U]),
        .sum(a1)
    );

    colcal_fadd u_a2 (
        .clk(pipe_clk),
        .a(p12_u1),
        .b(p22_carry_q[PRODUCT_U]),
        .sum(a2)
    );

    always_ff @(posedge pipe_clk) begin
        a1_carry_q[GAIN_A+1] <= a1;
        a2_carry_q[GAIN_A+1] <= a2;
        for (int n = GAIN_A + 2; n <= KALMAN; n++) begin
            a1_carry_q[n] <= a1_carry_q[n-1];
            a2_carry_q[n] <= a2_carry_q[n-1];
        end
    end

    // S = U^T A, CLAMPED AT ZERO
    logic [23:0] u1_a1;
    logic [23:0] s_value;
    logic s_negative;
    logic [23:0] s_clamped;
    logic s_within_hold;

    colcal_fmul u_u1_a1 (
        .clk(pipe_clk),
        .a(u1_carry_q[GAIN_A]),
        .b(a1),
        .product(u1_a1)
    );

    colcal_fadd u_s (
        .clk(pipe_clk),
        .a(u1_a1),
        .b(a2_carry_q[PRODUCT_S]),
        .sum(s_value)
    );

    assign s_negative = s_value[23] & s_value[14];
    assign s_clamped = s_negative ? 24'd0 : s_value;

    colcal_fcompare u_hold_compare (
        .a(s_clamped),
        .b(hold_limit_q),
        .not_greater(s_within_hold)
    );

    always_ff @(posedge pipe_clk) begin
        sclamp_q[SUM_D-2] <= s_negative;
        hold_q[SUM_D-2] <= s_within_hold;
        for (int n = SUM_D - 1; n < WRITE; n++) begin
            sclamp_q[n] <= sclamp_q[n-1];
        end
        for (int n = SUM_D - 1; n < WRITE; n++) begin
            hold_q[n] <= hold_q[n-1];
        end
    end

    // D = LAMBDA + S, R = 1 / D, K = A R
    logic [23:0] d_value;
    logic [23:0] r_value;
    logic [23:0] k1;
    logic [23:0] k2;

    logic [23:0] d_unclamped;
    logic [23:0] lambda_carry_q [SUM_D-2:SUM_D];

    // A clamped s is zero, and lambda + 0 is lambda exactly, so the clamp is applied to d.
    colcal_fadd u_d (
        .clk(pipe_clk),
        .a(lambda_q),
        .b(s_value),
        .sum(d_unclamped)
    );

    always_ff @(posedge pipe_clk) begin
        lambda_carry_q[SUM_D-2] <= lambda_q;
        for (int n = SUM_D - 1; n <= SUM_D; n++) begin
            lambda_carry_q[n] <= lambda_carry_q[n-1];
        end
    end

    assign d_value = sclamp_q[SUM_D] ? lambda_carry_q[SUM_D] : d_unclamped;

    colcal_frecip u_r (
        .clk(pipe_clk),
        .a(d_value),
        .reciprocal(r_value)
    );

    colcal_fmul u_k1 (
        .clk(pipe_clk),
        .a(a1_carry_q[RECIP]),
        .b(r_value),
        .product(k1)
    );

    colcal_fmul u_k2 (
        .clk(pipe_clk),
        .a(a2_carry_q[RECIP]),
        .b(r_value),
        .product(k2)
    );

    // PRODUCTS WITH K
    logic [23:0] gain_delta;
    logic [23:0] offset_delta;
    logic [23:0] k1_a1;
    logic [23:0] k1_a2;
    logic [23:0] k2_a2;

    colcal_fmul u_gain_delta (
        .clk(pipe_clk),
        .a(k1),
        .b(e_q[KALMAN]),
        .product(gain_delta)
    );

    colcal_fmul u_offset_delta (
        .clk(pipe_clk),
        .a(k2),
        .b(e_q[KALMAN]),
        .product(offset_delta)
    );

    colcal_fmul u_k1_a1 (
        .clk(pipe_clk),
        .a(k1),
        .b(a1_carry_q[KALMAN]),
        .product(k1_a1)
    );

    colcal_fmul u_k1_a2 (
        .clk(pipe_clk),
        .a(k1),
        .b(a2_carry_q[KALMAN]),
        .product(k1_a2)
    );

    colcal_fmul u_k2_a2 (
        .clk(pipe_clk),
        .a(k2),
        .b(a2_carry_q[KALMAN]),
        .product(k2_a2)
    );

    // GAIN AND OFFSET
    logic [15:0] gain_dither;
    logic [23:0] gain_fixed;
    logic [23:0] offset_fixed;
    logic [23:0] gain_fixed_q;
    logic [23:0] offset_fixed_q;
    logic [24:0] gain_dithered;
    logic [24:0] offset_dithered;
    logic [16:0] gain_step_q;
    logic [16:0] offset_step_q;
    logic signed [18:0] gain_sum_q;
    logic signed [18:0] offset_sum_q;
    logic [4:0] spare_q [ADDED:WRITE-1];
    logic [13:0] gain_carry_q [LIMITED:WRITE-1];
    logic [12:0] offset_carry_q [LIMITED:WRITE-1];
    logic gain_saturated_q [LIMITED:WRITE-1];
    logic offset_saturated_q [LIMITED:WRITE-1];
    logic keep_gain_q;
    logic [13:0] gain_kept_q;

    colcal_tofix #(.POINT(9)) u_gain_fixed (
        .a(gain_delta),
        .result(gain_fixed)
    );

    colcal_tofix #(.POINT(13)) u_offset_fixed (
        .a(offset_delta),
        .result(offset_fixed)
    );

    colcal_lfsr u_gain_lfsr (
        .clk(clk),
        .rst_n(rst_n),
        .step(valid_q[FIXED]),
        .state(gain_dither)
    );

    assign gain_dithered = 25'(signed'(gain_fixed_q)) + 25'(gain_dither[7:0]);
    assign offset_dithered = 25'(signed'(offset_fixed_q)) + 25'(gain_dither[15:8]);

    always_ff @(posedge pipe_clk) begin
        gain_fixed_q <= gain_fixed;
        offset_fixed_q <= offset_fixed;
        gain_step_q <= gain_dithered[24:8];
        offset_step_q <= offset_dithered[24:8];
        gain_sum_q <= 19'(coef_q[ADDED-1][13:0]) + 19'(signed'(gain_step_q));
        offset_sum_q <= 19'(signed'(coef_q[ADDED-1][26:14])) + 19'(signed'(offset_step_q));
        keep_gain_q <= offset_mode_q[ADDED-1];
        gain_kept_q <= coef_q[ADDED-1][13:0];
        spare_q[ADDED] <= coef_q[ADDED-1][31:27];
        for (int n = ADDED + 1; n < WRITE; n++) begin
            spare_q[n] <= spare_q[n-1];
        end
    end

    // Limits of the lane that the update belongs to, taken where they are compared
    logic [13:0] gain_max;
    logic [13:0] gain_min;
    logic signed [12:0] offset_max;
    logic signed [12:0] offset_min;
    logic signed [18:0] gain_max_wide;
    logic signed [18:0] gain_min_wide;
    logic signed [18:0] offset_max_wide;
    logic signed [18:0] offset_min_wide;
    logic [1:0] lane_limit;

    assign lane_limit = lane_q[LIMITED-1];
    assign gain_max = gmax[14*lane_limit +: 14];
    assign gain_min = gmin[14*lane_limit +: 14];
    assign offset_max = omax[13*lane_limit +: 13];
    assign offset_min = omin[13*lane_limit +: 13];
    assign gain_max_wide = signed'({5'd0, gain_max});
    assign gain_min_wide = signed'({5'd0, gain_min});
    assign offset_max_wide = signed'({{6{offset_max[12]}}, offset_max});
    assign offset_min_wide = signed'({{6{offset_min[12]}}, offset_min});

    always_ff @(posedge pipe_clk) begin
        if (keep_gain_q) begin
            gain_carry_q[LIMITED] <= gain_kept_q;
            gain_saturated_q[LIMITED] <= 1'b0;
        end else if (gain_sum_q > gain_max_wide) begin
            gain_carry_q[LIMITED] <= gain_max;
            gain_saturated_q[LIMITED] <= 1'b1;
        end else if (gain_sum_q < gain_min_wide) begin
            gain_carry_q[LIMITED] <= gain_min;
            gain_saturated_q[LIMITED] <= 1'b1;
        end else begin
            gain_carry_q[LIMITED] <= gain_sum_q[13:0];
            gain_saturated_q[LIMITED] <= 1'b0;
        end

        if (offset_sum_q > offset_max_wide) begin
            offset_carry_q[LIMITED] <= offset_max;
            offset_saturated_q[LIMITED] <= 1'b1;
        end else if (offset_sum_q < offset_min_wide) begin
            offset_carry_q[LIMITED] <= offset_min;
            offset_saturated_q[LIMITED] <= 1'b1;
        end else begin
            offset_carry_q[LIMITED] <= offset_sum_q[12:0];
            offset_saturated_q[LIMITED] <= 1'b0;
        end

        for (int n = LIMITED + 1; n < WRITE; n++) begin
            gain_carry_q[n] <= gain_carry_q[n-1];
            offset_carry_q[n] <= offset_carry_q[n-1];
            gain_saturated_q[n] <= gain_saturated_q[n-1];
            offset_saturated_q[n] <= offset_saturated_q[n-1];
        end
    end

    // COVARIANCE: (P - K A^T) MU, PACKED
    logic [23:0] repacked11;
    logic [23:0] repacked12;
    logic [23:0] repacked22;
    logic [23:0] p11_again_q;
    logic [23:0] p12_again_q;
    logic [23:0] p22_again_q;
    logic [23:0] new11;
    logic [23:0] new12;
    logic [23:0] new22;
    logic [23:0] forget;
    logic [23:0] scaled11;
    logic [23:0] scaled12;
    logic [23:0] scaled22;
    logic [15:0] cov_dither;
    logic [31:0] cov_word;

    colcal_covunpack u_unpack_again (
        .word(cov_q[PRODUCTS-1]),
        .p11(repacked11),
        .p12(repacked12),
        .p22(repacked22)
    );

    always_ff @(posedge pipe_clk) begin
        p11_again_q <= repacked11;
        p12_again_q <= repacked12;
        p22_again_q <= repacked22;
    end

    // Subtraction adds the negated product; a zero keeps its plus sign.
    colcal_fadd u_new11 (
        .clk(pipe_clk),
        .a(p11_again_q),
        .b({k1_a1[23] ^ k1_a1[14], k1_a1[22:0]}),
        .sum(new11)
    );

    colcal_fadd u_new12 (
        .clk(pipe_clk),
        .a(p12_again_q),
        .b({k1_a2[23] ^ k1_a2[14], k1_a2[22:0]}),
        .sum(new12)
    );

    colcal_fadd u_new22 (
        .clk(pipe_clk),
        .a(p22_again_q),
        .b({k2_a2[23] ^ k2_a2[14], k2_a2[22:0]}),
        .sum(new22)
    );

    // Forgetting stops while the ceiling acts: mu is then exactly one.
    assign forget = ceiling_q[DIFFERENCE] ? {1'b0, 8'(-8'sd14), 15'h4000} : mu_q;

    colcal_fmul u_scaled11 (
        .clk(pipe_clk),
        .a(new11),
        .b(forget),
        .product(scaled11)
    );

    colcal_fmul u_scaled12 (
        .clk(pipe_clk),
        .a(new12),
        .b(forget),
        .product(scaled12)
    );

    colcal_fmul u_scaled22 (
        .clk(pipe_clk),
        .a(new22),
        .b(forget),
        .product(scaled22)
    );

    colcal_lfsr u_cov_lfsr (
        .clk(clk),
        .rst_n(rst_n),
        .step(valid_q[FORGET]),
        .state(cov_dither)
    );

    colcal_covpack u_pack (
        .clk(pipe_clk),
        .p11(scaled11),
        .p12(scaled12),
        .p22(scaled22),
        .dither(cov_dither),
        .keep(ceiling_q[FORGET] & hold_q[FORGET]),
        .kept_word(cov_q[FORGET]),
        .word(cov_word)
    );

    // WRITE-BACK
    always_ff @(posedge pipe_clk) begin
        wb_addr <= column_q[WRITE-1];
        wb_coef <= {spare_q[WRITE-1], offset_carry_q[WRITE-1], gain_carry_q[WRITE-1]};
    end

    assign wb_cov = cov_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_valid <= 4'd0;
            wb_any <= 1'b0;
            inc_update <= 4'd0;
            inc_sclamp <= 4'd0;
            inc_ceil <= 4'd0;
            inc_hold <= 4'd0;
            inc_gsat <= 4'd0;
            inc_osat <= 4'd0;
        end else begin
            wb_any <= valid_q[WRITE-1];
            for (int k = 0; k < 4; k++) begin
                wb_valid[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k);
                inc_update[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k);
                inc_sclamp[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && sclamp_q[WRITE-1];
                inc_ceil[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && ceiling_q[WRITE-1];
                inc_hold[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && ceiling_q[WRITE-1] && hold_q[WRITE-1];
                inc_gsat[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && gain_saturated_q[WRITE-1];
                inc_osat[k] <= valid_q[WRITE-1] && lane_q[WRITE-1] == 2'(k) && offset_saturated_q[WRITE-1];
            end
        end
    end

endmodule
