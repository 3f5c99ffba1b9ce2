module pfc_coef #(
    parameter int RADIUS = 5
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cg_test,
    input  logic         slot_s7,
    input  logic [131:0] box_s7,
    input  logic [15:0]  cfg_eps,
    input  logic [15:0]  cfg_var_thr,
    output logic         slot_s16,
    output logic [15:0]  slope_r_s16,
    output logic [15:0]  slope_b_s16,
    output logic [9:0]   mean_r_s16,
    output logic [9:0]   mean_g_s16,
    output logic [9:0]   mean_b_s16,
    output logic         var_ok_s16
);

    localparam int N1 = 2 * RADIUS + 1;
    localparam int N = N1 * N1;
    localparam int VSHIFT = (RADIUS == 5) ? 14 : 13;
    localparam logic [6:0] COUNT = 7'(N);

    // floor(S / N) is (S * MEAN_SCALE) >> MEAN_SHIFT for every S up to N * 1023
    localparam int MEAN_SHIFT = 24;
    localparam logic [17:0] MEAN_SCALE = 18'(((1 << MEAN_SHIFT) + N - 1) / N);

    function automatic logic [2047:0] seed_table();
        logic [2047:0] seeds;
        for (int index = 0; index < 128; index++) begin
            seeds[index * 16 +: 16] = 16'((((1 << 25) / (257 + 2 * index)) + 1) >> 1);
        end
        return seeds;
    endfunction

    localparam logic [2047:0] SEEDS = seed_table();

    function automatic logic [17:0] saturate_18(input logic signed [42:0] value);
        if (value > 43'sd131071) begin
            return 18'h1ffff;
        end else if (value < -43'sd131072) begin
            return 18'h20000;
        end else begin
            return value[17:0];
        end
    endfunction

    function automatic logic [15:0] saturate_16(input logic signed [18:0] value);
        if (value > 19'sd32767) begin
            return 16'h7fff;
        end else if (value < -19'sd32768) begin
            return 16'h8000;
        end else begin
            return value[15:0];
        end
    endfunction

    logic        clk_s8;
    logic        clk_s9;
    logic        clk_s10;
    logic        clk_s11;
    logic        clk_s12;
    logic        clk_s13;
    logic        clk_s14;
    logic        clk_s15;
    logic        clk_s16;

    logic [16:8] slot;

    logic [16:0] sg_s7;
    logic [16:0] sr_s7;
    logic [16:0] sb_s7;
    logic [26:0] sgg_s7;
    logic [26:0] srg_s7;
    logic [26:0] sbg_s7;
    logic [34:0] scaled_r;
    logic [34:0] scaled_g;
    logic [34:0] scaled_b;

    logic [16:0] sg_s8;
    logic [16:0] sr_s8;
    logic [16:0] sb_s8;
    logic [25:0] sgsg_low_s8;
    logic [25:0] srsg_low_s8;
    logic [25:0] sbsg_low_s8;
    logic [32:0] nsgg_s8;
    logic [32:0] nsrg_s8;
    logic [32:0] nsbg_s8;
    logic [9:0]  mean_r_s8;
    logic [9:0]  mean_g_s8;
    logic [9:0]  mean_b_s8;

    logic [32:0] sgsg_s9;
    logic [32:0] srsg_s9;
    logic [32:0] sbsg_s9;
    logic [32:0] nsgg_s9;
    logic [32:0] nsrg_s9;
    logic [32:0] nsbg_s9;
    logic [15:0] regulariser_s9;
    logic [9:0]  mean_r_s9;
    logic [9:0]  mean_g_s9;
    logic [9:0]  mean_b_s9;
    logic [32:0] variance;

    logic [32:0] v_s10;
    logic [32:0] cr_s10;
    logic [32:0] cb_s10;
    logic        var_ok_s10;
    logic [9:0]  mean_r_s10;
    logic [9:0]  mean_g_s10;
    logic [9:0]  mean_b_s10;
    logic [5:0]  lead;
    logic [32:0] normal;

    logic [15:0] mantissa_s11;
    logic [5:0]  lead_s11;
    logic        zero_s11;
    logic [32:0] cr_s11;
    logic [32:0] cb_s11;
    logic        var_ok_s11;
    logic [9:0]  mean_r_s11;
    logic [9:0]  mean_g_s11;
    logic [9:0]  mean_b_s11;
    logic signed [42:0] cr_scaled;
    logic signed [42:0] cb_scaled;

    logic [15:0] mantissa_s12;
    logic [15:0] seed_s12;
    logic [17:0] crs_s12;
    logic [17:0] cbs_s12;
    logic        var_ok_s12;
    logic [9:0]  mean_r_s12;
    logic [9:0]  mean_g_s12;
    logic [9:0]  mean_b_s12;
    logic [31:0] estimate;

    logic [16:0] error_s13;
    logic [15:0] seed_s13;
    logic [17:0] crs_s13;
    logic [17:0] cbs_s13;
    logic        var_ok_s13;
    logic [9:0]  mean_r_s13;
    logic [9:0]  mean_g_s13;
    logic [9:0]  mean_b_s13;
    logic [32:0] refined;

    logic [15:0] reciprocal_s14;
    logic [17:0] crs_s14;
    logic [17:0] cbs_s14;
    logic        var_ok_s14;
    logic [9:0]  mean_r_s14;
    logic [9:0]  mean_g_s14;
    logic [9:0]  mean_b_s14;

    logic signed [25:0] ar_low_s15;
    logic signed [25:0] ar_high_s15;
    logic signed [25:0] ab_low_s15;
    logic signed [25:0] ab_high_s15;
    logic        var_ok_s15;
    logic [9:0]  mean_r_s15;
    logic [9:0]  mean_g_s15;
    logic [9:0]  mean_b_s15;
    logic signed [34:0] ar_product;
    logic signed [34:0] ab_product;

    // slot valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
        end else begin
            slot <= {slot[15:8], slot_s7};
        end
    end

    assign slot_s16 = slot[16];

    // stage 7: low half of the products, N multiples, means
    assign sg_s7 = box_s7[16:0];
    assign sr_s7 = box_s7[33:17];
    assign sb_s7 = box_s7[50:34];
    assign sgg_s7 = box_s7[77:51];
    assign srg_s7 = box_s7[104:78];
    assign sbg_s7 = box_s7[131:105];

    assign scaled_r = sr_s7 * MEAN_SCALE;
    assign scaled_g = sg_s7 * MEAN_SCALE;
    assign scaled_b = sb_s7 * MEAN_SCALE;

    pfc_clock_gate u_gate_s8 (
        .clk         (clk),
        .enable      (slot_s7),
        .test_enable (cg_test),
        .gated_clk   (clk_s8)
    );

    always_ff @(posedge clk_s8) begin
        sg_s8 <= sg_s7;
        sr_s8 <= sr_s7;
        sb_s8 <= sb_s7;
        sgsg_low_s8 <= sg_s7 * sg_s7[8:0];
        srsg_low_s8 <= sr_s7 * sg_s7[8:0];
        sbsg_low_s8 <= sb_s7 * sg_s7[8:0];
        nsgg_s8 <= COUNT * sgg_s7;
        nsrg_s8 <= COUNT * srg_s7;
        nsbg_s8 <= COUNT * sbg_s7;
        mean_r_s8 <= scaled_r[MEAN_SHIFT +: 10];
        mean_g_s8 <= scaled_g[MEAN_SHIFT +: 10];
        mean_b_s8 <= scaled_b[MEAN_SHIFT +: 10];
    end

    // stage 8: high half of the products, regulariser
    pfc_clock_gate u_gate_s9 (
        .clk         (clk),
        .enable      (slot[8]),
        .test_enable (cg_test),
        .gated_clk   (clk_s9)
    );

    always_ff @(posedge clk_s9) begin
        sgsg_s9 <= 33'(sgsg_low_s8) + ((sg_s8[16:9] * sg_s8) << 9);
        srsg_s9 <= 33'(srsg_low_s8) + ((sg_s8[16:9] * sr_s8) << 9);
        sbsg_s9 <= 33'(sbsg_low_s8) + ((sg_s8[16:9] * sb_s8) << 9);
        nsgg_s9 <= nsgg_s8;
        nsrg_s9 <= nsrg_s8;
        nsbg_s9 <= nsbg_s8;
        regulariser_s9 <= cfg_eps;
        mean_r_s9 <= mean_r_s8;
        mean_g_s9 <= mean_g_s8;
        mean_b_s9 <= mean_b_s8;
    end

    // stage 9: variance, covariances, variance test
    // the sums wrap at 33 bits, which is exact because V, CR and CB fit in 33 bits
    assign variance = nsgg_s9 - sgsg_s9;

    pfc_clock_gate u_gate_s10 (
        .clk         (clk),
        .enable      (slot[9]),
        .test_enable (cg_test),
        .gated_clk   (clk_s10)
    );

    always_ff @(posedge clk_s10) begin
        v_s10 <= variance + (33'(regulariser_s9) << VSHIFT);
        cr_s10 <= nsrg_s9 - srsg_s9;
        cb_s10 <= nsbg_s9 - sbsg_s9;
        var_ok_s10 <= variance >= (33'(cfg_var_thr) << VSHIFT);
        mean_r_s10 <= mean_r_s9;
        mean_g_s10 <= mean_g_s9;
        mean_b_s10 <= mean_b_s9;
    end

    // stage 10: leading one and mantissa
    always_comb begin
        lead = '0;
        for (int position = 0; position < 33; position++) begin
            if (v_s10[position]) begin
                lead = 6'(position);
            end
        end
    end

    assign normal = v_s10 << (6'd32 - lead);

    pfc_clock_gate u_gate_s11 (
        .clk         (clk),
        .enable      (slot[10]),
        .test_enable (cg_test),
        .gated_clk   (clk_s11)
    );

    always_ff @(posedge clk_s11) begin
        mantissa_s11 <= normal[32:17];
        lead_s11 <= lead;
        zero_s11 <= v_s10 == '0;
        cr_s11 <= cr_s10;
        cb_s11 <= cb_s10;
        var_ok_s11 <= var_ok_s10;
        mean_r_s11 <= mean_r_s10;
        mean_g_s11 <= mean_g_s10;
        mean_b_s11 <= mean_b_s10;
    end

    // stage 11: table seed, scaled covariances
    // CR << (10 - p) and CR >>> (p - 10) are both (CR << 10) >>> p
    assign cr_scaled = $signed({cr_s11, 10'b0}) >>> lead_s11;
    assign cb_scaled = $signed({cb_s11, 10'b0}) >>> lead_s11;

    pfc_clock_gate u_gate_s12 (
        .clk         (clk),
        .enable      (slot[11]),
        .test_enable (cg_test),
        .gated_clk   (clk_s12)
    );

    always_ff @(posedge clk_s12) begin
        mantissa_s12 <= mantissa_s11;
        seed_s12 <= SEEDS[mantissa_s11[14:8] * 16 +: 16];
        crs_s12 <= zero_s11 ? '0 : saturate_18(cr_scaled);
        cbs_s12 <= zero_s11 ? '0 : saturate_18(cb_scaled);
        var_ok_s12 <= var_ok_s11;
        mean_r_s12 <= mean_r_s11;
        mean_g_s12 <= mean_g_s11;
        mean_b_s12 <= mean_b_s11;
    end

    // stage 12: Newton step error
    // M * Y0 stays below 2**32 for every mantissa, so 2**32 - 1 - P is ~P
    assign estimate = mantissa_s12 * seed_s12;

    pfc_clock_gate u_gate_s13 (
        .clk         (clk),
        .enable      (slot[12]),
        .test_enable (cg_test),
        .gated_clk   (clk_s13)
    );

    always_ff @(posedge clk_s13) begin
        error_s13 <= ~estimate[31:15];
        seed_s13 <= seed_s12;
        crs_s13 <= crs_s12;
        cbs_s13 <= cbs_s12;
        var_ok_s13 <= var_ok_s12;
        mean_r_s13 <= mean_r_s12;
        mean_g_s13 <= mean_g_s12;
        mean_b_s13 <= mean_b_s12;
    end

    // stage 13: refined reciprocal
    // Y1 stays below 2**16 for every mantissa
    assign refined = seed_s13 * error_s13;

    pfc_clock_gate u_gate_s14 (
        .clk         (clk),
        .enable      (slot[13]),
        .test_enable (cg_test),
        .gated_clk   (clk_s14)
    );

    always_ff @(posedge clk_s14) begin
        reciprocal_s14 <= refined[31:16];
        crs_s14 <= crs_s13;
        cbs_s14 <= cbs_s13;
        var_ok_s14 <= var_ok_s13;
        mean_r_s14 <= mean_r_s13;
        mean_g_s14 <= mean_g_s13;
        mean_b_s14 <= mean_b_s13;
    end

    // stage 14: slope products by halves of Y1
    pfc_clock_gate u_gate_s15 (
        .clk         (clk),
        .enable      (slot[14]),
        .test_enable (cg_test),
        .gated_clk   (clk_s15)
    );

    always_ff @(posedge clk_s15) begin
        ar_low_s15 <= $signed(crs_s14) * $signed({1'b0, reciprocal_s14[7:0]});
        ar_high_s15 <= $signed(crs_s14) * $signed({1'b0, reciprocal_s14[15:8]});
        ab_low_s15 <= $signed(cbs_s14) * $signed({1'b0, reciprocal_s14[7:0]});
        ab_high_s15 <= $signed(cbs_s14) * $signed({1'b0, reciprocal_s14[15:8]});
        var_ok_s15 <= var_ok_s14;
        mean_r_s15 <= mean_r_s14;
        mean_g_s15 <= mean_g_s14;
        mean_b_s15 <= mean_b_s14;
    end

    // stage 15: slopes
    assign ar_product = 35'(ar_low_s15) + (35'(ar_high_s15) <<< 8);
    assign ab_product = 35'(ab_low_s15) + (35'(ab_high_s15) <<< 8);

    pfc_clock_gate u_gate_s16 (
        .clk         (clk),
        .enable      (slot[15]),
        .test_enable (cg_test),
        .gated_clk   (clk_s16)
    );

    always_ff @(posedge clk_s16) begin
        slope_r_s16 <= saturate_16(ar_product[34:16]);
        slope_b_s16 <= saturate_16(ab_product[34:16]);
        var_ok_s16 <= var_ok_s15;
        mean_r_s16 <= mean_r_s15;
        mean_g_s16 <= mean_g_s15;
        mean_b_s16 <= mean_b_s15;
    end

endmodule
