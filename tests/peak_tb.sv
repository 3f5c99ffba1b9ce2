`timescale 1ns / 1ps

// the reference model of revision B, found on the include path
`include "pfc_model.sv"

`ifndef PEAK_DIR
`define PEAK_DIR "."
`endif

module peak_tb;
    import pfc_model::*;

    localparam int RADIUS = 5;
    localparam int LATENCY = 20;
    localparam int WIDTH = 256;
    localparam int MAX_PIXELS = WIDTH * 2047;
    localparam real PIX_PERIOD = 11.76;
    localparam real PIX_HALF_PERIOD = PIX_PERIOD / 2.0;
    localparam real REG_HALF_PERIOD = 20.0;
    // reg_clk edges at 3.1 + 20k ns never meet a pix_clk edge at 5.88k ns
    localparam real REG_START = 3.1;
    localparam int REG_TIMEOUT = 40;

    localparam logic [7:0] ADDR_CTRL = 8'h00;
    localparam logic [7:0] ADDR_WIDTH = 8'h08;
    localparam logic [7:0] ADDR_HEIGHT = 8'h0C;
    localparam logic [7:0] ADDR_BRIGHT = 8'h10;
    localparam logic [7:0] ADDR_VAR = 8'h14;
    localparam logic [7:0] ADDR_CHROMA = 8'h18;
    localparam logic [7:0] ADDR_STRENGTH = 8'h1C;
    localparam logic [7:0] ADDR_EPS = 8'h20;
    localparam logic [7:0] ADDR_GAIN = 8'h24;
    localparam logic [7:0] ADDR_REVISION = 8'h28;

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

    int failures = 0;

    function automatic void fail(string message);
        failures++;
        if (failures <= 12) $display("peak: ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    // The run stops here with a nonzero exit, because a process that calls $finish in one
    // simulator goes on to its next statement.
    function automatic void stop(string reason);
        $display("peak: FAIL, %s", reason);
        $fatal(1, "peak: FAIL");
    endfunction

    // clocks
    initial forever #(PIX_HALF_PERIOD) pix_clk = ~pix_clk;

    initial begin
        #(REG_START);
        forever begin
            reg_clk = ~reg_clk;
            #(REG_HALF_PERIOD);
        end
    end

    // pix_clk cycle n runs from rising edge n to rising edge n+1
    longint cycle = 0;
    realtime edge_time = 0.0;

    always @(posedge pix_clk) begin
        cycle = cycle + 1;
        edge_time = $realtime;
    end

    // scene and its counts
    string       folder;
    logic [29:0] scene[MAX_PIXELS];
    int          height;
    int          size;
    int          expected_interior = -1;
    int          expected_both = -1;
    int          expected_qualify = -1;
    pfc_stripe   model;
    pfc_settings settings;

    task automatic read_counts(string path);
        int    file;
        string name;
        int    value;
        int    width = -1;
        file = $fopen(path, "r");
        if (file == 0) begin
            stop($sformatf("cannot open %s", path));
        end
        height = -1;
        while ($fscanf(file, "%s %d\n", name, value) == 2) begin
            case (name)
                "width": width = value;
                "height": height = value;
                "interior": expected_interior = value;
                "both": expected_both = value;
                "qualify": expected_qualify = value;
                default: ;
            endcase
        end
        $fclose(file);
        if (width != WIDTH || height < 4 * RADIUS + 2 || height > 2047 || expected_interior < 0 || expected_both < 0
            || expected_qualify < 0) begin
            stop($sformatf("%s gives width %0d and height %0d, or lacks a count", path, width, height));
        end
    endtask

    // register port
    task automatic reg_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] read_data);
        int waited = 0;
        @(posedge reg_clk);
        reg_req <= 1'b1;
        reg_write <= write;
        reg_addr <= address;
        reg_wdata <= data;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
        read_data = reg_rdata;
        reg_req <= 1'b0;
        if (reg_ack !== 1'b1) begin
            stop($sformatf("no acknowledge of the access to %h", address));
        end
    endtask

    task automatic write_register(logic [7:0] address, logic [15:0] data);
        logic [15:0] unused;
        reg_access(1'b1, address, data, unused);
    endtask

    task automatic check_register(logic [7:0] address, logic [15:0] expected);
        logic [15:0] data;
        reg_access(1'b0, address, 16'h0000, data);
        if (data !== expected) fail($sformatf("register %h reads %h, %h written", address, data, expected));
    endtask

    // the settings of the bench's workload test: reset values with BRIGHT_THR 400
    task automatic configure();
        settings = reset_settings();
        settings.bright_thr = 10'd400;
        write_register(ADDR_CTRL, 16'h0001);
        write_register(ADDR_WIDTH, 16'(WIDTH));
        write_register(ADDR_HEIGHT, 16'(height));
        write_register(ADDR_BRIGHT, 16'(settings.bright_thr));
        write_register(ADDR_VAR, settings.var_thr);
        write_register(ADDR_CHROMA, 16'(settings.chroma_thr));
        write_register(ADDR_STRENGTH, 16'(settings.strength));
        write_register(ADDR_EPS, settings.eps);
        write_register(ADDR_GAIN, 16'(settings.lowlight_gain));
        check_register(ADDR_CTRL, 16'h0001);
        check_register(ADDR_WIDTH, 16'(WIDTH));
        check_register(ADDR_HEIGHT, 16'(height));
        check_register(ADDR_BRIGHT, 16'(settings.bright_thr));
        check_register(ADDR_VAR, settings.var_thr);
        check_register(ADDR_CHROMA, 16'(settings.chroma_thr));
        check_register(ADDR_STRENGTH, 16'(settings.strength));
        check_register(ADDR_EPS, settings.eps);
        check_register(ADDR_GAIN, 16'(settings.lowlight_gain));
        check_register(ADDR_REVISION, 16'h000B);
    endtask

    // window and stream records
    bit     streaming = 0;
    int     sent = 0;
    int     beats = 0;
    int     window_interior = 0;
    int     window_pass = 0;
    int     window_outputs = 0;
    longint input_cycle[MAX_PIXELS];
    longint first_cycle = 0;
    longint last_cycle = 0;
    realtime first_time = 0.0;
    realtime end_time = 0.0;
    bit     window_end_mark = 0;

    function automatic bit interior(int index);
        int x = index % WIDTH;
        int y = index / WIDTH;
        return x >= RADIUS && x < WIDTH - RADIUS && y >= RADIUS && y < height - RADIUS;
    endfunction

    // the cycle in which beat k leaves: 20 cycles after the slot RADIUS*W+RADIUS places later
    function automatic longint due_cycle(int index);
        int slot = index + model.delay();
        if (slot < size) return input_cycle[slot] + LATENCY;
        return input_cycle[size - 1] + (slot - size + 1) + LATENCY;
    endfunction

    function automatic string place(int index);
        return $sformatf("(%0d, %0d)", index % WIDTH, index / WIDTH);
    endfunction

    // Outputs are sampled and inputs driven on the falling edge, clear of the netlist's clock tree.
    always @(negedge pix_clk) begin
        if (pix_rst_n && m_axis_tvalid === 1'b1) check_beat();
        else if (m_axis_tvalid !== 1'b0 && pix_rst_n) fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));

        if (cycle == first_cycle && first_cycle != 0) begin
            first_time = edge_time;
            $display("peak: window opens at cycle %0d (%0.3f ns), input pixel %s, output pixel %s",
                     cycle, edge_time, place(sent), place(beats - 1));
        end

        if (streaming) begin
            if (s_axis_tready !== 1'b1) fail($sformatf("s_axis_tready is %b at pixel %0d of the stripe", s_axis_tready, sent));
            s_axis_tvalid = 1'b1;
            s_axis_tdata = {2'b00, scene[sent]};
            s_axis_tuser = sent == 0;
            s_axis_tlast = sent % WIDTH == WIDTH - 1;
            input_cycle[sent] = cycle;
            if (sent == 2 * RADIUS * WIDTH + RADIUS) first_cycle = cycle + LATENCY;
            sent++;
            if (sent == size) begin
                streaming = 0;
                last_cycle = cycle;
                $display("peak: window closes at cycle %0d, input pixel %s, output pixel %s",
                         cycle, place(sent - 1), place(beats - 1));
                // an event 1 ps before the edge that ends the window, so that a run cut there ends on it
                fork
                    begin
                        #(PIX_HALF_PERIOD - 0.001);
                        window_end_mark = 1;
                        end_time = $realtime + 0.001;
                    end
                join_none
            end
        end else begin
            s_axis_tvalid = 1'b0;
            s_axis_tuser = 1'b0;
            s_axis_tlast = 1'b0;
        end
    end

    task automatic check_beat();
        pfc_beat   expected;
        pfc_detail detail;
        longint    due;
        if (beats >= size) begin
            fail($sformatf("beat %0d beyond the stripe's %0d pixels", beats, size));
            return;
        end
        due = due_cycle(beats);
        expected = model.expected(beats);
        if (cycle != due) fail($sformatf("pixel %s leaves at cycle %0d, due at %0d", place(beats), cycle, due));
        if (m_axis_tuser !== expected.tuser || m_axis_tlast !== expected.tlast)
            fail($sformatf("pixel %s has tuser %b tlast %b, expected %b %b", place(beats), m_axis_tuser, m_axis_tlast,
                           expected.tuser, expected.tlast));
        if (m_axis_tdata !== expected.tdata)
            fail($sformatf("pixel %s is %h, the model gives %h", place(beats), m_axis_tdata, expected.tdata));

        if (first_cycle != 0 && cycle >= first_cycle && (last_cycle == 0 || cycle <= last_cycle)) begin
            window_outputs++;
            if (beats / WIDTH < RADIUS || beats / WIDTH >= height - RADIUS)
                fail($sformatf("pixel %s of a border row leaves inside the window", place(beats)));
            if (interior(beats)) begin
                detail = model.evaluate(beats);
                window_interior++;
                if (detail.mean_g >= longint'(settings.bright_thr) && detail.v0 >= (longint'(settings.var_thr) <<< 14))
                    window_pass++;
            end
        end
        beats++;
    endtask

    // stripe totals from the model, against the scene's own counts
    task automatic check_scene();
        int interior_count = 0;
        int both = 0;
        int qualify = 0;
        for (int index = 0; index < size; index++) begin
            if (interior(index)) begin
                pfc_detail detail = model.evaluate(index);
                interior_count++;
                if (detail.mean_g >= longint'(settings.bright_thr) && detail.v0 >= (longint'(settings.var_thr) <<< 14)) begin
                    both++;
                    if (detail.qualify) qualify++;
                end else if (interior_count - both <= 4) begin
                    fail($sformatf("interior pixel %s fails: green mean %0d, V0 %0d", place(index), detail.mean_g, detail.v0));
                end
            end
        end
        $display("peak: stripe %0d x %0d, %0d interior pixels, %0d pass the brightness and variance tests, %0d also the chroma test",
                 WIDTH, height, interior_count, both, qualify);
        if (interior_count != expected_interior || both != expected_both || qualify != expected_qualify)
            fail($sformatf("the scene's counts are %0d, %0d and %0d, the model's %0d, %0d and %0d",
                           expected_interior, expected_both, expected_qualify, interior_count, both, qualify));
        if (both != interior_count) fail($sformatf("%0d interior pixels fail", interior_count - both));
        if (bound_errors != 0) fail($sformatf("%0d window bound violations in the model", bound_errors));
    endtask

    initial begin
        if (!$value$plusargs("peak_dir=%s", folder)) folder = `PEAK_DIR;
        read_counts({folder, "/peak_counts.txt"});
        size = WIDTH * height;
        $readmemh({folder, "/peak_scene.hex"}, scene, 0, size - 1);
        for (int index = 0; index < size; index++) begin
            if ($isunknown(scene[index])) begin
                stop($sformatf("pixel %0d of %s/peak_scene.hex is missing", index, folder));
            end
        end

        // resets held for 200 ns with both clocks running
        #200;
        pix_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
        configure();
        model = new(WIDTH, height, RADIUS, settings);
        for (int index = 0; index < size; index++) model.push(scene[index], index == 0);
        check_scene();
        repeat (LATENCY + 4) @(posedge pix_clk);

        // the stripe at full rate, then its flush and pipeline
        @(posedge pix_clk);
        streaming = 1;
        wait (sent == size);
        repeat (model.delay() + LATENCY + 40) @(posedge pix_clk);

        if (beats != size) fail($sformatf("%0d output beats, %0d pixels sent", beats, size));
        if (window_outputs != last_cycle - first_cycle + 1)
            fail($sformatf("%0d beats in a window of %0d cycles", window_outputs, last_cycle - first_cycle + 1));
        if (window_pass != window_interior)
            fail($sformatf("%0d of %0d interior pixels in the window fail", window_interior - window_pass, window_interior));
        $display("peak: window of %0d cycles, %0.3f ns to %0.3f ns, %0d output beats, %0d of them interior",
                 last_cycle - first_cycle + 1, first_time, end_time, window_outputs, window_interior);
        $display("activity window: %0d %0d", longint'(first_time * 1000.0 + 0.5) - 1, longint'(end_time * 1000.0 + 0.5) - 1);
        if (failures != 0) stop($sformatf("%0d errors", failures));
        $display("peak: pass, %0d interior pixels qualify of %0d, window cycles %0d to %0d",
                 window_pass, window_interior, first_cycle, last_cycle);
        $finish;
    end

    // watchdog, set once the stripe's size is known
    initial begin
        wait (size > 0);
        #((3.0 * real'(size) + 20000.0) * PIX_PERIOD);
        stop("watchdog");
    end

endmodule
