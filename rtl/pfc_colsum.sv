module pfc_colsum (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cg_test,
    input  logic         slot_s1,
    input  logic [7:0]   enter_col_s1,
    input  logic         slot_s4,
    input  logic         first_row_s4,
    input  logic [113:0] enter_terms_s4,
    input  logic [113:0] leave_terms_s4,
    output logic         slot_s5,
    output logic [113:0] col_s5
);

    logic         slot_s2;
    logic         slot_s3;
    logic         clk_s2;
    logic         clk_s3;
    logic         clk_s4;
    logic         clk_s5;

    logic [7:0]   column_s2;
    logic [7:0]   column_s3;
    logic [7:0]   column_s4;
    logic [7:0]   column_s5;

    logic [127:0] read_word;
    logic [113:0] read_s3;
    logic [113:0] read_s4;
    logic [113:0] column_base;
    logic [113:0] column_next;
    logic [127:0] write_word;

    pfc_sram_cs u_cs0 (
        .clk    (clk),
        .en0    (slot_s5),
        .we0    (slot_s5),
        .addr0  (column_s5),
        .wdata0 (write_word[31:0]),
        .rdata0 (),
        .en1    (slot_s1),
        .addr1  (enter_col_s1),
        .rdata1 (read_word[31:0])
    );

    pfc_sram_cs u_cs1 (
        .clk    (clk),
        .en0    (slot_s5),
        .we0    (slot_s5),
        .addr0  (column_s5),
        .wdata0 (write_word[63:32]),
        .rdata0 (),
        .en1    (slot_s1),
        .addr1  (enter_col_s1),
        .rdata1 (read_word[63:32])
    );

    pfc_sram_cs u_cs2 (
        .clk    (clk),
        .en0    (slot_s5),
        .we0    (slot_s5),
        .addr0  (column_s5),
        .wdata0 (write_word[95:64]),
        .rdata0 (),
        .en1    (slot_s1),
        .addr1  (enter_col_s1),
        .rdata1 (read_word[95:64])
    );

    pfc_sram_cs u_cs3 (
        .clk    (clk),
        .en0    (slot_s5),
        .we0    (slot_s5),
        .addr0  (column_s5),
        .wdata0 (write_word[127:96]),
        .rdata0 (),
        .en1    (slot_s1),
        .addr1  (enter_col_s1),
        .rdata1 (read_word[127:96])
    );

    assign write_word = {14'd0, col_s5};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_s2 <= 1'b0;
            slot_s3 <= 1'b0;
            slot_s5 <= 1'b0;
        end else begin
            slot_s2 <= slot_s1;
            slot_s3 <= slot_s2;
            slot_s5 <= slot_s4;
        end
    end

    // column address to the write-back
    pfc_clock_gate u_gate_s2 (
        .clk         (clk),
        .enable      (slot_s1),
        .test_enable (cg_test),
        .gated_clk   (clk_s2)
    );

    always_ff @(posedge clk_s2) begin
        column_s2 <= enter_col_s1;
    end

    // read capture at the macro pins
    pfc_clock_gate u_gate_s3 (
        .clk         (clk),
        .enable      (slot_s2),
        .test_enable (cg_test),
        .gated_clk   (clk_s3)
    );

    always_ff @(posedge clk_s3) begin
        column_s3 <= column_s2;
        read_s3 <= read_word[113:0];
    end

    pfc_clock_gate u_gate_s4 (
        .clk         (clk),
        .enable      (slot_s3),
        .test_enable (cg_test),
        .gated_clk   (clk_s4)
    );

    always_ff @(posedge clk_s4) begin
        column_s4 <= column_s3;
        read_s4 <= read_s3;
    end

    // column update, modulo each field
    assign column_base = first_row_s4 ? 114'd0 : read_s4;

    for (genvar f = 0; f < 3; f++) begin : value_field
        assign column_next[14*f +: 14] = column_base[14*f +: 14] + enter_terms_s4[14*f +: 14] - leave_terms_s4[14*f +: 14];
    end

    for (genvar f = 0; f < 3; f++) begin : product_field
        assign column_next[42+24*f +: 24] = column_base[42+24*f +: 24] + enter_terms_s4[42+24*f +: 24] - leave_terms_s4[42+24*f +: 24];
    end

    pfc_clock_gate u_gate_s5 (
        .clk         (clk),
        .enable      (slot_s4),
        .test_enable (cg_test),
        .gated_clk   (clk_s5)
    );

    always_ff @(posedge clk_s5) begin
        column_s5 <= column_s4;
        col_s5 <= column_next;
    end

endmodule
