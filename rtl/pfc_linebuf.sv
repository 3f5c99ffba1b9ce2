module pfc_linebuf #(
    parameter int RADIUS = 5
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cg_test,
    input  logic        slot_s1,
    input  logic [30:0] pixel_s1,
    input  logic [3:0]  enter_ring_s1,
    input  logic [7:0]  enter_col_s1,
    input  logic        ctr_valid_s1,
    input  logic [3:0]  ctr_ring_s1,
    input  logic [7:0]  ctr_col_s1,
    output logic [29:0] leave_pixel_s3,
    output logic [30:0] ctr_pixel_s3
);

    localparam int N1 = 2 * RADIUS + 1;
    localparam int MACROS = 6;
    localparam logic [4:0] LEAVE_OFFSET = 5'(12 - N1);

    logic [4:0]              leave_sum;
    logic [3:0]              leave_ring;

    logic [2:0]              enter_macro;
    logic                    enter_half;
    logic [2:0]              leave_macro;
    logic                    leave_half;
    logic [2:0]              centre_macro;
    logic                    centre_half;

    logic [MACROS-1:0]       write_here;
    logic [MACROS-1:0]       leave_here;
    logic [MACROS-1:0]       centre_here;

    logic [MACROS-1:0]       port0_enable;
    logic [MACROS-1:0]       port0_write;
    logic [MACROS-1:0][8:0]  port0_address;
    logic [31:0]             write_word;
    logic [MACROS-1:0]       port1_enable;
    logic [8:0]              port1_address;
    logic [MACROS-1:0][31:0] port0_word;
    logic [MACROS-1:0][31:0] port1_word;

    logic                    slot_s2;
    logic                    clk_s2;
    logic                    clk_s3;
    logic [MACROS-1:0]       leave_select_s2;
    logic [MACROS-1:0]       centre_select_s2;
    logic [MACROS-1:0]       leave_select_s3;
    logic [MACROS-1:0]       centre_select_s3;
    logic [MACROS-1:0][29:0] leave_word_s3;
    logic [MACROS-1:0][30:0] centre_word_s3;

    // ring position to macro and half
    // The leaving row is N1 rows back, which on the twelve-row ring is 12 - N1 ahead.
    assign leave_sum = {1'b0, enter_ring_s1} + LEAVE_OFFSET;
    assign leave_ring = (leave_sum >= 5'd12) ? 4'(leave_sum - 5'd12) : leave_sum[3:0];

    assign enter_half = enter_ring_s1 >= 4'd6;
    assign enter_macro = enter_half ? 3'(enter_ring_s1 - 4'd6) : enter_ring_s1[2:0];
    assign leave_half = leave_ring >= 4'd6;
    assign leave_macro = leave_half ? 3'(leave_ring - 4'd6) : leave_ring[2:0];
    assign centre_half = ctr_ring_s1 >= 4'd6;
    assign centre_macro = centre_half ? 3'(ctr_ring_s1 - 4'd6) : ctr_ring_s1[2:0];

    // port controls per macro
    always_comb begin
        for (int m = 0; m < MACROS; m++) begin
            write_here[m] = enter_macro == 3'(m);
            leave_here[m] = leave_macro == 3'(m);
            centre_here[m] = centre_macro == 3'(m);
            port0_enable[m] = slot_s1 && (write_here[m] || leave_here[m]);
            port0_write[m] = slot_s1 && write_here[m];
            port0_address[m] = {write_here[m] ? enter_half : leave_half, enter_col_s1};
            port1_enable[m] = ctr_valid_s1 && centre_here[m];
        end
    end

    assign write_word = {1'b0, pixel_s1};
    assign port1_address = {centre_half, ctr_col_s1};

    pfc_sram_lb u_lb0 (
        .clk    (clk),
        .en0    (port0_enable[0]),
        .we0    (port0_write[0]),
        .addr0  (port0_address[0]),
        .wdata0 (write_word),
        .rdata0 (port0_word[0]),
        .en1    (port1_enable[0]),
        .addr1  (port1_address),
        .rdata1 (port1_word[0])
    );

    pfc_sram_lb u_lb1 (
        .clk    (clk),
        .en0    (port0_enable[1]),
        .we0    (port0_write[1]),
        .addr0  (port0_address[1]),
        .wdata0 (write_word),
        .rdata0 (port0_word[1]),
        .en1    (port1_enable[1]),
        .addr1  (port1_address),
        .rdata1 (port1_word[1])
    );

    pfc_sram_lb u_lb2 (
        .clk    (clk),
        .en0    (port0_enable[2]),
        .we0    (port0_write[2]),
        .addr0  (port0_address[2]),
        .wdata0 (write_word),
        .rdata0 (port0_word[2]),
        .en1    (port1_enable[2]),
        .addr1  (port1_address),
        .rdata1 (port1_word[2])
    );

    pfc_sram_lb u_lb3 (
        .clk    (clk),
        .en0    (port0_enable[3]),
        .we0    (port0_write[3]),
        .addr0  (port0_address[3]),
        .wdata0 (write_word),
        .rdata0 (port0_word[3]),
        .en1    (port1_enable[3]),
        .addr1  (port1_address),
        .rdata1 (port1_word[3])
    );

    pfc_sram_lb u_lb4 (
        .clk    (clk),
        .en0    (port0_enable[4]),
        .we0    (port0_write[4]),
        .addr0  (port0_address[4]),
        .wdata0 (write_word),
        .rdata0 (port0_word[4]),
        .en1    (port1_enable[4]),
        .addr1  (port1_address),
        .rdata1 (port1_word[4])
    );

    pfc_sram_lb u_lb5 (
        .clk    (clk),
        .en0    (port0_enable[5]),
        .we0    (port0_write[5]),
        .addr0  (port0_address[5]),
        .wdata0 (write_word),
        .rdata0 (port0_word[5]),
        .en1    (port1_enable[5]),
        .addr1  (port1_address),
        .rdata1 (port1_word[5])
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_s2 <= 1'b0;
        end else begin
            slot_s2 <= slot_s1;
        end
    end

    // read selects
    pfc_clock_gate u_gate_s2 (
        .clk         (clk),
        .enable      (slot_s1),
        .test_enable (cg_test),
        .gated_clk   (clk_s2)
    );

    always_ff @(posedge clk_s2) begin
        leave_select_s2 <= leave_here;
        centre_select_s2 <= centre_here;
    end

    // read capture at the macro pins
    pfc_clock_gate u_gate_s3 (
        .clk         (clk),
        .enable      (slot_s2),
        .test_enable (cg_test),
        .gated_clk   (clk_s3)
    );

    always_ff @(posedge clk_s3) begin
        leave_select_s3 <= leave_select_s2;
        centre_select_s3 <= centre_select_s2;
        for (int m = 0; m < MACROS; m++) begin
            leave_word_s3[m] <= port0_word[m][29:0];
            centre_word_s3[m] <= port1_word[m][30:0];
        end
    end

    // one-hot read selects
    always_comb begin
        leave_pixel_s3 = '0;
        ctr_pixel_s3 = '0;
        for (int m = 0; m < MACROS; m++) begin
            leave_pixel_s3 |= leave_word_s3[m] & {30{leave_select_s3[m]}};
            ctr_pixel_s3 |= centre_word_s3[m] & {31{centre_select_s3[m]}};
        end
    end

endmodule
