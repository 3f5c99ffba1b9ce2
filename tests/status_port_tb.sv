`timescale 1ns / 1ps

module status_port_tb;

`ifndef PIX_PERIOD_NS
`define PIX_PERIOD_NS 11.76
`endif

    localparam real PIX_PERIOD = `PIX_PERIOD_NS;
    localparam real REG_HALF_PERIOD = 20.0;
    localparam real PIX_HALF_PERIOD = PIX_PERIOD / 2.0;
    localparam real REG_PERIOD = 2.0 * REG_HALF_PERIOD;
    localparam real FIRST_PIX_EDGE = PIX_HALF_PERIOD;
    localparam int  WIDTH = 256;
    localparam int  HEIGHT = 800;
    localparam logic [7:0] ADDR_STATUS = 8'h04;
    localparam logic [7:0] ADDR_REVISION = 8'h28;
    localparam logic [15:0] BUSY = 16'h0100;

    // Trials start 35 reg_clk cycles apart, and the request edge moves a 21st of a pix_clk period
    // from one trial to the next, 0.56 ns at 11.76 ns. Where 35 reg_clk cycles alone don't give that
    // step, as at 10 ns where they are exactly 140 pix_clk cycles, one reg_clk low phase between
    // trials is stretched by the difference.
    localparam int TRIAL_REG_CYCLES = 35;
    localparam int PHASES = 21;
    localparam longint PIX_PERIOD_PS = longint'(PIX_PERIOD * 1000.0);
    localparam longint TRIAL_PS = TRIAL_REG_CYCLES * longint'(REG_PERIOD * 1000.0);
    // A write is done in the pixel domain before its acknowledge, which comes at most 8 reg_clk
    // cycles (27.2 pix_clk cycles at 11.76 ns) after the request edge, so errors from 4 cycles
    // before that edge to 3 past the acknowledge cover every place the clear can land, with room
    // on both sides.
    localparam int FIRST_OFFSET = -4;
    localparam int LAST_OFFSET = int'($ceil(8.0 * REG_PERIOD / PIX_PERIOD)) + 3;
    localparam int TRIALS = PHASES * (LAST_OFFSET - FIRST_OFFSET + 1);

    logic        pix_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        pix_rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic [31:0] s_axis_tdata = 32'h0;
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
    logic [7:0]  reg_addr = 8'h00;
    logic [15:0] reg_wdata = 16'h0000;
    logic        reg_ack;
    logic [15:0] reg_rdata;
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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // clocks
    // reg_clk rises first at 3.02 ns, and its edges have to keep at least 20 ps from every pix_clk
    // edge, since a synchroniser clocked in the step its input changes samples a race. The stretches
    // are rounded to 1 ps and each reg_clk edge is checked.
    localparam real REG_START = 3.02;

    // set on a falling edge, taken at the end of that low phase
    longint reg_stretch_ps = 0;
    int     failures = 0;

    function automatic void fail(string message);
        failures++;
        $display("status_port: ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    initial forever #(PIX_HALF_PERIOD) pix_clk = ~pix_clk;

    initial begin
        #(REG_START);
        forever begin
            reg_clk = ~reg_clk;
            if (!edge_clear($realtime)) fail("reg_clk edge within 20 ps of a pix_clk edge");
            #(REG_HALF_PERIOD);
            if (!reg_clk && reg_stretch_ps != 0) begin
                #(real'(reg_stretch_ps) / 1000.0);
                reg_stretch_ps = 0;
            end
        end
    end

    // pix_clk edges fall on every multiple of its half period
    function automatic bit edge_clear(real moment);
        longint since = longint'(moment * 1000.0) % (PIX_PERIOD_PS / 2);
        return since >= 20 && PIX_PERIOD_PS / 2 - since >= 20;
    endfunction

    // stretch before a trial, the step to its phase less what 35 reg_clk cycles move
    function automatic longint trial_stretch_ps(int trial);
        longint step = (longint'(trial) * PIX_PERIOD_PS + PHASES / 2) / PHASES
                       - (longint'(trial - 1) * PIX_PERIOD_PS + PHASES / 2) / PHASES;
        return ((step - TRIAL_PS) % PIX_PERIOD_PS + PIX_PERIOD_PS) % PIX_PERIOD_PS;
    endfunction

    // pix_clk cycle n runs from rising edge n to rising edge n+1
    longint cycle = 0;

    always @(posedge pix_clk) cycle <= cycle + 1;

    function automatic longint cycle_at(real moment);
        return longint'($floor((moment - FIRST_PIX_EDGE) / PIX_PERIOD)) + 1;
    endfunction

    function automatic real cycle_end(longint n);
        return FIRST_PIX_EDGE + PIX_PERIOD * real'(n);
    endfunction

    // input stream
    // The source offers a pixel on every cycle and keeps TLAST on column W-1 and TUSER on the first
    // transfer only, except in the cycles planned for an error.
    bit     streaming = 1'b0;
    bit     synchronised = 1'b0;
    longint in_position = 0;
    bit     row_plan[longint];
    bit     sof_plan[longint];
    bit     tuser_sent[longint];

    always @(negedge pix_clk) begin
        if (streaming) begin
            automatic bit row_error = row_plan.exists(cycle);
            automatic bit sof_error = sof_plan.exists(cycle);
            s_axis_tvalid = 1'b1;
            if (s_axis_tready) begin
                if (sof_error && (!synchronised || in_position == 0))
                    fail($sformatf("the TUSER error planned in cycle %0d falls on a stripe's first transfer", cycle));
                s_axis_tdata = {2'b00, 30'($urandom)};
                s_axis_tlast = ((in_position % WIDTH) == WIDTH - 1) ^ row_error;
                s_axis_tuser = !synchronised || sof_error;
                tuser_sent[in_position] = s_axis_tuser;
                synchronised = 1'b1;
                in_position = (in_position + 1) % (WIDTH * HEIGHT);
            end else if (row_error || sof_error) begin
                fail($sformatf("s_axis_tready is low in cycle %0d, planned for an error", cycle));
            end
        end
    end

    // output stream
    longint out_position = 0;
    longint beats = 0;

    always @(negedge pix_clk) begin
        if (m_axis_tvalid) begin
            if (m_axis_tlast !== ((out_position % WIDTH) == WIDTH - 1))
                fail($sformatf("m_axis_tlast is %0d on output beat %0d", m_axis_tlast, out_position));
            if (!tuser_sent.exists(out_position) || m_axis_tuser !== tuser_sent[out_position])
                fail($sformatf("m_axis_tuser is %0d on output beat %0d, unlike its input pixel", m_axis_tuser, out_position));
            out_position = (out_position + 1) % (WIDTH * HEIGHT);
            beats++;
        end
    end

    // STATUS bits inside the block, read only to find the cycle of each clear
    bit row_trace[longint];
    bit sof_trace[longint];

    always @(negedge pix_clk) begin
        row_trace[cycle] = dut.u_regs.row_error;
        sof_trace[cycle] = dut.u_regs.sof_error;
    end

    // the cycle whose closing edge drops the bit, or -1
    function automatic longint clear_cycle(bit sof, longint from, longint to);
        for (longint n = from; n < to; n++)
            if (sof ? (sof_trace[n] && !sof_trace[n + 1]) : (row_trace[n] && !row_trace[n + 1])) return n;
        return -1;
    endfunction

    // register master
    // The master drives the port on the falling edge before the rising edge that takes the request,
    // and samples reg_ack and reg_rdata on falling edges.
    int ack_cycles[int];

    task automatic access(real request_edge, bit write, logic [7:0] address, logic [15:0] data,
                          output logic [15:0] read_data, output real ack_edge);
        int waited = 0;
        if ($realtime > request_edge - REG_HALF_PERIOD - 1.0)
            fail($sformatf("the request edge at %0.3f ns has passed", request_edge));
        while ($realtime < request_edge - REG_HALF_PERIOD - 1.0) @(negedge reg_clk);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        @(posedge reg_clk);
        if ($realtime > request_edge + 0.0005 || $realtime < request_edge - 0.0005)
            fail($sformatf("the request edge came at %0.3f ns, not at %0.3f ns", $realtime, request_edge));
        do begin
            @(negedge reg_clk);
            waited++;
        end while (!reg_ack && waited < 20);
        ack_edge = $realtime - REG_HALF_PERIOD;
        read_data = reg_rdata;
        reg_req = 1'b0;
        if (!reg_ack) begin
            fail($sformatf("no acknowledge to the access of %h", address));
            return;
        end
        // the first cycle of reg_req is the one that the request edge ends
        ack_cycles[waited + 1]++;
        if (waited + 1 < 6 || waited + 1 > 8)
            fail($sformatf("the access of %h took %0d reg_clk cycles", address, waited + 1));
        @(negedge reg_clk);
        if (reg_ack) fail("reg_ack high for more than one reg_clk cycle");
    endtask

    // trials
    // A transfer's protocol error acts on STATUS in the cycle after the transfer, since the schedule
    // of the specification gives cycle 0 to loading the input register. ERROR_LATENCY=0 takes the
    // transfer's own cycle instead, and SAME_CYCLE_CLEARED expects the wrong outcome on purpose.
`ifndef ERROR_LATENCY
`define ERROR_LATENCY 1
`endif

    string bit_name[2] = '{"ROW_ERR", "SOF_ERR"};
    string class_name[3] = '{"before", "same", "after"};
    int    count[2][3];
    int    kept[2][3];
    int    near[int][2];
    int    landing[int];
    bit    phase_seen[longint];

    // widest step between request edge phases, around the pix_clk period
    function automatic longint widest_phase_gap();
        longint first = -1;
        longint previous = -1;
        longint widest = 0;
        foreach (phase_seen[phase]) begin
            if (first < 0) first = phase;
            else if (phase - previous > widest) widest = phase - previous;
            previous = phase;
        end
        if (first < 0) return PIX_PERIOD_PS;
        return (first + PIX_PERIOD_PS - previous > widest) ? first + PIX_PERIOD_PS - previous : widest;
    endfunction

    task automatic run_trial(int trial, real request_edge);
        int          bit_index = trial % 2;
        int          offset = FIRST_OFFSET + trial / PHASES;
        longint      request_cycle = cycle_at(request_edge);
        longint      set_cycle = cycle_at(request_edge - 14.0 * REG_PERIOD);
        longint      error_cycle = request_cycle + offset;
        longint      clear;
        longint      distance;
        longint      phase_ps = longint'((request_edge - cycle_end(request_cycle - 1)) * 1000.0);
        int          kind;
        bit          expect_kept;
        logic [15:0] data;
        logic [15:0] expected;
        real         write_ack;
        real         unused;

        // both bits set by one transfer well before the clear, then the trial's error
        if (set_cycle <= cycle) fail($sformatf("trial %0d: planned too late", trial));
        row_plan[set_cycle] = 1'b1;
        sof_plan[set_cycle] = 1'b1;
        if (bit_index == 0) row_plan[error_cycle] = 1'b1;
        else sof_plan[error_cycle] = 1'b1;

        access(request_edge - 12.0 * REG_PERIOD, 1'b0, ADDR_STATUS, 16'h0000, data, unused);
        if (data !== (BUSY | 16'h0003))
            fail($sformatf("trial %0d: STATUS reads %h before the clear, not %h", trial, data, BUSY | 16'h0003));

        // the clear, then STATUS once the error is surely in
        access(request_edge, 1'b1, ADDR_STATUS, 16'h0003, data, write_ack);
        access(request_edge + 11.0 * REG_PERIOD, 1'b0, ADDR_STATUS, 16'h0000, data, unused);

        // the clear's cycle, from the other bit
        clear = clear_cycle(bit_index == 0, request_cycle, request_cycle + 40);
        if (clear < 0) begin
            fail($sformatf("trial %0d: %s never fell after the write", trial, bit_name[1 - bit_index]));
            return;
        end
        if (cycle_end(clear) > write_ack)
            fail($sformatf("trial %0d: the clear took effect in cycle %0d, after the acknowledge at %0.3f ns", trial, clear, write_ack));
        landing[int'(clear - request_cycle)]++;

        distance = error_cycle + `ERROR_LATENCY - clear;
        kind = distance < 0 ? 0 : (distance == 0 ? 1 : 2);
`ifdef SAME_CYCLE_CLEARED
        expect_kept = distance > 0;
`else
        expect_kept = distance >= 0;
`endif
        expected = BUSY | (16'(expect_kept) << bit_index);
        count[bit_index][kind]++;
        kept[bit_index][kind] += int'(data[bit_index]);
        if (distance >= -2 && distance <= 2) near[int'(distance)][data[bit_index]]++;
        phase_seen[phase_ps] = 1'b1;
        $display("trial %0d: %s error transferred in cycle %0d, request edge %0.2f ns after a pix_clk edge, clear in cycle %0d (request + %0d): %s, STATUS reads %h",
                 trial, bit_name[bit_index], error_cycle, real'(phase_ps) / 1000.0, clear, clear - request_cycle, class_name[kind], data);
        if (data !== expected)
            fail($sformatf("trial %0d: %s error transferred in cycle %0d, %0d cycles from the clear in cycle %0d (%s): STATUS reads %h, expected %h",
                           trial, bit_name[bit_index], error_cycle, distance, clear, class_name[kind], data, expected));
    endtask

    initial begin
        real         request_edge;
        longint      stretch;
        real         unused;
        logic [15:0] data;

        // both resets for six reg_clk cycles
        #(6.0 * REG_PERIOD + 0.5);
        pix_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        #(10.0 * REG_PERIOD);

        request_edge = REG_START + REG_PERIOD * real'($ceil(($realtime - REG_START) / REG_PERIOD) + 1);
        access(request_edge, 1'b0, ADDR_REVISION, 16'h0000, data, unused);
        $display("status_port: REVISION reads %h, STRIPE_WIDTH %0d and FRAME_HEIGHT %0d at reset, error at STATUS %0d cycle after its transfer",
                 data, WIDTH, HEIGHT, `ERROR_LATENCY);
        access(request_edge + 10.0 * REG_PERIOD, 1'b0, ADDR_STATUS, 16'h0000, data, unused);
        if (data !== 16'h0000) fail($sformatf("STATUS reads %h after reset", data));

        streaming = 1'b1;
        request_edge += 40.0 * REG_PERIOD;
        for (int trial = 0; trial < TRIALS; trial++) begin
            run_trial(trial, request_edge);
            request_edge += real'(TRIAL_REG_CYCLES) * REG_PERIOD;
            stretch = trial_stretch_ps(trial + 1);
            if (stretch != 0) begin
                reg_stretch_ps = stretch;
                request_edge += real'(stretch) / 1000.0;
            end
        end

        // summary
        foreach (landing[offset])
            $display("status_port: clear %0d pix_clk cycles after the request edge in %0d trials", offset, landing[offset]);
        foreach (ack_cycles[length])
            $display("status_port: %0d accesses took %0d reg_clk cycles", ack_cycles[length], length);
        for (int distance = -2; distance <= 2; distance++) begin
            automatic string place = "clear";
            if (distance < 0) place = $sformatf("clear%0d", distance);
            if (distance > 0) place = $sformatf("clear+%0d", distance);
            $display("status_port: error at STATUS in cycle %s: %0d cleared, %0d kept", place, near[distance][0], near[distance][1]);
        end
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
            $display("status_port: %s: before %0d (%0d kept), same %0d (%0d kept), after %0d (%0d kept)", bit_name[bit_index],
                     count[bit_index][0], kept[bit_index][0], count[bit_index][1], kept[bit_index][1],
                     count[bit_index][2], kept[bit_index][2]);
            for (int kind = 0; kind < 3; kind++)
                if (count[bit_index][kind] == 0) fail($sformatf("no %s trial in the class %s", bit_name[bit_index], class_name[kind]));
        end
        $display("status_port: %0d output beats checked for TLAST and TUSER", beats);
        if (beats == 0) fail("no output beat");
        if (phase_seen.num() < PHASES || widest_phase_gap() > 2 * PIX_PERIOD_PS / PHASES)
            fail($sformatf("the request edge took %0d phases against pix_clk, %0d ps apart at most",
                           phase_seen.num(), widest_phase_gap()));

        if (failures != 0) begin
            $display("status_port: FAIL, %0d errors", failures);
            $error("status_port: FAIL");
        end else begin
            $display("status_port: pass, %0d trials over %0d request phases", TRIALS, phase_seen.num());
        end
        $finish;
    end

    initial begin
        #3000000;
        $display("status_port: FAIL, watchdog");
        $error("status_port: FAIL");
        $finish;
    end

endmodule
