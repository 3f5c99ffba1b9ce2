`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real HALF_PERIOD = 20.0;
    localparam int MARGIN = 64;

    logic        pix_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        pix_rst_n = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic [31:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [15:0] reg_wdata = '0;
    logic        reg_ack;
    logic [15:0] reg_rdata;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [7:0]  scan_in = '0;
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

    // both clocks at 25 MHz in shift
    always #(HALF_PERIOD) begin
        pix_clk = ~pix_clk;
        reg_clk = ~reg_clk;
    end

    int length [CHAINS];
    int longest;
    int cycles;
    bit sent [CHAINS][$];
    bit seen [CHAINS][$];
    int failures;

    // the shortest delay that the whole output agrees with, or -1
    function automatic int found_length(int chain);
        for (int delay = 1; delay < cycles - MARGIN; delay++) begin
            bit agrees = 1'b1;
            for (int cycle = delay; cycle < cycles && agrees; cycle++) begin
                agrees = seen[chain][cycle] == sent[chain][cycle - delay];
            end
            if (agrees) begin
                return delay;
            end
        end
        return -1;
    endfunction

    initial begin
        int seed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
                $fatal(1, "scan: no length for chain %0d", chain);
            end
            longest = length[chain] > longest ? length[chain] : longest;
        end
        cycles = 2 * longest + MARGIN;

        // Sample at each falling edge, then drive the next bit and random functional inputs. A bit
        // driven at falling edge n is captured at the next rising edge and leaves the last flop of a
        // chain of length L by falling edge n + L.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain].push_back(scan_out[chain]);
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain].push_back(1'($urandom));
                scan_in[chain] = sent[chain][cycle];
            end
            s_axis_tdata = $urandom;
            {s_axis_tvalid, s_axis_tuser, s_axis_tlast, reg_req, reg_write} = 5'($urandom);
            reg_addr = 8'($urandom);
            reg_wdata = 16'($urandom);
            @(negedge pix_clk);
        end

        // every bit out of a chain is the bit sent in its length earlier
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int errors = 0;
            automatic int first = -1;

            for (int cycle = length[chain]; cycle < cycles; cycle++) begin
                if (seen[chain][cycle] !== sent[chain][cycle - length[chain]]) begin
                    errors++;
                    first = first < 0 ? cycle : first;
                end
            end
            if (errors == 0) begin
                $display("scan: chain %0d shifts %0d bits intact over %0d flops", chain,
                         cycles - length[chain], length[chain]);
            end else begin
                $display("scan: chain %0d FAIL, %0d of %0d bits wrong from cycle %0d, expected length %0d, the output fits length %0d",
                         chain, errors, cycles - length[chain], first, length[chain], found_length(chain));
                failures++;
            end
        end

        if (failures) begin
            $fatal(1, "scan: shift FAIL on %0d chain(s)", failures);
        end
        $display("scan: shift pass, %0d cycles at 25 MHz", cycles);
        $finish;
    end

endmodule
