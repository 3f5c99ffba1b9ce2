`timescale 1ns / 1ps

module reset_xprop_tb;

    localparam real PIX_HALF_PERIOD = 5.88;
    localparam real REG_HALF_PERIOD = 20.0;
    localparam real RESET_LENGTH = 160.0;
    localparam int PIX_CYCLES = 400;

    logic        pix_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        pix_rst_n = 1'bx;
    logic        reg_rst_n = 1'bx;
    logic [31:0] s_axis_tdata = 'x;
    logic        s_axis_tvalid = 1'bx;
    logic        s_axis_tuser = 1'bx;
    logic        s_axis_tlast = 1'bx;
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        reg_req = 1'bx;
    logic        reg_write = 1'bx;
    logic [7:0]  reg_addr = 'x;
    logic [15:0] reg_wdata = 'x;
    logic        reg_ack;
    logic [15:0] reg_rdata;
    logic        scan_en = 1'bx;
    logic        test_mode = 1'bx;
    logic [7:0]  scan_in = 'x;
    logic [7:0]  scan_out;

    pecten_pfc dut (
        .pix_clk       (pix_clk),
        .pix_rst_n     (pix_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(PIX_HALF_PERIOD) pix_clk = ~pix_clk;
    always #(REG_HALF_PERIOD) reg_clk = ~reg_clk;

    logic [4:0] controls;
    assign controls = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, reg_ack};

    string names [5] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "reg_ack"};
    bit checking = 1'b0;
    int unknown [5] = '{default: 0};
    realtime first_unknown [5];
    int acknowledges = 0;
    int failures = 0;

    // controls sampled at every falling edge once the resets are released
    always @(negedge pix_clk or negedge reg_clk) begin
        if (checking) begin
            for (int index = 0; index < 5; index++) begin
                if ($isunknown(controls[4 - index])) begin
                    if (unknown[index] == 0) begin
                        first_unknown[index] = $realtime;
                    end
                    unknown[index]++;
                end
            end
        end
    end

    always @(posedge reg_clk) begin
        if (reg_ack === 1'b1) begin
            acknowledges++;
        end
    end

    initial begin
        // all unknown at first, then both resets together for the shortest time allowed
        #3.1;
        pix_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        s_axis_tdata = '0;
        s_axis_tvalid = 1'b0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        #(RESET_LENGTH);
        pix_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        checking = 1'b1;

        // idle, then one read of CTRL through the bridge
        repeat (PIX_CYCLES / 2) @(posedge pix_clk);
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_addr = 8'h00;
        fork
            @(posedge reg_clk iff reg_ack === 1'b1);
            #2us;
        join_any
        disable fork;
        @(negedge reg_clk);
        reg_req = 1'b0;
        repeat (PIX_CYCLES / 2) @(posedge pix_clk);
        checking = 1'b0;

        for (int index = 0; index < 5; index++) begin
            if (unknown[index]) begin
                $error("xprop: %s unknown at %0d edges after reset, first at %0.2f ns", names[index], unknown[index],
                       first_unknown[index]);
                failures++;
            end else begin
                $display("xprop: %s known on every edge after reset", names[index]);
            end
        end
        if (acknowledges != 1 || reg_rdata !== 16'h0001) begin
            $error("xprop: the read of CTRL gave %0d acknowledges and %h", acknowledges, reg_rdata);
            failures++;
        end
        if (failures) begin
            $fatal(1, "xprop: FAIL, %0d check(s)", failures);
        end
        $display("xprop: pass, %0d pix_clk cycles after both resets", PIX_CYCLES);
        $finish;
    end

endmodule
