`timescale 1ns / 1ps

// flop stand-ins of the reference netlist, set by hierarchical assignment to state

module capture_dfxtp (
    input  wire CLK,
    input  wire D,
    output wire Q
);
    logic state;
    assign Q = state;
    always @(posedge CLK) state <= D;
endmodule

module capture_dfrtp (
    input  wire CLK,
    input  wire D,
    input  wire RESET_B,
    output wire Q
);
    logic state;
    assign Q = state;
    always @(posedge CLK or negedge RESET_B) begin
        if (RESET_B === 1'b0) state <= 1'b0;
        else if (RESET_B === 1'b1) state <= D;
        else state <= 1'bx;
    end
endmodule

module capture_dfstp (
    input  wire CLK,
    input  wire D,
    input  wire SET_B,
    output wire Q
);
    logic state;
    assign Q = state;
    always @(posedge CLK or negedge SET_B) begin
        if (SET_B === 1'b0) state <= 1'b1;
        else if (SET_B === 1'b1) state <= D;
        else state <= 1'bx;
    end
endmodule

// An unknown DE keeps the state only where D agrees with it, as the kit's mux does.
module capture_edfxtp (
    input  wire CLK,
    input  wire D,
    input  wire DE,
    output wire Q
);
    logic state;
    assign Q = state;
    always @(posedge CLK) begin
        if (DE === 1'b1) state <= D;
        else if (DE !== 1'b0 && D !== state) state <= 1'bx;
    end
endmodule

module capture_tb;

    localparam real HALF_PERIOD = 20.0;

    logic        pix_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        reference_pix_clk = 1'b0;
    logic        reference_reg_clk = 1'b0;
    logic [31:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tlast = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [15:0] reg_wdata = '0;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    wire         s_axis_tready;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tuser;
    wire         m_axis_tlast;
    wire         reg_ack;
    wire  [15:0] reg_rdata;
    wire         reference_s_axis_tready;
    wire  [31:0] reference_m_axis_tdata;
    wire         reference_m_axis_tvalid;
    wire         reference_m_axis_tuser;
    wire         reference_m_axis_tlast;
    wire         reference_reg_ack;
    wire  [15:0] reference_reg_rdata;
    wire  [7:0]  reference_scan_out;

    pecten_pfc dut (
        .pix_clk       (pix_clk),
        .pix_rst_n     (1'b1),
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
        .reg_rst_n     (1'b1),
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

    // the synthesis netlist in functional mode, clocked only in the capture cycle
    pecten_pfc_reference reference (
        .pix_clk       (reference_pix_clk),
        .pix_rst_n     (1'b1),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (reference_s_axis_tready),
        .m_axis_tdata  (reference_m_axis_tdata),
        .m_axis_tvalid (reference_m_axis_tvalid),
        .m_axis_tuser  (reference_m_axis_tuser),
        .m_axis_tlast  (reference_m_axis_tlast),
        .reg_clk       (reference_reg_clk),
        .reg_rst_n     (1'b1),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reference_reg_ack),
        .reg_rdata     (reference_reg_rdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'b0),
        .scan_out      (reference_scan_out)
    );

    `include "capture_tables.svh"

    logic [0:FLOPS-1] loaded;
    logic [0:FLOPS-1] held;
    logic [0:FLOPS-1] expected;
    logic [0:FLOPS-1] captured;
    logic [0:GATES-1] gates;
    logic [0:GATES-1] reference_gates;
    logic [52:0]      outputs;
    logic [52:0]      reference_outputs;
    string            memory_inputs;

    function automatic bit gate_on_pulsed_clock(int gate, bit pulse_reg_clk);
        return GATE_REG_CLK[gate] == pulse_reg_clk;
    endfunction

    initial begin
        int seed;
        int pix_patterns;
        int reg_patterns;
        int patterns;
        string results;
        int file;
        bit pulse_reg_clk;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("pix_patterns=%d", pix_patterns)) $fatal(1, "capture: no +pix_patterns");
        if (!$value$plusargs("reg_patterns=%d", reg_patterns)) $fatal(1, "capture: no +reg_patterns");
        if (!$value$plusargs("results=%s", results)) $fatal(1, "capture: no +results");
        file = $fopen(results, "w");
        if (file == 0) $fatal(1, "capture: can't write %s", results);
        void'($urandom(seed));
        patterns = pix_patterns + reg_patterns;

        force_memory_outputs();

        // Each pass of the loop unloads the last pattern while it loads the next, then captures.
        for (int pattern = 0; pattern <= patterns; pattern++) begin
            for (int flop = 0; flop < FLOPS; flop++) begin
                loaded[flop] = fixed_one(flop) ? 1'b1 : 1'($urandom);
            end

            // shift, a bit in and out of each chain at each falling edge
            for (int cycle = 0; cycle < LONGEST; cycle++) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    automatic int out_position = CHAIN_LENGTH[chain] - 1 - cycle;
                    automatic int in_position = LONGEST - 1 - cycle;
                    if (pattern > 0 && out_position >= 0) begin
                        captured[CHAIN_START[chain] + out_position] = scan_out[chain];
                    end
                    if (in_position < CHAIN_LENGTH[chain]) begin
                        scan_in[chain] = loaded[CHAIN_START[chain] + in_position];
                    end else begin
                        scan_in[chain] = 1'($urandom);
                    end
                end
                #(HALF_PERIOD / 2);
                pix_clk = 1'b1;
                reg_clk = 1'b1;
                #(HALF_PERIOD);
                pix_clk = 1'b0;
                reg_clk = 1'b0;
                #(HALF_PERIOD / 2);
            end
            if (pattern > 0) begin
                $fwrite(file, "captured %b\n", captured);
            end
            if (pattern == patterns) break;

            // capture, one clock pulsed in both netlists and the other held low
            pulse_reg_clk = pattern >= pix_patterns;
            scan_en = 1'b0;
            s_axis_tdata = $urandom;
            {s_axis_tvalid, s_axis_tuser, s_axis_tlast, reg_req, reg_write} = 5'($urandom);
            reg_addr = 8'($urandom);
            reg_wdata = 16'($urandom);
            for (int flop = 0; flop < FLOPS; flop++) begin
                deposit_reference(flop, loaded[flop]);
            end
            #(HALF_PERIOD / 2);
            for (int flop = 0; flop < FLOPS; flop++) begin
                held[flop] = netlist_flop(flop);
            end
            outputs = {s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tuser, m_axis_tlast, reg_ack, reg_rdata};
            reference_outputs = {reference_s_axis_tready, reference_m_axis_tdata, reference_m_axis_tvalid,
                                 reference_m_axis_tuser, reference_m_axis_tlast, reference_reg_ack, reference_reg_rdata};
            memory_inputs = sample_memory_inputs();
            if (pulse_reg_clk) begin
                reg_clk = 1'b1;
                reference_reg_clk = 1'b1;
            end else begin
                pix_clk = 1'b1;
                reference_pix_clk = 1'b1;
            end
            #1;
            for (int gate = 0; gate < GATES; gate++) begin
                gates[gate] = gate_on_pulsed_clock(gate, pulse_reg_clk) ? netlist_gate(gate) : 1'bz;
                reference_gates[gate] = gate_on_pulsed_clock(gate, pulse_reg_clk) ? reference_gate(gate) : 1'bz;
            end
            #(HALF_PERIOD - 1);
            pix_clk = 1'b0;
            reg_clk = 1'b0;
            reference_pix_clk = 1'b0;
            reference_reg_clk = 1'b0;
            #(HALF_PERIOD / 2);
            for (int flop = 0; flop < FLOPS; flop++) begin
                expected[flop] = reference_flop(flop);
            end
            scan_en = 1'b1;

            $fwrite(file, "pattern %0d clock %s\n", pattern, pulse_reg_clk ? "reg_clk" : "pix_clk");
            $fwrite(file, "loaded %b\n", loaded);
            $fwrite(file, "held %b\n", held);
            $fwrite(file, "expected %b\n", expected);
            $fwrite(file, "gates %b\n", gates);
            $fwrite(file, "reference_gates %b\n", reference_gates);
            $fwrite(file, "outputs %b\n", outputs);
            $fwrite(file, "reference_outputs %b\n", reference_outputs);
            $fwrite(file, "%s", memory_inputs);
        end

        $fwrite(file, "done %0d\n", patterns);
        $fclose(file);
        $display("capture: simulation done, %0d patterns", patterns);
        $finish;
    end

endmodule
