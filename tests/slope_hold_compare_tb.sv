`timescale 1ns / 1ps

module slope_hold_compare_tb;

`ifndef SEED
`define SEED 1
`endif
`ifndef STRIPES
`define STRIPES 200
`endif

    localparam real PIX_HALF_PERIOD = 5.88;
    localparam real REG_HALF_PERIOD = 20.0;
    localparam int  LATENCY = 20;
    localparam int  RADIUS = 5;
    localparam int  VSHIFT = 14;
    localparam int  ERROR_LIMIT = 10;
    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

    // A beat sampled more than WINDOW_TAIL cycles after the acknowledge of a write began its
    // schedule at least 20 cycles after the write was done, and one sampled at or before the request
    // left before it. The early copy of each write must be acknowledged, and the late copy requested,
    // that margin outside the window, and writes are planned far enough apart that no two windows or
    // copies meet.
    localparam int  WINDOW_TAIL = 2 * LATENCY + 4;
    localparam int  EARLY_LEAD = 150;
    localparam int  LATE_LAG = 150;
    localparam int  WRITE_SPACING = 320;

    localparam int DUT = 0;
    localparam int REFERENCE = 1;
    localparam int EARLY = 2;
    localparam int LATE = 3;
    localparam int COPIES = 4;
    localparam int PORTS = 3;

    localparam logic [7:0] ADDR_CTRL = 8'h00;
    localparam logic [7:0] ADDR_WIDTH = 8'h08;
    localparam logic [7:0] ADDR_HEIGHT = 8'h0C;
    localparam logic [7:0] ADDR_BRIGHT = 8'h10;
    localparam logic [7:0] ADDR_VAR = 8'h14;
    localparam logic [7:0] ADDR_CHROMA = 8'h18;
    localparam logic [7:0] ADDR_STRENGTH = 8'h1C;
    localparam logic [7:0] ADDR_EPS = 8'h20;
    localparam logic [7:0] ADDR_GAIN = 8'h24;

    logic        pix_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        pix_rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic [31:0] s_axis_tdata = 32'h0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tlast = 1'b0;

    logic        tready[COPIES];
    logic [31:0] tdata[COPIES];
    logic        tvalid[COPIES];
    logic        tuser[COPIES];
    logic        tlast[COPIES];
    logic        reg_ack[COPIES];
    logic [15:0] reg_rdata[COPIES];
    logic [7:0]  scan_out[COPIES];

    // port 0 drives the patched design and its reference, ports 1 and 2 the early and late copies
    logic        reg_req[PORTS];
    logic        reg_write[PORTS];
    logic [7:0]  reg_addr[PORTS];
    logic [15:0] reg_wdata[PORTS];

    pecten_pfc dut (
        .pix_clk       (pix_clk),
        .pix_rst_n     (pix_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (tready[DUT]),
        .m_axis_tdata  (tdata[DUT]),
        .m_axis_tvalid (tvalid[DUT]),
        .m_axis_tuser  (tuser[DUT]),
        .m_axis_tlast  (tlast[DUT]),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req[0]),
        .reg_write     (reg_write[0]),
        .reg_addr      (reg_addr[0]),
        .reg_wdata     (reg_wdata[0]),
        .reg_ack       (reg_ack[DUT]),
        .reg_rdata     (reg_rdata[DUT]),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out[DUT])
    );

    reference_pecten_pfc reference (
        .pix_clk       (pix_clk),
        .pix_rst_n     (pix_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (tready[REFERENCE]),
        .m_axis_tdata  (tdata[REFERENCE]),
        .m_axis_tvalid (tvalid[REFERENCE]),
        .m_axis_tuser  (tuser[REFERENCE]),
        .m_axis_tlast  (tlast[REFERENCE]),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req[0]),
        .reg_write     (reg_write[0]),
        .reg_addr      (reg_addr[0]),
        .reg_wdata     (reg_wdata[0]),
        .reg_ack       (reg_ack[REFERENCE]),
        .reg_rdata     (reg_rdata[REFERENCE]),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out[REFERENCE])
    );

    reference_pecten_pfc early (
        .pix_clk       (pix_clk),
        .pix_rst_n     (pix_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (tready[EARLY]),
        .m_axis_tdata  (tdata[EARLY]),
        .m_axis_tvalid (tvalid[EARLY]),
        .m_axis_tuser  (tuser[EARLY]),
        .m_axis_tlast  (tlast[EARLY]),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req[1]),
        .reg_write     (reg_write[1]),
        .reg_addr      (reg_addr[1]),
        .reg_wdata     (reg_wdata[1]),
        .reg_ack       (reg_ack[EARLY]),
        .reg_rdata     (reg_rdata[EARLY]),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out[EARLY])
    );

    reference_pecten_pfc late (
        .pix_clk       (pix_clk),
        .pix_rst_n     (pix_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (tready[LATE]),
        .m_axis_tdata  (tdata[LATE]),
        .m_axis_tvalid (tvalid[LATE]),
        .m_axis_tuser  (tuser[LATE]),
        .m_axis_tlast  (tlast[LATE]),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req[2]),
        .reg_write     (reg_write[2]),
        .reg_addr      (reg_addr[2]),
        .reg_wdata     (reg_wdata[2]),
        .reg_ack       (reg_ack[LATE]),
        .reg_rdata     (reg_rdata[LATE]),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out[LATE])
    );

    // run state
    int seed;
    int errors = 0;
    longint cycle = 0;
    longint unsigned random_state;
    bit comparing = 0;
    bit streaming = 0;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[63:32];
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    function automatic bit random_chance(int percent);
        return int'(random_word() % 100) < percent;
    endfunction

    // 0 to high, spread evenly over the powers of two
    function automatic int random_scale(int high);
        int bits = random_range(0, $clog2(high + 1));
        int value = (bits == 0) ? 0 : random_range(1 << (bits - 1), (1 << bits) - 1);
        return (value > high) ? high : value;
    endfunction

    function automatic void fail(string message);
        $display("slope_hold_compare: FAIL, seed %0d, %s", seed, message);
        $error("slope_hold_compare: FAIL");
        $finish;
    endfunction

    function automatic void mismatch(string message);
        errors++;
        $display("ERROR at pixel cycle %0d: %s", cycle, message);
        if (errors >= ERROR_LIMIT) fail("error limit reached");
    endfunction

    // register traffic
    typedef struct {
        longint      not_before;
        bit          write;
        logic [7:0]  address;
        logic [15:0] data;
        int          change;
    } operation;

    typedef struct {
        logic [7:0]  address;
        logic [15:0] data;
        longint      requested;
        longint      acknowledged;
        longint      early_requested;
        longint      early_acknowledged;
        longint      late_requested;
        longint      late_acknowledged;
        int          beats;
        int          sensitive;
        int          took_new;
        int          flips;
    } change_record;

    // one queue a port, since Verilator 5.046 mixes up the queues of an array indexed by a variable
    operation main_queue[$];
    operation early_queue[$];
    operation late_queue[$];
    bit port_busy[PORTS];
    operation port_current[PORTS];
    change_record changes[$];
    int reads = 0;

    function automatic void enqueue(int port, longint not_before, bit write, logic [7:0] address, logic [15:0] data,
                                    int change);
        operation entry;
        entry.not_before = not_before;
        entry.write = write;
        entry.address = address;
        entry.data = data;
        entry.change = change;
        case (port)
            0: main_queue.push_back(entry);
            1: early_queue.push_back(entry);
            default: late_queue.push_back(entry);
        endcase
    endfunction

    function automatic int queued(int port);
        case (port)
            0: return main_queue.size();
            1: return early_queue.size();
            default: return late_queue.size();
        endcase
    endfunction

    function automatic operation head(int port);
        case (port)
            0: return main_queue[0];
            1: return early_queue[0];
            default: return late_queue[0];
        endcase
    endfunction

    function automatic void drop_head(int port);
        case (port)
            0: void'(main_queue.pop_front());
            1: void'(early_queue.pop_front());
            default: void'(late_queue.pop_front());
        endcase
    endfunction

    function automatic void broadcast(logic [7:0] address, logic [15:0] data);
        for (int port = 0; port < PORTS; port++) enqueue(port, cycle, 1'b1, address, data, -1);
    endfunction

    function automatic bit ports_idle();
        for (int port = 0; port < PORTS; port++)
            if (port_busy[port] || queued(port) > 0) return 0;
        return 1;
    endfunction

    function automatic void note_request(int port, int change);
        if (change < 0) return;
        case (port)
            0: changes[change].requested = cycle;
            1: changes[change].early_requested = cycle;
            default: changes[change].late_requested = cycle;
        endcase
    endfunction

    function automatic void note_acknowledge(int port, int change);
        if (change < 0) return;
        case (port)
            0: changes[change].acknowledged = cycle;
            1: changes[change].early_acknowledged = cycle;
            default: changes[change].late_acknowledged = cycle;
        endcase
    endfunction

    // one master a port, a request at most every other reg_clk cycle
    always @(posedge reg_clk) begin
        if (reg_ack[DUT] !== reg_ack[REFERENCE] || reg_rdata[DUT] !== reg_rdata[REFERENCE])
            mismatch($sformatf("register port: ack %b rdata %h, revision B ack %b rdata %h",
                               reg_ack[DUT], reg_rdata[DUT], reg_ack[REFERENCE], reg_rdata[REFERENCE]));
        for (int port = 0; port < PORTS; port++) begin
            if (port_busy[port]) begin
                if (reg_ack[port + 1]) begin
                    port_busy[port] = 0;
                    reg_req[port] <= 1'b0;
                    note_acknowledge(port, port_current[port].change);
                end
            end else if (!reg_req[port] && queued(port) > 0 && head(port).not_before <= cycle) begin
                port_current[port] = head(port);
                drop_head(port);
                port_busy[port] = 1;
                reg_req[port] <= 1'b1;
                reg_write[port] <= port_current[port].write;
                reg_addr[port] <= port_current[port].address;
                reg_wdata[port] <= port_current[port].data;
                note_request(port, port_current[port].change);
            end
        end
    end

    // threshold writes
    logic [15:0] bright_value = 16'd512;
    logic [15:0] var_value = 16'd64;
    logic [15:0] ctrl_value = 16'h0001;
    longint next_plan = 0;

    function automatic void plan_write();
        int choice = random_range(0, 99);
        logic [7:0] address;
        logic [15:0] data;
        longint planned = cycle + EARLY_LEAD + 2;
        change_record record;
        if (choice < 40) begin
            address = ADDR_BRIGHT;
            if (random_chance(30)) data = 16'(random_word());
            else if (bright_value[9:0] >= 10'd450) data = 16'(random_range(0, 440));
            else data = 16'(random_range(460, 1023));
            bright_value = data & 16'h03FF;
        end else if (choice < 55) begin
            address = ADDR_VAR;
            if (random_chance(30)) data = 16'(random_scale(65535));
            else if (var_value >= 16'd400) data = 16'(random_range(0, 200));
            else data = 16'(random_range(600, 30000));
            var_value = data;
        end else if (choice < 70) begin
            address = ADDR_CTRL;
            data = {14'b0, !ctrl_value[1], 1'b1};
            ctrl_value = data;
        end else if (choice < 80) begin
            address = ADDR_CHROMA;
            data = 16'(random_scale(1023));
        end else if (choice < 87) begin
            address = ADDR_STRENGTH;
            data = 16'(random_range(0, 20));
        end else if (choice < 94) begin
            address = ADDR_EPS;
            data = 16'(random_scale(65535));
        end else begin
            address = ADDR_GAIN;
            data = 16'(random_range(0, 15));
        end
        record.address = address;
        record.data = data;
        record.requested = NEVER;
        record.acknowledged = NEVER;
        record.early_requested = NEVER;
        record.early_acknowledged = NEVER;
        record.late_requested = NEVER;
        record.late_acknowledged = NEVER;
        record.beats = 0;
        record.sensitive = 0;
        record.took_new = 0;
        record.flips = 0;
        changes.push_back(record);
        enqueue(1, planned - EARLY_LEAD, 1'b1, address, data, changes.size() - 1);
        enqueue(0, planned, 1'b1, address, data, changes.size() - 1);
        enqueue(2, planned + LATE_LAG, 1'b1, address, data, changes.size() - 1);
        if (random_chance(50)) begin
            enqueue(0, planned + 60, 1'b0, 8'(random_range(0, 12) * 4 + (random_chance(10) ? 2 : 0)), 16'(random_word()), -1);
            reads++;
        end
        next_plan = planned - EARLY_LEAD + WRITE_SPACING + random_range(0, 900);
    endfunction

    // pixel source
    typedef struct {
        logic [31:0] data;
        logic        user;
        logic        last;
        int          gap;
    } source_beat;

    source_beat source_queue[$];
    bit presenting = 0;
    int gap_left = 0;
    bit gap_armed = 0;

    task automatic drive_source();
        if (presenting && s_axis_tvalid && tready[REFERENCE]) begin
            void'(source_queue.pop_front());
            presenting = 0;
            gap_armed = 0;
        end
        if (!presenting && source_queue.size() > 0) begin
            if (!gap_armed) begin
                gap_left = source_queue[0].gap;
                gap_armed = 1;
            end
            if (gap_left > 0) gap_left--;
            else presenting = 1;
        end
        if (presenting) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tdata <= source_queue[0].data;
            s_axis_tuser <= source_queue[0].user;
            s_axis_tlast <= source_queue[0].last;
        end else begin
            s_axis_tvalid <= 1'b0;
            s_axis_tdata <= random_word();
            s_axis_tuser <= random_chance(50);
            s_axis_tlast <= random_chance(50);
        end
    endtask

    // scenes
    typedef struct {
        int left;
        int top;
        int right;
        int bottom;
        int red;
        int green;
        int blue;
        int noise;
        int fringe;
    } area;

    function automatic int level(bit bright);
        return bright ? random_range(480, 980) : random_range(5, 320);
    endfunction

    function automatic int texture();
        return random_chance(50) ? random_range(0, 3) : random_range(20, 180);
    endfunction

    function automatic int code(int value);
        return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
    endfunction

    function automatic area random_area(int width, int height, bit whole);
        area region;
        int green = level(random_chance(50));
        region.left = whole ? 0 : random_range(0, width - 1);
        region.top = whole ? 0 : random_range(0, height - 1);
        region.right = whole ? width : region.left + random_range(1, width);
        region.bottom = whole ? height : region.top + random_range(1, height);
        region.green = green;
        region.red = code(green + random_range(-120, 120));
        region.blue = code(green + random_range(-120, 120));
        region.noise = texture();
        region.fringe = (green > 450 && random_chance(70)) ? random_range(1, 3) : 0;
        return region;
    endfunction

    // flat and textured, dark and bright areas, some bright ones with a purple fringe outside
    // their edges, in bands across the stripe
    function automatic void queue_stripe(int width, int height, bit first, int gap_percent, int gap_longest);
        area regions[$];
        source_beat beat;
        int count = random_range(1, 7);
        regions.push_back(random_area(width, height, 1'b1));
        for (int index = 0; index < count; index++) regions.push_back(random_area(width, height, 1'b0));
        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < width; x++) begin
                int red = 0;
                int green = 0;
                int blue = 0;
                foreach (regions[index]) begin
                    area region = regions[index];
                    bit covered = x >= region.left && x < region.right && y >= region.top && y < region.bottom;
                    bit near = x >= region.left - region.fringe && x < region.right + region.fringe &&
                               y >= region.top - region.fringe && y < region.bottom + region.fringe;
                    if (covered) begin
                        red = region.red + random_range(-region.noise, region.noise);
                        green = region.green + random_range(-region.noise, region.noise);
                        blue = region.blue + random_range(-region.noise, region.noise);
                    end else if (near) begin
                        red = red + random_range(60, 300);
                        blue = blue + random_range(100, 400);
                    end
                end
                beat.data = {2'(random_word()), 10'(code(red)), 10'(code(green)), 10'(code(blue))};
                beat.user = first && x == 0 && y == 0;
                beat.last = x == width - 1;
                beat.gap = random_chance(gap_percent) ? random_range(1, gap_longest) : 0;
                source_queue.push_back(beat);
            end
        end
    endfunction

    // judging
    int watch = 0;
    longint beats = 0;
    longint window_beats = 0;
    longint held = 0;
    longint held_interior = 0;
    longint exposed = 0;
    longint exposed_departing = 0;
    bit beat_differs = 0;
    logic [31:0] last_beat = 32'h0;

    function automatic bit departs(logic signed [10:0] difference, logic [9:0] threshold);
        int magnitude = (difference < 0) ? -int'(difference) : int'(difference);
        return magnitude >= int'(threshold);
    endfunction

    // the patched design's hold decision at stage 9 with the values it reads there, and with the
    // value of the write in flight
    function automatic void count_flips(int change);
        bit bypass = dut.cfg_bypass;
        logic [9:0] bright = dut.cfg_bright_thr;
        logic [15:0] variance_threshold = dut.cfg_var_thr;
        bit now_open;
        bit new_open;
        now_open = dut.interior_s9 && !bypass && dut.u_coef.mean_g_s9 >= bright &&
                   dut.u_coef.variance >= (33'(variance_threshold) << VSHIFT);
        if (changes[change].address == ADDR_BRIGHT) bright = changes[change].data[9:0];
        else if (changes[change].address == ADDR_VAR) variance_threshold = changes[change].data;
        else return;
        new_open = dut.interior_s9 && !bypass && dut.u_coef.mean_g_s9 >= bright &&
                   dut.u_coef.variance >= (33'(variance_threshold) << VSHIFT);
        if (now_open != new_open) changes[change].flips++;
    endfunction

    task automatic compare_outputs();
        bit in_window;

        while (watch < changes.size() && changes[watch].acknowledged != NEVER &&
               cycle > changes[watch].acknowledged + WINDOW_TAIL) watch++;
        in_window = watch < changes.size() && changes[watch].requested != NEVER && cycle > changes[watch].requested;

        for (int copy = REFERENCE; copy < COPIES; copy++) begin
            if (tready[copy] !== tready[DUT] || tvalid[copy] !== tvalid[DUT] || tuser[copy] !== tuser[DUT] ||
                tlast[copy] !== tlast[DUT])
                mismatch($sformatf("stream flags tready %b tvalid %b tuser %b tlast %b, copy %0d has %b %b %b %b",
                                   tready[DUT], tvalid[DUT], tuser[DUT], tlast[DUT], copy,
                                   tready[copy], tvalid[copy], tuser[copy], tlast[copy]));
        end

        if (tvalid[DUT]) begin
            beats++;
            if (in_window) begin
                window_beats++;
                changes[watch].beats++;
                if (tdata[EARLY] !== tdata[LATE]) changes[watch].sensitive++;
                if (tdata[REFERENCE] !== tdata[EARLY] && tdata[REFERENCE] !== tdata[LATE])
                    mismatch($sformatf("revision B gave %h in the window of write %0d, neither %h nor %h",
                                       tdata[REFERENCE], watch, tdata[LATE], tdata[EARLY]));
                if (tdata[DUT] === tdata[EARLY]) begin
                    if (tdata[EARLY] !== tdata[LATE]) changes[watch].took_new++;
                end else if (tdata[DUT] !== tdata[LATE]) begin
                    mismatch($sformatf("beat %h in flight during write %0d of %h to %h, revision B gives %h before and %h after",
                                       tdata[DUT], watch, changes[watch].data, changes[watch].address,
                                       tdata[LATE], tdata[EARLY]));
                end
            end else if (tdata[DUT] !== tdata[REFERENCE]) begin
                mismatch($sformatf("beat %h, revision B %h", tdata[DUT], tdata[REFERENCE]));
            end
            beat_differs = tdata[DUT] !== tdata[REFERENCE];
            last_beat = tdata[DUT];
        end else if (beat_differs ? tdata[DUT] !== last_beat : tdata[DUT] !== tdata[REFERENCE]) begin
            mismatch($sformatf("tdata %h between beats, revision B %h", tdata[DUT], tdata[REFERENCE]));
        end

        // held pixels, and held pixels whose later terms would let them qualify
        if (dut.u_correct.valid[18] && dut.u_correct.hold_s18) begin
            held++;
            if (dut.u_correct.centre_s18[31]) held_interior++;
            if (dut.u_correct.centre_s18[31] && !dut.cfg_bypass && dut.u_correct.bright_s18 && dut.u_correct.var_ok_s18) begin
                exposed++;
                if (departs(dut.u_correct.difference_r, dut.cfg_chroma_thr) || departs(dut.u_correct.difference_b, dut.cfg_chroma_thr))
                    exposed_departing++;
            end
        end
        if (in_window && dut.u_correct.valid[9]) count_flips(watch);
    endtask

    // the premises of each window: one write in flight, early copy done before, late copy after
    function automatic void check_windows();
        for (int index = 0; index < changes.size(); index++) begin
            change_record change = changes[index];
            if (change.acknowledged == NEVER || change.early_acknowledged == NEVER || change.late_acknowledged == NEVER) begin
                mismatch($sformatf("write %0d of %h to %h was not acknowledged on every port", index, change.data, change.address));
                continue;
            end
            if (change.early_acknowledged > change.requested - WINDOW_TAIL)
                mismatch($sformatf("early copy of write %0d acknowledged at %0d, too close to the request at %0d",
                                   index, change.early_acknowledged, change.requested));
            if (change.late_requested < change.acknowledged + WINDOW_TAIL + 2)
                mismatch($sformatf("late copy of write %0d requested at %0d, too close to the acknowledge at %0d",
                                   index, change.late_requested, change.acknowledged));
            if (index + 1 < changes.size()) begin
                change_record next = changes[index + 1];
                if (next.early_requested < change.acknowledged + WINDOW_TAIL + 2 ||
                    next.requested < change.late_acknowledged + WINDOW_TAIL ||
                    next.requested < change.acknowledged + WINDOW_TAIL)
                    mismatch($sformatf("writes %0d and %0d overlap", index, index + 1));
            end
        end
    endfunction

    always @(posedge pix_clk) begin
        cycle++;
        if (comparing) compare_outputs();
        drive_source();
        if (streaming && cycle >= next_plan) plan_write();
    end

    // stripes
    int stripes = `STRIPES;
    longint expected_beats = 0;
    longint watchdog_beats = 0;
    longint watchdog_cycle = 0;

    task automatic wait_ports();
        while (!ports_idle()) @(posedge pix_clk);
    endtask

    always @(posedge pix_clk) begin
        if (beats != watchdog_beats || !ports_idle()) begin
            watchdog_beats = beats;
            watchdog_cycle = cycle;
        end else if (comparing && cycle > watchdog_cycle + 200000) begin
            fail($sformatf("no output and no register traffic for 200000 cycles, %0d of %0d beats, %0d pixels to send",
                           beats, expected_beats, source_queue.size()));
        end
    end

    initial begin
        int width;
        int height;
        int shape;
        int gap_percent;
        int gap_longest;
        int pending_flips;
        int bright_flips;
        int var_flips;
        int in_flight;
        int sensitive;
        int took_new;
        int reg_phase_ps;

        if (!$value$plusargs("seed=%d", seed)) seed = `SEED;
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
        if (random_state == 0) random_state = 1;
        repeat (4) void'(random_word());
        for (int port = 0; port < PORTS; port++) begin
            reg_req[port] = 1'b0;
            reg_write[port] = 1'b0;
            reg_addr[port] = 8'h00;
            reg_wdata[port] = 16'h0000;
            port_busy[port] = 0;
        end

        // reg_clk edges fall 20 ps clear of every pix_clk edge, which lie on a 40 ps grid
        reg_phase_ps = random_range(500, 39500);
        reg_phase_ps = reg_phase_ps - reg_phase_ps % 40 + 20;
        $display("slope_hold_compare: seed %0d, %0d stripes, reg_clk phase %0d ps", seed, stripes, reg_phase_ps);
        fork
            forever #(PIX_HALF_PERIOD) pix_clk = ~pix_clk;
            begin
                #(real'(reg_phase_ps) / 1000.0);
                forever begin
                    reg_clk = ~reg_clk;
                    #(REG_HALF_PERIOD);
                end
            end
        join_none

        #(400.0);
        pix_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (20) @(posedge pix_clk);
        comparing = 1;

        for (int stripe = 0; stripe < stripes; stripe++) begin
            shape = random_range(0, 99);
            if (shape < 70) begin
                width = random_range(16, 256);
                height = random_range(16, 72);
            end else if (shape < 90) begin
                width = random_range(16, 96);
                height = random_range(73, 400);
            end else begin
                width = random_range(16, 24);
                height = random_range(401, 2047);
            end
            case (random_range(0, 2))
                0: begin
                    gap_percent = 0;
                    gap_longest = 1;
                end
                1: begin
                    gap_percent = 5;
                    gap_longest = 3;
                end
                default: begin
                    gap_percent = 30;
                    gap_longest = 12;
                end
            endcase

            // geometry, and the thresholds anew on every port now and then, with no pixel in flight
            wait_ports();
            broadcast(ADDR_WIDTH, 16'(width));
            broadcast(ADDR_HEIGHT, 16'(height));
            if (stripe == 0 || random_chance(20)) begin
                bright_value = 16'(random_range(200, 800));
                var_value = 16'(random_scale(4000));
                ctrl_value = {14'b0, random_chance(10), 1'b1};
                broadcast(ADDR_BRIGHT, bright_value);
                broadcast(ADDR_VAR, var_value);
                broadcast(ADDR_CTRL, ctrl_value);
                broadcast(ADDR_CHROMA, 16'(random_range(0, 120)));
                broadcast(ADDR_STRENGTH, 16'(random_range(4, 16)));
                broadcast(ADDR_EPS, 16'(random_scale(4000)));
                broadcast(ADDR_GAIN, 16'(random_range(0, 15)));
            end
            wait_ports();
            repeat (random_range(1, 40)) @(posedge pix_clk);

            expected_beats += width * height;
            queue_stripe(width, height, stripe == 0, gap_percent, gap_longest);
            next_plan = cycle + random_range(0, 400);
            streaming = 1;
            while (source_queue.size() > 0) @(posedge pix_clk);
            streaming = 0;
            while (beats < expected_beats) @(posedge pix_clk);
        end
        wait_ports();
        repeat (WINDOW_TAIL + 8) @(posedge pix_clk);
        check_windows();

        in_flight = 0;
        sensitive = 0;
        took_new = 0;
        bright_flips = 0;
        var_flips = 0;
        foreach (changes[index]) begin
            if (changes[index].beats > 0) in_flight++;
            sensitive += changes[index].sensitive;
            took_new += changes[index].took_new;
            if (changes[index].address == ADDR_BRIGHT) bright_flips += changes[index].flips;
            if (changes[index].address == ADDR_VAR) var_flips += changes[index].flips;
        end
        $display("slope_hold_compare: %0d writes, %0d register reads, %0d beats in write windows, %0d of them differing in revision B before and after the write, %0d of those with the new value",
                 changes.size(), reads, window_beats, sensitive, took_new);
        $display("slope_hold_compare: hold decisions changed by the write in flight, %0d for BRIGHT_THR and %0d for VAR_THR; %0d held interior pixels passed the later terms, %0d of them departing",
                 bright_flips, var_flips, exposed, exposed_departing);
        $display("slope_hold_compare: %0d held pixels, %0d of them interior", held, held_interior);
        if (beats != expected_beats) mismatch($sformatf("%0d beats seen, %0d expected", beats, expected_beats));
        if (in_flight == 0 || sensitive == 0) mismatch("no write landed on pixels whose output it changes");
        if (exposed_departing == 0) mismatch("no held pixel passed the later terms and departed, so the hold term of qualify went untested");
        if (errors != 0) fail($sformatf("%0d mismatches", errors));
        $display("slope_hold_compare: pass, %0d stripes, %0d pixels, %0d writes in flight, %0d pixels held",
                 stripes, beats, in_flight, held);
        $finish;
    end

endmodule
