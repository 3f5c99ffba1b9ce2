module pfc_stats #(
    parameter int RADIUS = 5
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cg_test,
    input  logic [31:0]  s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tuser,
    input  logic         s_axis_tlast,
    output logic         s_axis_tready,
    input  logic         cfg_enable,
    input  logic [8:0]   cfg_width,
    input  logic [10:0]  cfg_height,
    input  logic [29:0]  leave_pixel_s3,
    output logic         err_row,
    output logic         err_sof,
    output logic         busy,
    output logic         slot_s1,
    output logic [30:0]  pixel_s1,
    output logic [3:0]   enter_ring_s1,
    output logic [7:0]   enter_col_s1,
    output logic         ctr_valid_s1,
    output logic [3:0]   ctr_ring_s1,
    output logic [7:0]   ctr_col_s1,
    output logic         out_valid_s3,
    output logic         out_interior_s3,
    output logic         out_last_s3,
    output logic         slot_s4,
    output logic         first_row_s4,
    output logic [113:0] enter_terms_s4,
    output logic [113:0] leave_terms_s4,
    output logic         first_col_s5,
    output logic         tail_s5
);

    localparam int N1 = 2 * RADIUS + 1;

    typedef enum logic [1:0] {
        SYNC,
        RUN,
        FLUSH,
        WAIT
    } stripe_state_t;

    function automatic logic [113:0] pixel_terms(input logic [29:0] pixel);
        logic [9:0]  red;
        logic [9:0]  green;
        logic [9:0]  blue;
        logic [19:0] green_green;
        logic [19:0] red_green;
        logic [19:0] blue_green;

        red = pixel[29:20];
        green = pixel[19:10];
        blue = pixel[9:0];

        green_green = green * green;
        red_green = red * green;
        blue_green = blue * green;

        return {4'b0, blue_green, 4'b0, red_green, 4'b0, green_green, 4'b0, blue, 4'b0, red, 4'b0, green};
    endfunction

    stripe_state_t state;
    stripe_state_t state_next;

    logic [8:0]  width;
    logic [10:0] height;
    logic [7:0]  width_last;
    logic [10:0] height_last;

    logic [7:0]  enter_col;
    logic [11:0] enter_row;
    logic [3:0]  enter_ring;
    logic        enter_col_last;
    logic        enter_row_last;

    logic        centre_active;
    logic [7:0]  centre_col;
    logic [10:0] centre_row;
    logic [3:0]  centre_ring;
    logic        centre_col_last;
    logic        centre_row_last;

    logic        transfer;
    logic        start;
    logic        take;
    logic        slot_s0;
    logic        centre_valid;
    logic        last_in;
    logic        last_out;
    logic        column_inside;
    logic        row_inside;

    logic [7:0]  enter_col_step;
    logic [11:0] enter_row_step;
    logic [3:0]  enter_ring_step;
    logic [7:0]  centre_col_step;
    logic [10:0] centre_row_step;
    logic [3:0]  centre_ring_step;

    logic        clk_s1;
    logic        clk_s2;
    logic        clk_s3;
    logic        clk_s4;
    logic        clk_s5;

    logic        slot_s2;
    logic        slot_s3;
    logic        out_valid_s2;

    logic        first_row_s1;
    logic        leave_zero_s1;
    logic        first_col_s1;
    logic        tail_s1;
    logic        out_interior_s1;
    logic        out_last_s1;

    logic [29:0] pixel_s2;
    logic        first_row_s2;
    logic        leave_zero_s2;
    logic        first_col_s2;
    logic        tail_s2;
    logic        out_interior_s2;
    logic        out_last_s2;

    logic [29:0] pixel_s3;
    logic        first_row_s3;
    logic        leave_zero_s3;
    logic        first_col_s3;
    logic        tail_s3;

    logic        first_col_s4;
    logic        tail_s4;

    // input handshake and slots
    assign transfer = s_axis_tvalid && s_axis_tready;
    assign start = transfer && (state == WAIT || (state == SYNC && s_axis_tuser));
    assign take = start || (transfer && state == RUN);
    assign slot_s0 = take || state == FLUSH;

    assign centre_valid = centre_active || (enter_col == 8'(RADIUS) && enter_row == 12'(RADIUS));
    assign last_in = take && state == RUN && enter_col_last && enter_row_last;
    assign last_out = state == FLUSH && centre_col_last && centre_row_last;

    always_comb begin
        state_next = state;
        case (state)
            SYNC: begin
                if (start) begin
                    state_next = RUN;
                end
            end
            RUN: begin
                if (last_in) begin
                    state_next = FLUSH;
                end
            end
            FLUSH: begin
                if (last_out) begin
                    state_next = WAIT;
                end
            end
            default: begin
                if (start) begin
                    state_next = RUN;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SYNC;
            s_axis_tready <= 1'b0;
        end else begin
            state <= state_next;
            s_axis_tready <= state_next == RUN || ((state_next == SYNC || state_next == WAIT) && cfg_enable);
        end
    end

    assign busy = state == RUN || state == FLUSH;

    // geometry, sampled on the first transfer of a stripe
    always_ff @(posedge clk) begin
        if (state == SYNC || state == WAIT) begin
            width <= cfg_width;
            height <= cfg_height;
            width_last <= 8'(cfg_width - 9'd1);
            height_last <= cfg_height - 11'd1;
        end
    end

    // entering and centre positions
    assign enter_col_step = enter_col + 8'd1;
    assign enter_row_step = enter_row + 12'd1;
    assign enter_ring_step = (enter_ring == 4'd11) ? 4'd0 : enter_ring + 4'd1;
    assign centre_col_step = centre_col + 8'd1;
    assign centre_row_step = centre_row + 11'd1;
    assign centre_ring_step = (centre_ring == 4'd11) ? 4'd0 : centre_ring + 4'd1;

    // Position 0 is never the last of a row or column because the register
    // block keeps the width and height at 16 or more.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enter_col <= '0;
            enter_row <= '0;
            enter_ring <= '0;
            enter_col_last <= 1'b0;
            enter_row_last <= 1'b0;
            centre_active <= 1'b0;
            centre_col <= '0;
            centre_row <= '0;
            centre_ring <= '0;
            centre_col_last <= 1'b0;
            centre_row_last <= 1'b0;
        end else if (last_out) begin
            enter_col <= '0;
            enter_row <= '0;
            enter_ring <= '0;
            enter_col_last <= 1'b0;
            enter_row_last <= 1'b0;
            centre_active <= 1'b0;
            centre_col <= '0;
            centre_row <= '0;
            centre_ring <= '0;
            centre_col_last <= 1'b0;
            centre_row_last <= 1'b0;
        end else if (slot_s0) begin
            if (enter_col_last) begin
                enter_col <= '0;
                enter_col_last <= 1'b0;
                enter_row <= enter_row_step;
                enter_row_last <= enter_row_step == {1'b0, height_last};
                enter_ring <= enter_ring_step;
            end else begin
                enter_col <= enter_col_step;
                enter_col_last <= enter_col_step == width_last;
            end

            if (centre_valid) begin
                centre_active <= 1'b1;
                if (centre_col_last) begin
                    centre_col <= '0;
                    centre_col_last <= 1'b0;
                    centre_row <= centre_row_step;
                    centre_row_last <= centre_row_step == height_last;
                    centre_ring <= centre_ring_step;
                end else begin
                    centre_col <= centre_col_step;
                    centre_col_last <= centre_col_step == width_last;
                end
            end
        end
    end

    assign column_inside = centre_col >= 8'(RADIUS) && {1'b0, centre_col} < width - 9'(RADIUS);
    assign row_inside = centre_row >= 11'(RADIUS) && centre_row < height - 11'(RADIUS);

    // valid bits and error pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_s1 <= 1'b0;
            ctr_valid_s1 <= 1'b0;
            err_row <= 1'b0;
            err_sof <= 1'b0;
            slot_s2 <= 1'b0;
            out_valid_s2 <= 1'b0;
            slot_s3 <= 1'b0;
            out_valid_s3 <= 1'b0;
            slot_s4 <= 1'b0;
        end else begin
            slot_s1 <= slot_s0;
            ctr_valid_s1 <= slot_s0 && centre_valid;
            err_row <= take && (s_axis_tlast != enter_col_last);
            err_sof <= take && !start && s_axis_tuser;
            slot_s2 <= slot_s1;
            out_valid_s2 <= ctr_valid_s1;
            slot_s3 <= slot_s2;
            out_valid_s3 <= out_valid_s2;
            slot_s4 <= slot_s3;
        end
    end

    // stage 1
    pfc_clock_gate u_gate_s1 (
        .clk         (clk),
        .enable      (slot_s0),
        .test_enable (cg_test),
        .gated_clk   (clk_s1)
    );

    always_ff @(posedge clk_s1) begin
        pixel_s1 <= (state == FLUSH) ? 31'd0 : {s_axis_tuser, s_axis_tdata[29:0]};
        enter_ring_s1 <= enter_ring;
        enter_col_s1 <= enter_col;
        ctr_ring_s1 <= centre_ring;
        ctr_col_s1 <= centre_col;
        first_row_s1 <= enter_row == 12'd0;
        leave_zero_s1 <= enter_row < 12'(N1);
        first_col_s1 <= enter_col == 8'd0;
        tail_s1 <= enter_col >= 8'(N1);
        out_interior_s1 <= column_inside && row_inside;
        out_last_s1 <= centre_col_last;
    end

    // stage 2
    pfc_clock_gate u_gate_s2 (
        .clk         (clk),
        .enable      (slot_s1),
        .test_enable (cg_test),
        .gated_clk   (clk_s2)
    );

    always_ff @(posedge clk_s2) begin
        pixel_s2 <= pixel_s1[29:0];
        first_row_s2 <= first_row_s1;
        leave_zero_s2 <= leave_zero_s1;
        first_col_s2 <= first_col_s1;
        tail_s2 <= tail_s1;
        out_interior_s2 <= out_interior_s1;
        out_last_s2 <= out_last_s1;
    end

    // stage 3
    pfc_clock_gate u_gate_s3 (
        .clk         (clk),
        .enable      (slot_s2),
        .test_enable (cg_test),
        .gated_clk   (clk_s3)
    );

    always_ff @(posedge clk_s3) begin
        pixel_s3 <= pixel_s2;
        first_row_s3 <= first_row_s2;
        leave_zero_s3 <= leave_zero_s2;
        first_col_s3 <= first_col_s2;
        tail_s3 <= tail_s2;
        out_interior_s3 <= out_interior_s2;
        out_last_s3 <= out_last_s2;
    end

    // products of the entering and leaving pixel
    pfc_clock_gate u_gate_s4 (
        .clk         (clk),
        .enable      (slot_s3),
        .test_enable (cg_test),
        .gated_clk   (clk_s4)
    );

    always_ff @(posedge clk_s4) begin
        enter_terms_s4 <= pixel_terms(pixel_s3);
        leave_terms_s4 <= leave_zero_s3 ? 114'd0 : pixel_terms(leave_pixel_s3);
        first_row_s4 <= first_row_s3;
        first_col_s4 <= first_col_s3;
        tail_s4 <= tail_s3;
    end

    // stage 5
    pfc_clock_gate u_gate_s5 (
        .clk         (clk),
        .enable      (slot_s4),
        .test_enable (cg_test),
        .gated_clk   (clk_s5)
    );

    always_ff @(posedge clk_s5) begin
        first_col_s5 <= first_col_s4;
        tail_s5 <= tail_s4;
    end

endmodule
