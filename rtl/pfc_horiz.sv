module pfc_horiz #(
    parameter int RADIUS = 5
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cg_test,
    input  logic         slot_s5,
    input  logic [113:0] col_s5,
    input  logic         first_col_s5,
    input  logic         tail_s5,
    output logic         slot_s7,
    output logic [131:0] box_s7
);

    localparam int N1 = 2 * RADIUS + 1;

    logic                 clk_delay;
    logic                 clk_s6;
    logic                 clk_s7;
    logic                 slot_s6;

    logic [N1-1:0][113:0] delay;
    logic [113:0]         leaving;
    logic [119:0]         difference;
    logic [119:0]         difference_s6;
    logic                 first_col_s6;
    logic [131:0]         box_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_s6 <= 1'b0;
            slot_s7 <= 1'b0;
        end else begin
            slot_s6 <= slot_s5;
            slot_s7 <= slot_s6;
        end
    end

    // column sums of the last N1 slots
    pfc_clock_gate u_gate_delay (
        .clk         (clk),
        .enable      (slot_s5),
        .test_enable (cg_test),
        .gated_clk   (clk_delay)
    );

    always_ff @(posedge clk_delay) begin
        delay[0] <= col_s5;
        for (int i = 1; i < N1; i++) begin
            delay[i] <= delay[i-1];
        end
    end

    // new column minus the column leaving the window
    assign leaving = tail_s5 ? delay[N1-1] : 114'd0;

    for (genvar f = 0; f < 3; f++) begin : value_difference
        assign difference[15*f +: 15] = {1'b0, col_s5[14*f +: 14]} - {1'b0, leaving[14*f +: 14]};
    end

    for (genvar f = 0; f < 3; f++) begin : product_difference
        assign difference[45+25*f +: 25] = {1'b0, col_s5[42+24*f +: 24]} - {1'b0, leaving[42+24*f +: 24]};
    end

    pfc_clock_gate u_gate_s6 (
        .clk         (clk),
        .enable      (slot_s5),
        .test_enable (cg_test),
        .gated_clk   (clk_s6)
    );

    always_ff @(posedge clk_s6) begin
        difference_s6 <= difference;
        first_col_s6 <= first_col_s5;
    end

    // box sums restart at column 0
    assign box_base = first_col_s6 ? 132'd0 : box_s7;

    pfc_clock_gate u_gate_s7 (
        .clk         (clk),
        .enable      (slot_s6),
        .test_enable (cg_test),
        .gated_clk   (clk_s7)
    );

    always_ff @(posedge clk_s7) begin
        for (int f = 0; f < 3; f++) begin
            box_s7[17*f +: 17] <= box_base[17*f +: 17] + {{2{difference_s6[15*f+14]}}, difference_s6[15*f +: 15]};
        end
        for (int f = 0; f < 3; f++) begin
            box_s7[51+27*f +: 27] <= box_base[51+27*f +: 27] + {{2{difference_s6[45+25*f+24]}}, difference_s6[45+25*f +: 25]};
        end
    end

endmodule
