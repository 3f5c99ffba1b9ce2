module pfc_correct #(
    parameter int RADIUS = 5
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cg_test,
    input  logic [30:0] ctr_pixel_s3,
    input  logic        out_valid_s3,
    input  logic        out_interior_s3,
    input  logic        out_last_s3,
    input  logic [15:0] slope_r_s16,
    input  logic [15:0] slope_b_s16,
    input  logic [9:0]  mean_r_s16,
    input  logic [9:0]  mean_g_s16,
    input  logic [9:0]  mean_b_s16,
    input  logic        var_ok_s16,
    input  logic        cfg_bypass,
    input  logic [9:0]  cfg_bright_thr,
    input  logic [9:0]  cfg_chroma_thr,
    input  logic [4:0]  cfg_strength,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast
);

    function automatic logic [9:0] clamp_code(input logic signed [17:0] value);
        if (value < 18'sd0) begin
            return 10'd0;
        end else if (value > 18'sd1023) begin
            return 10'd1023;
        end else begin
            return value[9:0];
        end
    endfunction

    // the mean and the rounding constant enter the sum below the shift, which is exact
    function automatic logic [9:0] prediction(
        input logic signed [18:0] low,
        input logic signed [18:0] high,
        input logic [9:0]         mean
    );
        logic signed [27:0] base;
        logic signed [27:0] sum;
        base = {8'b0, mean, 10'd512};
        sum = 28'(low) + (28'(high) <<< 8) + base;
        return clamp_code(sum[27:10]);
    endfunction

    function automatic logic departs(input logic signed [10:0] difference, input logic [9:0] threshold);
        logic [10:0] magnitude;
        magnitude = (difference < 11'sd0) ? 11'(-difference) : 11'(difference);
        return magnitude >= {1'b0, threshold};
    endfunction

    // signed locals in place of $signed({1'b0, x}), which Verilator 5.046 extends wrongly inside functions
    function automatic logic [9:0] blend(
        input logic [9:0]         centre,
        input logic signed [10:0] difference,
        input logic [4:0]         strength
    );
        logic signed [5:0]  weight;
        logic signed [16:0] base;
        logic signed [16:0] weighted;
        logic signed [16:0] sum;
        weight = {1'b0, strength};
        base = {7'b0, centre};
        weighted = weight * difference;
        sum = base + (weighted >>> 4);
        return sum[9:0];
    endfunction

    logic [20:4] valid;

    logic [32:0] centre_s16;

    logic        clk_s17;
    logic        clk_s18;
    logic        clk_s19;
    logic        clk_s20;

    logic [9:0]  green_s16;
    logic signed [10:0] green_offset;

    logic [32:0] centre_s17;
    logic signed [18:0] low_r_s17;
    logic signed [18:0] high_r_s17;
    logic signed [18:0] low_b_s17;
    logic signed [18:0] high_b_s17;
    logic [9:0]  mean_r_s17;
    logic [9:0]  mean_b_s17;
    logic        bright_s17;
    logic        var_ok_s17;

    logic [32:0] centre_s18;
    logic [9:0]  predict_r_s18;
    logic [9:0]  predict_b_s18;
    logic        bright_s18;
    logic        var_ok_s18;
    logic signed [10:0] difference_r;
    logic signed [10:0] difference_b;

    logic [32:0] centre_s19;
    logic signed [10:0] difference_r_s19;
    logic signed [10:0] difference_b_s19;
    logic        qualify_s19;

    logic [9:0]  red_s20;
    logic [9:0]  green_s20;
    logic [9:0]  blue_s20;
    logic        tuser_s20;
    logic        last_s20;

    // beat valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[19:4], out_valid_s3};
        end
    end

    // carry the centre pixel and its flags from stage 3
    for (genvar stage = 4; stage <= 16; stage++) begin : g_carry
        logic        clk_stage;
        logic [32:0] centre;

        if (stage == 4) begin : g_first
            pfc_clock_gate u_gate (
                .clk         (clk),
                .enable      (out_valid_s3),
                .test_enable (cg_test),
                .gated_clk   (clk_stage)
            );

            always_ff @(posedge clk_stage) begin
                centre <= {out_last_s3, out_interior_s3, ctr_pixel_s3};
            end
        end else begin : g_next
            pfc_clock_gate u_gate (
                .clk         (clk),
                .enable      (valid[stage - 1]),
                .test_enable (cg_test),
                .gated_clk   (clk_stage)
            );

            always_ff @(posedge clk_stage) begin
                centre <= g_carry[stage - 1].centre;
            end
        end
    end

    assign centre_s16 = g_carry[16].centre;

    // stage 16: green offset, slope products by halves of the slope
    assign green_s16 = centre_s16[19:10];
    assign green_offset = $signed({1'b0, green_s16}) - $signed({1'b0, mean_g_s16});

    pfc_clock_gate u_gate_s17 (
        .clk         (clk),
        .enable      (valid[16]),
        .test_enable (cg_test),
        .gated_clk   (clk_s17)
    );

    always_ff @(posedge clk_s17) begin
        centre_s17 <= centre_s16;
        low_r_s17 <= $signed({1'b0, slope_r_s16[7:0]}) * green_offset;
        high_r_s17 <= $signed(slope_r_s16[15:8]) * green_offset;
        low_b_s17 <= $signed({1'b0, slope_b_s16[7:0]}) * green_offset;
        high_b_s17 <= $signed(slope_b_s16[15:8]) * green_offset;
        mean_r_s17 <= mean_r_s16;
        mean_b_s17 <= mean_b_s16;
        bright_s17 <= mean_g_s16 >= cfg_bright_thr;
        var_ok_s17 <= var_ok_s16;
    end

    // stage 17: predictions
    pfc_clock_gate u_gate_s18 (
        .clk         (clk),
        .enable      (valid[17]),
        .test_enable (cg_test),
        .gated_clk   (clk_s18)
    );

    always_ff @(posedge clk_s18) begin
        centre_s18 <= centre_s17;
        predict_r_s18 <= prediction(low_r_s17, high_r_s17, mean_r_s17);
        predict_b_s18 <= prediction(low_b_s17, high_b_s17, mean_b_s17);
        bright_s18 <= bright_s17;
        var_ok_s18 <= var_ok_s17;
    end

    // stage 18: chroma tests and qualify
    assign difference_r = $signed({1'b0, predict_r_s18}) - $signed({1'b0, centre_s18[29:20]});
    assign difference_b = $signed({1'b0, predict_b_s18}) - $signed({1'b0, centre_s18[9:0]});

    pfc_clock_gate u_gate_s19 (
        .clk         (clk),
        .enable      (valid[18]),
        .test_enable (cg_test),
        .gated_clk   (clk_s19)
    );

    always_ff @(posedge clk_s19) begin
        centre_s19 <= centre_s18;
        difference_r_s19 <= difference_r;
        difference_b_s19 <= difference_b;
        qualify_s19 <= centre_s18[31] && !cfg_bypass && bright_s18 && var_ok_s18
            && (departs(difference_r, cfg_chroma_thr) || departs(difference_b, cfg_chroma_thr));
    end

    // stage 19: blend and output register
    pfc_clock_gate u_gate_s20 (
        .clk         (clk),
        .enable      (valid[19]),
        .test_enable (cg_test),
        .gated_clk   (clk_s20)
    );

    always_ff @(posedge clk_s20) begin
        green_s20 <= centre_s19[19:10];
        if (qualify_s19) begin
            red_s20 <= blend(centre_s19[29:20], difference_r_s19, cfg_strength);
            blue_s20 <= blend(centre_s19[9:0], difference_b_s19, cfg_strength);
        end else begin
            red_s20 <= centre_s19[29:20];
            blue_s20 <= centre_s19[9:0];
        end
    end

    // The beat flags are reset so that they are known before the first beat.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tuser_s20 <= 1'b0;
            last_s20 <= 1'b0;
        end else if (valid[19]) begin
            tuser_s20 <= centre_s19[30];
            last_s20 <= centre_s19[32];
        end
    end

    assign m_axis_tdata = {2'b0, red_s20, green_s20, blue_s20};
    assign m_axis_tvalid = valid[20];
    assign m_axis_tuser = tuser_s20;
    assign m_axis_tlast = last_s20;

endmodule
