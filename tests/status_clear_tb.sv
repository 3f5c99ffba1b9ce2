`timescale 1ns / 1ps

module status_clear_tb;

    localparam real PIX_HALF_PERIOD = 5.88;
    localparam real REG_HALF_PERIOD = 20.0;
    localparam real FIRST_PIX_EDGE = PIX_HALF_PERIOD;
    localparam real PIX_PERIOD = 2.0 * PIX_HALF_PERIOD;
    localparam real REG_PERIOD = 2.0 * REG_HALF_PERIOD;
    // 147 reg_clk cycles are exactly 500 pix_clk cycles, so a request made that much later meets the
    // same pix_clk phase and its clear lands at the same offset
    localparam int PHASE_REPEAT_REG_CYCLES = 147;
    localparam int PHASE_REPEAT_PIX_CYCLES = 500;
    localparam int PHASES = 7;
    localparam int PHASE_STEP_REG_CYCLES = 37;
    localparam int WINDOW = 3;
    localparam logic [7:0] ADDR_STATUS = 8'h04;

    logic        pix_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        pix_rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = 8'h00;
    logic [15:0] reg_wdata = 16'h0000;
    logic        err_row = 1'b0;
    logic        err_sof = 1'b0;
    logic        reg_ack;
    logic [15:0] reg_rdata;
    logic        cfg_enable;
    logic        cfg_bypass;
    logic [8:0]  cfg_width;
    logic [10:0] cfg_height;
    logic [9:0]  cfg_bright_thr;
    logic [15:0] cfg_var_thr;
    logic [9:0]  cfg_chroma_thr;
    logic [4:0]  cfg_strength;
    logic [15:0] cfg_eps;

    pfc_regs dut (
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .pix_clk        (pix_clk),
        .pix_rst_n      (pix_rst_n),
        .cg_test        (1'b0),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .err_row        (err_row),
        .err_sof        (err_sof),
        .busy           (1'b0),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .cfg_enable     (cfg_enable),
        .cfg_bypass     (cfg_bypass),
        .cfg_width      (cfg_width),
        .cfg_height     (cfg_height),
        .cfg_bright_thr (cfg_bright_thr),
        .cfg_var_thr    (cfg_var_thr),
        .cfg_chroma_thr (cfg_chroma_thr),
        .cfg_strength   (cfg_strength),
        .cfg_eps        (cfg_eps)
    );

    // clocks
    // reg_clk starts 3.02 ns in, so its edges stay at least 20 ps off every pix_clk edge
    real reg_start = 3.02;

    initial forever #(PIX_HALF_PERIOD) pix_clk = ~pix_clk;

    initial begin
        #(reg_start);
        forever begin
            reg_clk = ~reg_clk;
            #(REG_HALF_PERIOD);
        end
    end

    // pix_clk cycle n ends at the nth rising edge
    longint cycle = 0;
    int     failures = 0;
    bit     row_trace[longint];
    bit     sof_trace[longint];
    bit     row_plan[longint];
    bit     sof_plan[longint];

    always @(posedge pix_clk) cycle <= cycle + 1;

    // the STATUS bits after each cycle, and the errors of the next one
    always @(negedge pix_clk) begin
        row_trace[cycle] = dut.row_error;
        sof_trace[cycle] = dut.sof_error;
        err_row = row_plan.exists(cycle + 1);
        err_sof = sof_plan.exists(cycle + 1);
    end

    function automatic void fail(string message);
        failures++;
        $display("status_clear: ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    function automatic longint pix_edges_by(real moment);
        return longint'($floor((moment - FIRST_PIX_EDGE) / PIX_PERIOD)) + 1;
    endfunction

    // The master drives and samples the port on falling edges, so that nothing it does shares a time
    // step with the rising edge on which the block takes the request.
    task automatic wait_reg_fall(real moment);
        if ($realtime > moment - 1.0) fail($sformatf("the reg_clk edge at %0.3f ns has passed", moment));
        while ($realtime < moment - 1.0) @(negedge reg_clk);
    endtask

    // a request taken on the rising edge at the given moment, then its acknowledge
    task automatic access(real moment, bit write, logic [7:0] address, logic [15:0] data,
                          output logic [15:0] read_data, output longint request_cycle);
        int waited = 0;
        wait_reg_fall(moment - REG_HALF_PERIOD);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        @(posedge reg_clk);
        request_cycle = pix_edges_by($realtime);
        do begin
            @(negedge reg_clk);
            waited++;
        end while (!reg_ack && waited < 20);
        if (!reg_ack) fail($sformatf("no acknowledge to the access of %h", address));
        read_data = reg_rdata;
        reg_req = 1'b0;
    endtask

    task automatic read_status(output logic [15:0] data);
        longint unused;
        access($realtime + REG_HALF_PERIOD + REG_PERIOD, 1'b0, ADDR_STATUS, 16'h0000, data, unused);
    endtask

    // both bits set by one error each, well clear of the next clear
    task automatic set_both(longint at_cycle);
        row_plan[at_cycle] = 1'b1;
        sof_plan[at_cycle] = 1'b1;
        while (cycle < at_cycle + 2) @(negedge pix_clk);
        if (!row_trace[at_cycle] || !sof_trace[at_cycle]) fail($sformatf("errors in cycle %0d set no STATUS bit", at_cycle));
    endtask

    function automatic bit traced(bit sof, longint after);
        return sof ? sof_trace[after] : row_trace[after];
    endfunction

    // the cycle in which a bit falls, or -1
    function automatic longint fall_cycle(bit sof, longint from, longint to);
        for (longint n = from; n <= to; n++)
            if (row_trace.exists(n) && traced(sof, n - 1) && !traced(sof, n)) return n;
        return -1;
    endfunction

    // the bit as the interface document gives it, from a set bit, a clear in one cycle and errors
    function automatic bit expected_bit(longint after, longint clear, longint error);
        bit value = 1'b1;
        for (longint n = clear - WINDOW - 1; n <= after; n++) value = (n == error) || (value && n != clear);
        return value;
    endfunction

    task automatic run_phase(int phase, ref real moment);
        logic [15:0] data;
        longint request_cycle;
        longint clear;
        longint offset;
        string kind[2] = '{"ROW_ERR", "SOF_ERR"};
        string place[3] = '{"clear-1", "clear", "clear+1"};

        // find the clear's cycle for this phase, with both bits set and no error near it
        set_both(pix_edges_by(moment) - 40);
        access(moment, 1'b1, ADDR_STATUS, 16'h0003, data, request_cycle);
        while (cycle < request_cycle + 60) @(negedge pix_clk);
        clear = fall_cycle(1'b0, request_cycle, request_cycle + 60);
        if (clear < 0 || fall_cycle(1'b1, request_cycle, request_cycle + 60) != clear) begin
            fail($sformatf("phase %0d: the clear took no effect, or not on both bits in one cycle", phase));
            return;
        end
        offset = clear - request_cycle;
        $display("status_clear: phase %0d, reg_clk edge %0.2f ns after a pix_clk edge: the clear takes effect in pix_clk cycle %0d, %0d after the edge that takes the request",
                 phase, moment - FIRST_PIX_EDGE - PIX_PERIOD * real'(request_cycle - 1), clear, offset);

        // an error on one bit one cycle before, in and after the clear's cycle, the other bit showing the clear
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
            for (int shift = -1; shift <= 1; shift++) begin
                longint planned;
                longint error;
                longint witness_fall;
                longint cleared;
                string outcome = "";
                moment += PHASE_REPEAT_REG_CYCLES * REG_PERIOD;
                planned = request_cycle + offset + PHASE_REPEAT_PIX_CYCLES * (bit_index * 3 + shift + 2);
                error = planned + shift;
                set_both(planned - 40);
                if (bit_index == 0) row_plan[error] = 1'b1;
                else sof_plan[error] = 1'b1;
                access(moment, 1'b1, ADDR_STATUS, 16'h0003, data, clear);
                clear += offset;
                if (clear != planned) fail($sformatf("phase %0d: request taken at cycle %0d, not at the planned one", phase, clear - offset));
                while (cycle < clear + WINDOW + 1) @(negedge pix_clk);

                witness_fall = fall_cycle(bit_index == 0, clear - WINDOW, clear + WINDOW);
                if (witness_fall != clear)
                    fail($sformatf("phase %0d: %s fell in cycle %0d, the clear was due in %0d", phase, kind[1 - bit_index],
                                   witness_fall, clear));

                for (longint n = clear - WINDOW; n <= clear + WINDOW; n++) begin
                    bit seen = traced(bit_index == 1, n);
                    bit expected = expected_bit(n, clear, error);
                    outcome = {outcome, $sformatf("%0d", seen)};
                    if (seen !== expected)
                        fail($sformatf("phase %0d: %s error in cycle %0d, clear in %0d: the bit is %0d after cycle %0d, expected %0d",
                                       phase, kind[bit_index], error, clear, seen, n, expected));
                end

                read_status(data);
                if (data[bit_index] !== expected_bit(clear + WINDOW, clear, error) || data[1 - bit_index] !== 1'b0 || data[15:2] !== 14'h0)
                    fail($sformatf("phase %0d: STATUS reads %h after a %s error in cycle %0d and the clear in %0d",
                                   phase, data, kind[bit_index], error, clear));
                $display("status_clear: phase %0d, %s error in cycle %s: the bit after cycles clear-%0d to clear+%0d is %s, STATUS reads %h",
                         phase, kind[bit_index], place[shift + 1], WINDOW, WINDOW, outcome, data);

                // clear both bits before the next trial
                access(moment + 30.0 * REG_PERIOD, 1'b1, ADDR_STATUS, 16'h0003, data, cleared);
                while (cycle < cleared + 60) @(negedge pix_clk);
                if (dut.row_error || dut.sof_error) fail($sformatf("phase %0d: STATUS bits still set after a clear", phase));
            end
        end
    endtask

    initial begin
        real moment;
        #(3.0 * REG_PERIOD + 0.5);
        pix_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        #(20.0 * REG_PERIOD);

        moment = reg_start + REG_PERIOD * real'($ceil(($realtime - reg_start) / REG_PERIOD) + 60);
        for (int phase = 0; phase < PHASES; phase++) begin
            run_phase(phase, moment);
            moment += REG_PERIOD * real'(PHASE_REPEAT_REG_CYCLES + PHASE_STEP_REG_CYCLES);
        end

        if (failures != 0) begin
            $display("status_clear: FAIL, %0d errors", failures);
            $error("status_clear: FAIL");
        end else begin
            $display("status_clear: pass, %0d phases of three cycles on each bit", PHASES);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("status_clear: FAIL, watchdog");
        $error("status_clear: FAIL");
        $finish;
    end

endmodule
