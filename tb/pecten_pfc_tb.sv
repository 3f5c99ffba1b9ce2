`timescale 1ns/1ps

module pecten_pfc_tb;
  import pfc_model::*;

  localparam int RADIUS = 5;
  localparam int LATENCY = 20;
  localparam int ERROR_LIMIT = 12;
  localparam real RESET_MINIMUM_NS = 160.0;
  localparam real REG_HALF_NS = 20.0;
  localparam int STATUS_SETTLE_CYCLES = 40;
  localparam int WINDOW_ROWS = 2 * RADIUS + 1;
  localparam int RING_ROWS = 12;
  localparam int LINE_MACROS = 6;
  localparam int COLUMN_MACROS = 4;
  localparam int WRITE_BACK_CYCLE = 5;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_WIDTH = 8'h08;
  localparam logic [7:0] ADDR_HEIGHT = 8'h0C;
  localparam logic [7:0] ADDR_BRIGHT = 8'h10;
  localparam logic [7:0] ADDR_VAR = 8'h14;
  localparam logic [7:0] ADDR_CHROMA = 8'h18;
  localparam logic [7:0] ADDR_STRENGTH = 8'h1C;
  localparam logic [7:0] ADDR_EPS = 8'h20;
  localparam logic [7:0] ADDR_GAIN = 8'h24;
  localparam logic [7:0] ADDR_REVISION = 8'h28;
  localparam int REGISTER_COUNT = 11;

  logic        pix_clk;
  logic        pix_rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pecten_pfc dut (
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run control
  string test_name;
  int seed;
  real pix_period;
  real pix_half;
  real reg_phase;
  int pix_half_ps;
  int common_ps;
  int phase_ps;
  int errors;
  longint cycle;
  longint reg_cycle;
  longint unsigned random_state;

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

  function automatic real random_offset_ns(real low, real high);
    return low + (high - low) * real'(random_word() % 10000) / 10000.0;
  endfunction

  function automatic void finish_fail(string reason);
    $display("BENCH FAIL test=%s seed=%0d errors=%0d %s", test_name, seed, errors, reason);
    $error("BENCH FAIL");
    $finish;
  endfunction

  function automatic void bench_error(string message);
    errors++;
    $display("ERROR at %0.3f ns, pixel cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) finish_fail("error limit reached");
  endfunction

  // asynchronous events stay 50 ps clear of every clock edge
  function automatic bit near_edge(real moment);
    real pix_offset = moment - pix_half * $floor(moment / pix_half);
    real reg_offset = (moment - reg_phase) - REG_HALF_NS * $floor((moment - reg_phase) / REG_HALF_NS);
    return pix_offset < 0.05 || pix_offset > pix_half - 0.05 || reg_offset < 0.05 || reg_offset > REG_HALF_NS - 0.05;
  endfunction

  task automatic step_clear_of_edges(real length, real skew = 0.0);
    while (near_edge($realtime) || near_edge($realtime + length) ||
           near_edge($realtime + skew) || near_edge($realtime + skew + length)) #0.113;
  endtask

  function automatic longint reg_edges_between(real earlier, real later);
    return longint'($floor((later - reg_phase) / (2.0 * REG_HALF_NS))) -
           longint'($floor((earlier - reg_phase) / (2.0 * REG_HALF_NS)));
  endfunction

  // register map
  logic [15:0] shadow[REGISTER_COUNT];
  bit expect_row_error;
  bit expect_sof_error;
  bit row_error_unknown;
  bit sof_error_unknown;
  longint row_event_cycle;
  longint sof_event_cycle;
  longint busy_event_cycle;
  bit ctrl_in_flight;

  function automatic logic [15:0] reset_value(int index);
    case (index)
      0: return 16'h0001;
      2: return 16'd256;
      3: return 16'd800;
      4: return 16'd512;
      5: return 16'd64;
      6: return 16'd32;
      7: return 16'd12;
      8: return 16'd16;
      10: return 16'h000A;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic int register_index(logic [7:0] address);
    if (address[1:0] != 2'b00 || address > ADDR_REVISION) return -1;
    return int'(address >> 2);
  endfunction

  function automatic logic [15:0] clamp_field(int value, int low, int high);
    if (value < low) return 16'(low);
    if (value > high) return 16'(high);
    return 16'(value);
  endfunction

  // value a write leaves in a register (ranges clamp the field, unlisted bits are dropped)
  function automatic logic [15:0] stored_value(int index, logic [15:0] data, logic [15:0] previous);
    case (index)
      0: return data & 16'h0003;
      2: return clamp_field(int'(data[8:0]), 16, 256);
      3: return clamp_field(int'(data[10:0]), 16, 2047);
      4: return data & 16'h03FF;
      5: return data;
      6: return data & 16'h03FF;
      7: return clamp_field(int'(data[4:0]), 0, 16);
      8: return data;
      default: return previous;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int index = 0; index < REGISTER_COUNT; index++) shadow[index] = reset_value(index);
    expect_row_error = 0;
    expect_sof_error = 0;
    row_error_unknown = 0;
    sof_error_unknown = 0;
    row_event_cycle = cycle;
    sof_event_cycle = cycle;
  endfunction

  function automatic void shadow_write(logic [7:0] address, logic [15:0] data, longint start_cycle);
    int index = register_index(address);
    if (index == 1) begin
      if (data[0]) begin
        if (row_event_cycle >= start_cycle - STATUS_SETTLE_CYCLES) row_error_unknown = 1;
        expect_row_error = 0;
        row_event_cycle = cycle;
      end
      if (data[1]) begin
        if (sof_event_cycle >= start_cycle - STATUS_SETTLE_CYCLES) sof_error_unknown = 1;
        expect_sof_error = 0;
        sof_event_cycle = cycle;
      end
    end else if (index >= 0) begin
      shadow[index] = stored_value(index, data, shadow[index]);
    end
  endfunction

  function automatic pfc_settings shadow_settings();
    pfc_settings settings;
    settings.bypass = shadow[0][1];
    settings.bright_thr = shadow[4][9:0];
    settings.var_thr = shadow[5];
    settings.chroma_thr = shadow[6][9:0];
    settings.strength = shadow[7][4:0];
    settings.eps = shadow[8];
    return settings;
  endfunction

  // stripe tracking
  typedef enum int {STATE_SYNC, STATE_RUN, STATE_FLUSH, STATE_WAIT} frame_state;

  class stripe_record;
    pfc_stripe model;
    longint input_cycle[$];
    int checked;
    bit truncated;

    function new(pfc_stripe model);
      this.model = model;
      checked = 0;
      truncated = 0;
    endfunction
  endclass

  typedef struct {
    int     stripe;
    int     index;
    longint due;
    bit     late_reported;
  } output_slot;

  // a datapath setting written while pixels may be in flight
  typedef struct {
    int          id;
    longint      requested;
    longint      settled;
    pfc_settings after;
  } settings_change;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // a slot as the memories see it, at its input transfer or flush cycle
  typedef struct {
    longint cycle;
    int     position;
    int     width;
    int     delay;
  } memory_slot;

  settings_change changes[$];
  memory_slot memory_slots[$];
  int line_model[LINE_MACROS];
  int column_model[COLUMN_MACROS];
  bit memory_check;
  longint memory_cycles;
  longint memory_accesses;
  frame_state state;
  stripe_record records[$];
  stripe_record current;
  output_slot pending[$];
  longint flush_end;
  int discarded;
  int beats_checked;
  bit output_seen;
  logic [33:0] last_output;
  int worst_latency;
  int edges_since_release;
  int ready_rise_edge;
  bit pix_reset_event;
  int pix_reset_count;
  real pix_assert_time;
  real pix_release_time;
  int reg_reset_count;

  function automatic bit busy_state();
    return state == STATE_RUN || state == STATE_FLUSH;
  endfunction

  function automatic void set_state(frame_state next);
    if ((next == STATE_RUN || next == STATE_FLUSH) != busy_state()) busy_event_cycle = cycle;
    state = next;
  endfunction

  // A function result passed straight to new() arrives as 0 in Verilator 5.046, hence the variable.
  function automatic void start_stripe();
    pfc_settings settings = shadow_settings();
    pfc_stripe model = new(int'(shadow[2]), int'(shadow[3]), RADIUS, settings);
    if (pending.size() == 0) begin
      settings_change open[$];
      foreach (changes[index]) if (changes[index].settled == NEVER) open.push_back(changes[index]);
      changes = open;
    end
    current = new(model);
    records.push_back(current);
    set_state(STATE_RUN);
  endfunction

  function automatic void pixel_domain_reset();
    if (busy_state()) current.truncated = 1;
    set_state(STATE_SYNC);
    pending.delete();
    changes.delete();
    memory_slots.delete();
    output_seen = 0;
    shadow_reset();
    pix_reset_count++;
  endfunction

  task automatic take_input(logic [31:0] data, logic user, logic last);
    int position;
    int width;
    int delay;
    int size;
    int stripe;
    case (state)
      STATE_SYNC: begin
        if (!user) begin
          discarded++;
          return;
        end
        start_stripe();
      end
      STATE_WAIT: start_stripe();
      STATE_FLUSH: begin
        bench_error("input transfer accepted during the flush");
        return;
      end
      default: ;
    endcase

    stripe = records.size() - 1;
    position = current.model.pixels.size();
    width = current.model.width;
    delay = current.model.delay();
    size = current.model.size();
    if (user && position != 0) begin
      expect_sof_error = 1;
      sof_event_cycle = cycle;
    end
    if (last != ((position % width) == width - 1)) begin
      expect_row_error = 1;
      row_event_cycle = cycle;
    end
    current.model.push(data[29:0], user);
    current.input_cycle.push_back(cycle);
    memory_slots.push_back(memory_slot'{cycle, position, width, delay});
    if (position >= delay) pending.push_back(output_slot'{stripe, position - delay, cycle + LATENCY, 1'b0});

    if (position == size - 1) begin
      set_state(STATE_FLUSH);
      flush_end = cycle + delay;
      for (int slot = 0; slot < delay; slot++) begin
        pending.push_back(output_slot'{stripe, size - delay + slot, cycle + 1 + slot + LATENCY, 1'b0});
        memory_slots.push_back(memory_slot'{cycle + 1 + slot, size + slot, width, delay});
      end
    end
  endtask

  // SRAM ports, from what each macro model registered at the last rising edge
  function automatic int macro_number(string name, string prefix);
    for (int index = 0; index + prefix.len() < name.len(); index++) begin
      if (name.substr(index, index + prefix.len() - 1) == prefix) begin
        byte digit = name.getc(index + prefix.len());
        if (digit >= "0" && digit <= "9") return int'(digit - "0");
      end
    end
    return -1;
  endfunction

  function automatic void find_memories();
    int line_found = 0;
    int column_found = 0;
    foreach (line_model[macro]) line_model[macro] = -1;
    foreach (column_model[macro]) column_model[macro] = -1;
    foreach (sram_activity::names[index]) begin
      int line = macro_number(sram_activity::names[index], "u_lb");
      int column = macro_number(sram_activity::names[index], "u_cs");
      if (line >= 0 && line < LINE_MACROS && line_model[line] < 0) begin
        line_model[line] = index;
        line_found++;
      end else if (column >= 0 && column < COLUMN_MACROS && column_model[column] < 0) begin
        column_model[column] = index;
        column_found++;
      end else begin
        finish_fail($sformatf("SRAM model %s is no macro of the specification", sram_activity::names[index]));
      end
    end
    if (line_found != LINE_MACROS || column_found != COLUMN_MACROS)
      finish_fail($sformatf("%0d line-buffer and %0d column-sum SRAM models found", line_found, column_found));
  endfunction

  function automatic sram_activity::port_state port_access(bit write, int address);
    return sram_activity::port_state'{1'b1, write, 16'(address)};
  endfunction

  function automatic string port_text(sram_activity::port_state state);
    string access = "read";
    if (state.enable === 1'b0) return "idle";
    if (state.enable !== 1'b1) return $sformatf("enable %b", state.enable);
    if (state.write === 1'b1) access = "write";
    else if (state.write !== 1'b0) access = $sformatf("access with write enable %b", state.write);
    return $sformatf("%s of %0d", access, state.address);
  endfunction

  function automatic void check_port(string label, sram_activity::port_state seen, sram_activity::port_state expected,
                                     string reason);
    bit good = expected.enable ? seen === expected : seen.enable === 1'b0;
    if (expected.enable) memory_accesses++;
    if (!good) bench_error($sformatf("%s: %s expected (%s), %s seen", label, port_text(expected), reason, port_text(seen)));
  endfunction

  task automatic check_memories();
    sram_activity::port_state line0[LINE_MACROS];
    sram_activity::port_state line1[LINE_MACROS];
    sram_activity::port_state column0;
    sram_activity::port_state column1;
    string reason = "no slot";
    string write_back_reason = "no slot";

    while (memory_slots.size() > 0 && memory_slots[0].cycle < cycle - WRITE_BACK_CYCLE) void'(memory_slots.pop_front());
    foreach (line0[macro]) line0[macro] = '0;
    foreach (line1[macro]) line1[macro] = '0;
    column0 = '0;
    column1 = '0;

    foreach (memory_slots[index]) begin
      memory_slot slot = memory_slots[index];
      int x = slot.position % slot.width;
      int y = slot.position / slot.width;
      if (slot.cycle >= cycle) break;
      if (slot.cycle == cycle - 1) begin
        int enter_ring = y % RING_ROWS;
        int leave_ring = ((y - WINDOW_ROWS) % RING_ROWS + RING_ROWS) % RING_ROWS;
        reason = $sformatf("slot at cycle %0d, row %0d column %0d", slot.cycle, y, x);
        line0[enter_ring % LINE_MACROS] = port_access(1'b1, (enter_ring / LINE_MACROS) * 256 + x);
        line0[leave_ring % LINE_MACROS] = port_access(1'b0, (leave_ring / LINE_MACROS) * 256 + x);
        if (slot.position >= slot.delay) begin
          int centre_ring = ((slot.position - slot.delay) / slot.width) % RING_ROWS;
          int centre_column = (slot.position - slot.delay) % slot.width;
          line1[centre_ring % LINE_MACROS] = port_access(1'b0, (centre_ring / LINE_MACROS) * 256 + centre_column);
        end
        column1 = port_access(1'b0, x);
      end
      if (slot.cycle == cycle - WRITE_BACK_CYCLE) begin
        write_back_reason = $sformatf("slot at cycle %0d, column %0d", slot.cycle, x);
        column0 = port_access(1'b1, x);
      end
    end

    for (int macro = 0; macro < LINE_MACROS; macro++) begin
      check_port($sformatf("line-buffer macro %0d port 0", macro), sram_activity::port0[line_model[macro]], line0[macro], reason);
      check_port($sformatf("line-buffer macro %0d port 1", macro), sram_activity::port1[line_model[macro]], line1[macro], reason);
    end
    for (int macro = 0; macro < COLUMN_MACROS; macro++) begin
      check_port($sformatf("column-sum macro %0d port 0", macro), sram_activity::port0[column_model[macro]], column0,
                 write_back_reason);
      check_port($sformatf("column-sum macro %0d port 1", macro), sram_activity::port1[column_model[macro]], column1, reason);
    end
    memory_cycles++;
  endtask

  always @(negedge pix_clk) if (memory_check) check_memories();

  task automatic check_output();
    output_slot slot;
    stripe_record record;
    pfc_settings snapshot;
    pfc_settings settings;
    pfc_settings alternative;
    bit either;
    pfc_beat expected;
    pfc_detail detail;
    int x;
    int y;

    if (!m_axis_tvalid) begin
      // The output registers load only with a beat. Test mode opens their clock gate, so the hold is
      // checked in functional mode only.
      if (output_seen && !test_mode && {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== last_output)
        bench_error($sformatf("m_axis data changed from %h to %h without tvalid", last_output,
                              {m_axis_tdata, m_axis_tuser, m_axis_tlast}));
      if (pending.size() > 0 && pending[0].due < cycle) begin
        if (!pending[0].late_reported)
          bench_error($sformatf("output beat %0d of stripe %0d missing at cycle %0d",
                                pending[0].index, pending[0].stripe, pending[0].due));
        pending[0].late_reported = 1;
        if (pending[0].due + 64 < cycle) void'(pending.pop_front());
      end
      return;
    end

    if (pending.size() == 0) begin
      bench_error($sformatf("output beat with none expected: tdata %h tuser %b tlast %b",
                            m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end

    output_seen = 1;
    last_output = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
    slot = pending.pop_front();
    record = records[slot.stripe];
    snapshot = record.model.settings;

    // settings in force for the slot; a write still in flight leaves either value
    settings = snapshot;
    alternative = snapshot;
    either = 0;
    foreach (changes[index]) begin
      if (changes[index].settled <= slot.due - LATENCY) begin
        settings = changes[index].after;
        alternative = changes[index].after;
      end else if (slot.due > changes[index].requested) begin
        alternative = changes[index].after;
        either = 1;
      end
    end
    record.model.settings = settings;
    expected = record.model.expected(slot.index);
    if (either && {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== {expected.tdata, expected.tuser, expected.tlast}) begin
      record.model.settings = alternative;
      expected = record.model.expected(slot.index);
    end

    record.checked++;
    beats_checked++;
    x = slot.index % record.model.width;
    y = slot.index / record.model.width;
    if (m_axis_tdata !== expected.tdata || m_axis_tuser !== expected.tuser || m_axis_tlast !== expected.tlast) begin
      detail = record.model.evaluate(slot.index);
      bench_error($sformatf("stripe %0d pixel (%0d, %0d): expected tdata %h tuser %b tlast %b, got %h %b %b (input %h, qualify %0d, prediction %0d %0d, means %0d %0d %0d, V0 %0d, slopes %0d %0d)",
                            slot.stripe, x, y, expected.tdata, expected.tuser, expected.tlast,
                            m_axis_tdata, m_axis_tuser, m_axis_tlast, record.model.pixels[slot.index],
                            detail.qualify, detail.predict_r, detail.predict_b,
                            detail.mean_r, detail.mean_g, detail.mean_b, detail.v0,
                            detail.slope_r, detail.slope_b));
    end
    record.model.settings = snapshot;
    if (slot.due != cycle)
      bench_error($sformatf("stripe %0d pixel (%0d, %0d) left at cycle %0d, expected %0d",
                            slot.stripe, x, y, cycle, slot.due));

    if (x >= RADIUS && x < record.model.width - RADIUS && y >= RADIUS && y < record.model.height - RADIUS) begin
      int latency = int'(cycle - record.input_cycle[slot.index + record.model.delay()]);
      if (latency > worst_latency) worst_latency = latency;
    end
  endtask

  // pixel source
  typedef struct {
    logic [31:0] data;
    logic        user;
    logic        last;
    int          gap;
  } source_beat;

  typedef source_beat source_list[$];
  typedef logic [29:0] pixel_list[$];

  source_list source_queue;
  bit presenting;
  bit gap_armed;
  int gap_left;
  bit source_clear_request;

  task automatic drive_source(bit transfer);
    if (presenting && transfer) begin
      void'(source_queue.pop_front());
      presenting = 0;
      gap_armed = 0;
    end
    if (source_clear_request) begin
      source_queue.delete();
      presenting = 0;
      gap_armed = 0;
      source_clear_request = 0;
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

  // pixel domain monitor
  always @(posedge pix_clk) begin
    bit transfer;
    bit first_after_assert;
    cycle++;
    first_after_assert = 0;
    if (pix_reset_event) begin
      pix_reset_event = 0;
      first_after_assert = 1;
      pixel_domain_reset();
    end
    transfer = s_axis_tvalid && s_axis_tready;

    if (!pix_rst_n || first_after_assert) begin
      edges_since_release = 0;
      ready_rise_edge = 0;
      if (s_axis_tready) bench_error("s_axis_tready high during pixel reset");
      if (m_axis_tvalid && !first_after_assert) bench_error("m_axis_tvalid high during pixel reset");
    end else begin
      edges_since_release++;
      if (s_axis_tready && ready_rise_edge == 0) ready_rise_edge = edges_since_release;
      // test mode bypasses the reset synchroniser, so tready may rise sooner
      if (edges_since_release <= 2 && s_axis_tready && !test_mode)
        bench_error("s_axis_tready high within two cycles of the pixel reset release");
    end

    if (state == STATE_FLUSH && cycle > flush_end) set_state(STATE_WAIT);

    if (pix_rst_n && edges_since_release > 2) begin
      case (state)
        STATE_RUN: if (!s_axis_tready) bench_error("s_axis_tready low within a stripe");
        STATE_FLUSH: if (s_axis_tready) bench_error("s_axis_tready high during the flush");
        STATE_WAIT: begin
          if (!ctrl_in_flight && shadow[0][0] && !s_axis_tready)
            bench_error("s_axis_tready low between stripes with CTRL.ENABLE set");
          if (!ctrl_in_flight && !shadow[0][0] && s_axis_tready)
            bench_error("s_axis_tready high between stripes with CTRL.ENABLE clear");
        end
        default: begin
          if (edges_since_release > 3 && !ctrl_in_flight && shadow[0][0] && !s_axis_tready)
            bench_error("s_axis_tready low while unsynchronised");
        end
      endcase
    end

    if (transfer) take_input(s_axis_tdata, s_axis_tuser, s_axis_tlast);
    if (!first_after_assert) check_output();
    drive_source(transfer);
  end

  always @(negedge pix_rst_n) pix_reset_event = 1;

  // register master
  bit master_write;
  int master_change;
  int change_count;
  logic [7:0] master_address;
  logic [15:0] master_data;
  longint master_start_cycle;
  int master_reset_count;
  real master_ack_time;
  bit hold_request;

  // register port monitor
  bit transfer_active;
  longint transfer_start;
  longint reset_activity_reg_cycle;
  bit read_data_held;
  logic [15:0] held_read_data;
  bit transfer_is_read;
  int shortest_transfer;
  int longest_transfer;
  bit reg_reset_seen;

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (!reg_rst_n || !pix_rst_n || reg_reset_seen) reset_activity_reg_cycle = reg_cycle;
    if (!reg_rst_n || reg_reset_seen) begin
      reg_reset_seen = 0;
      transfer_active = 0;
      read_data_held = 0;
      if (reg_ack) bench_error("reg_ack high during register reset");
    end else if (reg_ack) begin
      if (!transfer_active) begin
        bench_error("reg_ack without a request");
      end else begin
        automatic int length = int'(reg_cycle - transfer_start + 1);
        if (reset_activity_reg_cycle + 14 < transfer_start) begin
          if (length < shortest_transfer) shortest_transfer = length;
          if (length > longest_transfer) longest_transfer = length;
          if (length < 6 || length > 10)
            bench_error($sformatf("register transfer took %0d reg_clk cycles", length));
        end
      end
      transfer_active = 0;
      read_data_held = transfer_is_read;
      held_read_data = reg_rdata;
    end else begin
      if (read_data_held && reg_rdata !== held_read_data)
        bench_error($sformatf("reg_rdata changed from %h to %h between acknowledges", held_read_data, reg_rdata));
      if (reg_req && !transfer_active) begin
        transfer_active = 1;
        transfer_start = reg_cycle;
        transfer_is_read = !reg_write;
      end
    end
  end

  always @(negedge reg_rst_n) begin
    reg_reset_count++;
    reg_reset_seen = 1;
  end

  // a datapath setting may change from the request on
  function automatic void note_write(bit write, logic [7:0] address, logic [15:0] data);
    int index = register_index(address);
    master_change = -1;
    if (write && index >= 0) begin
      logic [15:0] kept = shadow[index];
      pfc_settings previous = shadow_settings();
      pfc_settings after;
      shadow[index] = stored_value(index, data, kept);
      after = shadow_settings();
      shadow[index] = kept;
      if (after != previous) begin
        change_count++;
        master_change = change_count;
        changes.push_back(settings_change'{change_count, cycle, NEVER, after});
      end
    end
  endfunction

  task automatic reg_start(bit write, logic [7:0] address, logic [15:0] data);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    master_write = write;
    master_address = address;
    master_data = data;
    master_start_cycle = cycle;
    master_reset_count = reg_reset_count;
    if (write && address == ADDR_CTRL) ctrl_in_flight = 1;
    note_write(write, address, data);
  endtask

  task automatic reg_finish(output logic [15:0] read_data, output bit acknowledged);
    acknowledged = 0;
    read_data = 16'h0000;
    forever begin
      @(posedge reg_clk);
      if (reg_reset_count != master_reset_count) break;
      if (reg_ack) begin
        acknowledged = 1;
        read_data = reg_rdata;
        master_ack_time = $realtime;
        break;
      end
    end
    if (!hold_request) begin
      reg_req <= 1'b0;
      reg_write <= random_chance(50);
      reg_addr <= random_word();
      reg_wdata <= random_word();
    end
    if (acknowledged && master_write) begin
      shadow_write(master_address, master_data, master_start_cycle);
      foreach (changes[index]) if (changes[index].id == master_change) changes[index].settled = cycle + LATENCY;
    end
    if (master_write && master_address == ADDR_CTRL) ctrl_in_flight = 0;
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [15:0] data,
                            output logic [15:0] read_data, output bit acknowledged);
    reg_start(write, address, data);
    reg_finish(read_data, acknowledged);
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    logic [15:0] unused;
    bit acknowledged;
    reg_access(1'b1, address, data, unused, acknowledged);
    if (!acknowledged) bench_error($sformatf("write of %h to %h not acknowledged", data, address));
  endtask

  // expected read value, with the STATUS bits that recent traffic leaves open masked
  function automatic logic [15:0] expected_read(logic [7:0] address, longint start_cycle, output logic [15:0] mask);
    int index = register_index(address);
    mask = 16'hFFFF;
    if (index < 0 || index == 9) return 16'h0000;
    if (index != 1) return shadow[index];
    if (row_error_unknown || row_event_cycle >= start_cycle - STATUS_SETTLE_CYCLES) mask[0] = 1'b0;
    if (sof_error_unknown || sof_event_cycle >= start_cycle - STATUS_SETTLE_CYCLES) mask[1] = 1'b0;
    if (busy_event_cycle >= start_cycle - STATUS_SETTLE_CYCLES) mask[8] = 1'b0;
    return {7'b0, busy_state(), 6'b0, expect_sof_error, expect_row_error};
  endfunction

  function automatic void check_read(logic [7:0] address, logic [15:0] data, longint start_cycle);
    logic [15:0] mask;
    logic [15:0] expected = expected_read(address, start_cycle, mask);
    if ((data & mask) !== (expected & mask))
      bench_error($sformatf("read of %h returned %h, expected %h (mask %h)", address, data, expected, mask));
    if (register_index(address) == 1 && mask[8]) begin
      if (row_error_unknown) begin
        expect_row_error = data[0];
        row_error_unknown = 0;
      end
      if (sof_error_unknown) begin
        expect_sof_error = data[1];
        sof_error_unknown = 0;
      end
    end
  endfunction

  task automatic read_register(logic [7:0] address, output logic [15:0] data);
    bit acknowledged;
    longint start_cycle;
    reg_start(1'b0, address, 16'(random_word()));
    start_cycle = cycle;
    reg_finish(data, acknowledged);
    if (!acknowledged) bench_error($sformatf("read of %h not acknowledged", address));
    else check_read(address, data, start_cycle);
  endtask

  // read whose value the caller judges
  task automatic read_unchecked(logic [7:0] address, output logic [15:0] data);
    bit acknowledged;
    reg_access(1'b0, address, 16'(random_word()), data, acknowledged);
    if (!acknowledged) bench_error($sformatf("read of %h not acknowledged", address));
  endtask

  task automatic check_registers();
    logic [15:0] data;
    for (int index = 0; index < REGISTER_COUNT; index++) read_register(8'(index * 4), data);
  endtask

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [15:0] data;
  } register_operation;

  typedef register_operation operation_list[$];

  // requests with reg_req left high after each acknowledge
  task automatic reg_back_to_back(operation_list operations);
    logic [15:0] data;
    bit acknowledged;
    hold_request = 1;
    for (int index = 0; index < operations.size(); index++) begin
      longint start_cycle;
      if (index == operations.size() - 1) hold_request = 0;
      if (index == 0) begin
        reg_start(operations[index].write, operations[index].address, operations[index].data);
      end else begin
        reg_write <= operations[index].write;
        reg_addr <= operations[index].address;
        reg_wdata <= operations[index].data;
        master_write = operations[index].write;
        master_address = operations[index].address;
        master_data = operations[index].data;
        master_start_cycle = cycle;
        master_reset_count = reg_reset_count;
        note_write(operations[index].write, operations[index].address, operations[index].data);
      end
      start_cycle = cycle;
      reg_finish(data, acknowledged);
      if (!acknowledged) bench_error("back-to-back access not acknowledged");
      else if (!operations[index].write) check_read(operations[index].address, data, start_cycle);
    end
    hold_request = 0;
  endtask

  // resets
  task automatic pixel_reset_pulse(real length);
    step_clear_of_edges(length);
    pix_rst_n = 1'b0;
    pix_assert_time = $realtime;
    #(length);
    pix_rst_n = 1'b1;
    pix_release_time = $realtime;
  endtask

  task automatic register_reset_pulse(real length);
    step_clear_of_edges(length);
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real length, real skew);
    step_clear_of_edges(length, skew);
    pix_rst_n = 1'b0;
    if (skew > 0.0) #(skew);
    reg_rst_n = 1'b0;
    #(length - skew);
    pix_rst_n = 1'b1;
    if (skew > 0.0) #(skew);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge pix_clk);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic wait_idle();
    do @(posedge pix_clk);
    while (source_queue.size() > 0 || presenting || busy_state() || pending.size() > 0);
    wait_cycles(4);
  endtask

  task automatic wait_position(int stripe, int position);
    while (records.size() <= stripe || records[stripe].model.pixels.size() < position) @(posedge pix_clk);
  endtask

  task automatic configure(int width, int height, pfc_settings settings);
    logic [15:0] values[9];
    values[0] = {14'b0, settings.bypass, 1'b1};
    values[2] = 16'(width);
    values[3] = 16'(height);
    values[4] = 16'(settings.bright_thr);
    values[5] = settings.var_thr;
    values[6] = 16'(settings.chroma_thr);
    values[7] = 16'(settings.strength);
    values[8] = settings.eps;
    for (int index = 0; index < 9; index++) begin
      if (index != 1 && shadow[index] != values[index]) write_register(8'(index * 4), values[index]);
    end
  endtask

  task automatic configure_geometry(int width, int height);
    if (shadow[2] != 16'(width)) write_register(ADDR_WIDTH, 16'(width));
    if (shadow[3] != 16'(height)) write_register(ADDR_HEIGHT, 16'(height));
  endtask

  // scenes
  function automatic logic [29:0] colour(int red, int green, int blue);
    int values[3] = '{red, green, blue};
    for (int index = 0; index < 3; index++) begin
      if (values[index] < 0) values[index] = 0;
      if (values[index] > 1023) values[index] = 1023;
    end
    return {10'(values[0]), 10'(values[1]), 10'(values[2])};
  endfunction

  function automatic int noise(int amplitude);
    if (amplitude == 0) return 0;
    return random_range(-amplitude, amplitude);
  endfunction

  function automatic pixel_list scene_random(int width, int height);
    pixel_list scene;
    for (int index = 0; index < width * height; index++) scene.push_back(30'(random_word()));
    return scene;
  endfunction

  function automatic pixel_list scene_flat(int width, int height, int red, int green, int blue, int amplitude);
    pixel_list scene;
    for (int index = 0; index < width * height; index++)
      scene.push_back(colour(red + noise(amplitude), green + noise(amplitude), blue + noise(amplitude)));
    return scene;
  endfunction

  // bright areas with sharp edges, a purple fringe on the dark side, flat and noisy bands
  function automatic pixel_list scene_fringe(int width, int height, bit bright_right_edge);
    pixel_list scene;
    int region[];
    bit bright[];
    int band_start[5];
    int first_kind = random_range(0, 3);
    int fringe = random_range(2, 3);

    region = new[width * height];
    bright = new[width * height];
    band_start[0] = 0;
    band_start[4] = width;
    for (int band = 1; band < 4; band++)
      band_start[band] = band * width / 4 + random_range(-width / 16, width / 16);

    for (int band = 0; band < 4; band++) begin
      int kind = (first_kind + band) % 4;
      int left = band_start[band];
      int right = band_start[band + 1];
      int stroke_column = left + random_range(2, (right - left) / 2 + 2);
      int stroke_width = random_range(2, 5);
      int stroke_row = random_range(3, height - 6);
      int stroke_height = random_range(2, 4);
      int box_left = left + random_range(1, (right - left) / 3 + 1);
      int box_right = box_left + random_range(4, (right - left) / 2 + 4);
      int box_top = random_range(0, height / 3);
      int box_bottom = box_top + random_range(5, height / 2 + 5);
      int disk_x = left + (right - left) / 2 + random_range(-4, 4);
      int disk_y = random_range(height / 3, height - 3);
      int disk_radius = random_range(3, 9);
      for (int y = 0; y < height; y++) begin
        for (int x = left; x < right; x++) begin
          int index = y * width + x;
          region[index] = kind;
          case (kind)
            0: bright[index] = !((x >= stroke_column && x < stroke_column + stroke_width) ||
                                 (y >= stroke_row && y < stroke_row + stroke_height && x < stroke_column) ||
                                 ((x - left) == y + 3 || (x - left) == y + 4));
            1: bright[index] = (x >= box_left && x <= box_right && y >= box_top && y <= box_bottom) ||
                               ((x - disk_x) * (x - disk_x) + (y - disk_y) * (y - disk_y) <= disk_radius * disk_radius);
            default: bright[index] = 0;
          endcase
          if (bright_right_edge && x >= width - RADIUS - 2 && (y % 9) < 5) begin
            region[index] = 1;
            bright[index] = 1;
          end
        end
      end
    end

    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        int index = y * width + x;
        int distance = 99;
        if (region[index] <= 1 && !bright[index]) begin
          for (int dy = -fringe; dy <= fringe; dy++) begin
            for (int dx = -fringe; dx <= fringe; dx++) begin
              int column = x + dx;
              int row = y + dy;
              if (column >= 0 && column < width && row >= 0 && row < height && bright[row * width + column]) begin
                int reach = (dx < 0 ? -dx : dx) > (dy < 0 ? -dy : dy) ? (dx < 0 ? -dx : dx) : (dy < 0 ? -dy : dy);
                if (reach < distance) distance = reach;
              end
            end
          end
        end
        if (bright[index]) begin
          int level = 930 + noise(12);
          scene.push_back(colour(level - 15 + noise(6), level, level + 10 + noise(6)));
        end else if (distance <= fringe) begin
          scene.push_back(colour(470 - 70 * distance + noise(20), 95 + noise(10), 880 - 110 * distance + noise(20)));
        end else begin
          case (region[index])
            0, 1: scene.push_back(colour(70 + noise(4), 80 + noise(4), 75 + noise(4)));
            2: scene.push_back(colour(590 + noise(1), 600 + noise(1), 610 + noise(1)));
            default: scene.push_back(colour(random_range(0, 1023), random_range(300, 1023), random_range(0, 1023)));
          endcase
        end
      end
    end
    return scene;
  endfunction

  // vertical step with a purple fringe on its dark side
  function automatic pixel_list scene_step(int width, int height, int edge_column, int fringe);
    pixel_list scene;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        if (x < edge_column) scene.push_back(colour(980 + noise(8), 990 + noise(8), 985 + noise(8)));
        else if (x < edge_column + fringe) scene.push_back(colour(520 + noise(8), 140 + noise(8), 900 + noise(8)));
        else scene.push_back(colour(110 + noise(4), 120 + noise(4), 115 + noise(4)));
      end
    end
    return scene;
  endfunction

  // green exactly flat, small coloured details in red and blue
  function automatic pixel_list scene_detail(int width, int height);
    pixel_list scene;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        if ((x % 7) < 2 && (y % 6) < 2) scene.push_back(colour(950, 800, 90));
        else if ((x % 9) == 4 && (y % 5) == 3) scene.push_back(colour(60, 800, 990));
        else scene.push_back(colour(400, 800, 420));
      end
    end
    return scene;
  endfunction

  function automatic source_list make_beats(int width, int height, pixel_list scene, bit with_user,
                                            int gap_percent, int long_gap_percent);
    source_list beats;
    for (int index = 0; index < width * height; index++) begin
      source_beat beat;
      beat.data = {2'(random_word()), scene[index]};
      beat.user = with_user && index == 0;
      beat.last = (index % width) == width - 1;
      beat.gap = 0;
      if (random_chance(gap_percent)) beat.gap = random_range(1, 4);
      if (random_chance(long_gap_percent)) beat.gap = random_range(20, 60);
      beats.push_back(beat);
    end
    return beats;
  endfunction

  task automatic queue_beats(source_list beats);
    foreach (beats[index]) source_queue.push_back(beats[index]);
  endtask

  task automatic queue_stripe(int width, int height, pixel_list scene, bit with_user);
    queue_beats(make_beats(width, height, scene, with_user, 0, 0));
  endtask

  // model of a stripe ahead of sending it, for choosing thresholds
  function automatic pfc_stripe preview(int width, int height, pixel_list scene, pfc_settings settings);
    pfc_stripe model = new(width, height, RADIUS, settings);
    foreach (scene[index]) model.push(scene[index], 1'b0);
    return model;
  endfunction

  task automatic expect_qualified(int stripe, bit any, string label);
    int count = records[stripe].model.qualified_count();
    $display("%s: %0d of %0d pixels qualify", label, count, records[stripe].model.size());
    if (any && count == 0) bench_error($sformatf("%s: the scene was meant to qualify pixels", label));
    if (!any && count != 0) bench_error($sformatf("%s: the scene was meant to qualify none", label));
  endtask

  task automatic startup();
    #1;
    step_clear_of_edges(200.0);
    pix_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #200;
    pix_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_reg_cycles(4);
  endtask

  // every stripe that was not cut by a reset must have left whole
  task automatic check_stripes_complete();
    foreach (records[stripe]) begin
      if (!records[stripe].truncated && records[stripe].checked != records[stripe].model.size())
        bench_error($sformatf("stripe %0d: %0d of %0d output beats seen", stripe,
                              records[stripe].checked, records[stripe].model.size()));
    end
    if (pending.size() != 0) bench_error($sformatf("%0d output beats still expected", pending.size()));
  endtask

  // back-to-back fringe stripes over stale memories, with the figures
  task automatic run_workload();
    pfc_settings settings = reset_settings();
    int height = 64;
    int first;
    int rate = 100;
    settings.bright_thr = 10'd400;

    configure(256, 23, settings);
    queue_stripe(256, 23, scene_random(256, 23), 1'b1);
    wait_idle();
    pixel_reset_pulse(RESET_MINIMUM_NS);
    wait_reg_cycles(3);
    configure(256, height, settings);
    wait_cycles(8);

    first = records.size();
    for (int stripe = 0; stripe < 4; stripe++)
      queue_stripe(256, height, scene_fringe(256, height, stripe == 3), stripe == 0 || stripe == 2);
    wait_idle();

    if (records.size() != first + 4) bench_error($sformatf("%0d stripes seen, 4 sent", records.size() - first));
    for (int stripe = first; stripe < records.size(); stripe++) begin
      longint span = records[stripe].input_cycle[$] - records[stripe].input_cycle[0] + 1;
      int stripe_rate = int'((100 * longint'(records[stripe].model.size())) / span);
      if (stripe_rate < rate) rate = stripe_rate;
      expect_qualified(stripe, 1'b1, $sformatf("stripe %0d", stripe - first));
    end
    $display("FIGURE stripe_rate_pct %0d", rate);
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  // each reset alone and together, in every phase of a register transfer
  task automatic run_resets();
    pfc_settings settings = reset_settings();
    logic [15:0] data;
    bit acknowledged;
    int stripe;
    int dropped = 0;
    int landed = 0;
    int early = 0;
    int late = 0;

    // pixel reset in mid-traffic, minimum length then random
    for (int trial = 0; trial < 3; trial++) begin
      real length = (trial == 0) ? RESET_MINIMUM_NS : RESET_MINIMUM_NS + random_offset_ns(0.0, 300.0);
      configure(32, 24, settings);
      stripe = records.size();
      queue_stripe(32, 24, scene_fringe(32, 24, 1'b0), 1'b1);
      wait_position(stripe, (trial == 0) ? 400 : random_range(60, 760));
      #(random_offset_ns(0.0, 11.0));
      pixel_reset_pulse(length);
      read_register(ADDR_CTRL, data);
      check_registers();
      source_clear_request = 1;
      wait_cycles(2);
    end

    // register reset alone in each reg_clk cycle of a write, with traffic running
    configure(64, 48, settings);
    stripe = records.size();
    queue_stripe(64, 48, scene_fringe(64, 48, 1'b0), 1'b1);
    wait_position(stripe, 1);
    for (int phase = 0; phase < 12; phase++) begin
      logic [15:0] previous = shadow[3];
      logic [15:0] value = 16'(40 + phase);
      real length = (phase % 3 == 2) ? RESET_MINIMUM_NS + random_offset_ns(0.0, 200.0) : RESET_MINIMUM_NS;
      reg_start(1'b1, ADDR_HEIGHT, value);
      fork
        reg_finish(data, acknowledged);
        begin
          repeat (phase) @(posedge reg_clk);
          #(random_offset_ns(0.5, 39.0));
          register_reset_pulse(length);
        end
      join
      if (!acknowledged) begin
        read_unchecked(ADDR_HEIGHT, data);
        if (data != previous && data != value)
          bench_error($sformatf("FRAME_HEIGHT reads %0d after a dropped write of %0d over %0d", data, value, previous));
        shadow[3] = data;
        dropped++;
        if (data == value) landed++;
      end else begin
        read_register(ADDR_HEIGHT, data);
      end
      read_register(ADDR_CTRL, data);
      read_register(ADDR_EPS, data);
      wait_reg_cycles(random_range(0, 3));
    end
    if (!busy_state()) bench_error("the stripe ended before the register reset sweep");
    check_registers();
    $display("register reset sweep: %0d writes dropped, %0d of them done in the pixel domain", dropped, landed);
    wait_idle();

    // pixel reset in each phase of a write and of a read, with the source offering unsynchronised pixels
    pixel_reset_pulse(RESET_MINIMUM_NS);
    for (int phase = 0; phase < 24; phase++) begin
      bit write = phase < 12;
      int step = phase % 12;
      logic [15:0] value = 16'(100 + 37 * step);
      logic [15:0] early_value;
      logic [15:0] late_value;
      real length = (step % 2 == 0) ? RESET_MINIMUM_NS : RESET_MINIMUM_NS + random_offset_ns(0.0, 240.0);
      longint after_assert;
      real request_time;
      string timing;
      if (!write) write_register(ADDR_EPS, 16'd77);
      queue_beats(make_beats(16, 8, scene_random(16, 8), 1'b0, 0, 0));
      reg_start(write, write ? ADDR_BRIGHT : ADDR_EPS, value);
      request_time = $realtime;
      fork
        reg_finish(data, acknowledged);
        begin
          repeat (step) @(posedge reg_clk);
          #(random_offset_ns(0.5, 39.0));
          pixel_reset_pulse(length);
        end
      join
      if (!acknowledged) bench_error("access held over a pixel reset never completed");
      after_assert = reg_edges_between(pix_assert_time, master_ack_time);
      timing = $sformatf("request at %0.3f ns, pixel reset %0.3f to %0.3f ns, acknowledge at %0.3f ns",
                         request_time, pix_assert_time, pix_release_time, master_ack_time);
      early_value = write ? 16'd512 : 16'd77;
      late_value = write ? 16'(value & 16'h03FF) : 16'd16;
      // The register side sees a pixel reset only through its synchroniser, so an access done before the
      // reset can still be acknowledged up to three reg_clk cycles after it. A later one must wait until
      // the pixel domain runs again, and a write is then done again.
      if (master_ack_time < pix_assert_time || after_assert <= 3) begin
        if (!write && data != early_value)
          bench_error($sformatf("read acknowledged before the pixel reset returned %h, expected %h (%s)",
                                data, early_value, timing));
        shadow[4] = 16'd512;
        early++;
      end else if (master_ack_time > pix_release_time) begin
        if (!write && data != late_value)
          bench_error($sformatf("read held over a pixel reset returned %h, expected %h (%s)", data, late_value, timing));
        if (write) shadow[4] = late_value;
        late++;
      end else begin
        if (write) bench_error($sformatf("write acknowledged while the pixel domain was held in reset (%s)", timing));
        else bench_error($sformatf("read acknowledged while the pixel domain was held in reset (%s)", timing));
        if (write) shadow[4] = late_value;
      end
      if (write) begin
        read_unchecked(ADDR_BRIGHT, data);
        if (data != shadow[4])
          bench_error($sformatf("BRIGHT_THR reads %h after a write of %h held over a pixel reset, expected %h (%s)",
                                data, value, shadow[4], timing));
      end
      source_clear_request = 1;
      wait_cycles(2);
    end

    $display("pixel reset sweep: %0d accesses acknowledged before the reset took hold, %0d after it", early, late);

    // both resets together, at the minimum length and then skewed
    for (int trial = 0; trial < 2; trial++) begin
      real length = (trial == 0) ? RESET_MINIMUM_NS : RESET_MINIMUM_NS + random_offset_ns(0.0, 200.0);
      real skew = (trial == 0) ? 0.0 : random_offset_ns(1.0, 30.0);
      configure(32, 20, settings);
      stripe = records.size();
      queue_stripe(32, 20, scene_fringe(32, 20, 1'b0), 1'b1);
      wait_position(stripe, random_range(100, 500));
      reg_start(1'b1, ADDR_HEIGHT, 16'd30);
      fork
        reg_finish(data, acknowledged);
        begin
          repeat (random_range(0, 5)) @(posedge reg_clk);
          #(random_offset_ns(0.5, 39.0));
          both_reset_pulse(length, skew);
          read_unchecked(ADDR_HEIGHT, data);
        end
      join
      shadow[3] = 16'd800;
      check_registers();
      source_clear_request = 1;
      wait_cycles(2);
    end

    // traffic after all of it
    configure(32, 20, settings);
    queue_stripe(32, 20, scene_fringe(32, 20, 1'b0), 1'b1);
    wait_idle();
    if (discarded == 0) bench_error("no transfer was discarded after a pixel reset");

    run_test_mode();
  endtask

  // Reset the register domain, request a read of REVISION while it is held and release it. Returns the
  // reg_clk edges from the release to the acknowledge.
  task automatic register_reset_with_read(output int edges);
    logic [15:0] data;
    bit acknowledged;
    real release_time = 0.0;
    read_register(ADDR_REVISION, data);
    step_clear_of_edges(0.0);
    reg_rst_n = 1'b0;
    wait_reg_cycles(2);
    if (reg_rdata !== 16'h0000) bench_error($sformatf("reg_rdata %h during the register reset", reg_rdata));

    reg_start(1'b0, ADDR_REVISION, 16'(random_word()));
    fork
      reg_finish(data, acknowledged);
      begin
        wait_reg_cycles(12);
        #(random_offset_ns(0.5, 39.0));
        step_clear_of_edges(0.0);
        reg_rst_n = 1'b1;
        release_time = $realtime;
      end
    join

    edges = 0;
    if (!acknowledged) begin
      bench_error("read requested during a register reset never acknowledged");
    end else if (master_ack_time < release_time) begin
      bench_error("read acknowledged while the register domain was held in reset");
    end else begin
      edges = int'($floor((master_ack_time - reg_phase) / (2.0 * REG_HALF_NS) + 0.5) -
                   $floor((release_time - reg_phase) / (2.0 * REG_HALF_NS)));
      if (data != 16'h000A) bench_error($sformatf("REVISION read %h after the register reset", data));
    end
  endtask

  task automatic set_test_mode(bit value);
    step_clear_of_edges(RESET_MINIMUM_NS);
    pix_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_MINIMUM_NS / 2.0);
    test_mode = value;
    #(RESET_MINIMUM_NS / 2.0);
    pix_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  function automatic void check_ready_rise(string label);
    if (ready_rise_edge == 0) bench_error($sformatf("%s: s_axis_tready did not rise after the pixel reset", label));
  endfunction

  // test mode bypasses the reset synchronisers and opens the clock gates
  task automatic run_test_mode();
    pfc_settings settings = reset_settings();
    logic [15:0] data;
    bit acknowledged;
    int functional_ready;
    int functional_edges;
    int test_ready;
    int test_edges;
    int edges;
    settings.bright_thr = 10'd400;

    // functional mode first, for comparison
    pixel_reset_pulse(RESET_MINIMUM_NS);
    wait_cycles(8);
    check_ready_rise("functional mode");
    functional_ready = ready_rise_edge;
    register_reset_with_read(functional_edges);

    // enter test mode with both resets held
    set_test_mode(1'b1);
    check_ready_rise("test mode");
    test_ready = ready_rise_edge;
    if (test_ready >= functional_ready)
      bench_error($sformatf("s_axis_tready rose %0d cycles after the pixel reset in test mode and %0d in functional mode",
                            test_ready, functional_ready));
    check_registers();

    // register reset
    register_reset_with_read(test_edges);
    if (test_edges >= functional_edges)
      bench_error($sformatf("read acknowledged %0d reg_clk cycles after the register reset in test mode and %0d in functional mode",
                            test_edges, functional_edges));

    // pixel reset with a read waiting on it
    write_register(ADDR_BRIGHT, 16'd300);
    step_clear_of_edges(0.0);
    pix_rst_n = 1'b0;
    pix_assert_time = $realtime;
    wait_reg_cycles(4);
    reg_start(1'b0, ADDR_BRIGHT, 16'(random_word()));
    fork
      reg_finish(data, acknowledged);
      begin
        wait_reg_cycles(10);
        #(random_offset_ns(0.5, 39.0));
        step_clear_of_edges(0.0);
        pix_rst_n = 1'b1;
        pix_release_time = $realtime;
      end
    join
    if (!acknowledged) bench_error("read held over a pixel reset in test mode never completed");
    else if (master_ack_time < pix_release_time) bench_error("read acknowledged while the pixel domain was held in reset");
    else if (data != 16'd512) bench_error($sformatf("BRIGHT_THR read %h after the pixel reset in test mode", data));
    check_ready_rise("pixel reset in test mode");
    if (ready_rise_edge >= functional_ready)
      bench_error($sformatf("s_axis_tready rose %0d cycles after a pixel reset in test mode and %0d in functional mode",
                            ready_rise_edge, functional_ready));

    // stripes through the open clock gates
    configure(32, 20, settings);
    queue_stripe(32, 20, scene_fringe(32, 20, 1'b0), 1'b1);
    queue_stripe(32, 20, scene_step(32, 20, 12, 3), 1'b0);
    wait_idle();
    check_registers();

    // back to functional mode with both resets held
    set_test_mode(1'b0);
    check_ready_rise("back in functional mode");
    if (ready_rise_edge <= test_ready) bench_error("s_axis_tready still rises as in test mode");
    check_registers();
    register_reset_with_read(edges);
    if (edges <= test_edges) bench_error("the register reset still ends as in test mode");
    $display("test mode: s_axis_tready rose %0d cycles after release (functional %0d), register reset to acknowledge %0d reg_clk cycles (functional %0d, %0d)",
             test_ready, functional_ready, test_edges, functional_edges, edges);

    configure(32, 20, settings);
    queue_beats(make_beats(32, 20, scene_fringe(32, 20, 1'b0), 1'b1, 20, 1));
    wait_idle();
    check_registers();
  endtask

  // widths, heights, stripes following at once and after idle time
  task automatic run_geometry();
    int widths[] = '{16, 16, 16, 16, 17, 16, 16, 16, 256, 256, 40, 16, 16, 16, 16, 100};
    int heights[] = '{16, 17, 18, 19, 23, 20, 21, 22, 16, 17, 24, 25, 26, 27, 28, 16};
    pfc_settings settings = reset_settings();
    settings.bright_thr = 10'd400;
    configure(widths[0], heights[0], settings);
    for (int stripe = 0; stripe < widths.size(); stripe++) begin
      bit at_once = (stripe % 4) != 3;
      pixel_list scene = (stripe % 3 == 1) ? scene_random(widths[stripe], heights[stripe])
                                           : scene_fringe(widths[stripe], heights[stripe], 1'b1);
      queue_stripe(widths[stripe], heights[stripe], scene, stripe == 0);
      wait_position(stripe, 1);
      if (stripe + 1 < widths.size()) begin
        if (!at_once) begin
          wait_idle();
          wait_cycles(random_range(20, 300));
        end
        configure_geometry(widths[stripe + 1], heights[stripe + 1]);
        if (at_once && (records.size() != stripe + 1 || !busy_state()))
          bench_error("geometry for the next stripe was not written within the stripe");
      end
    end
    wait_idle();
    if (records.size() != widths.size())
      bench_error($sformatf("%0d stripes seen, %0d sent", records.size(), widths.size()));
    foreach (records[stripe]) begin
      if (records[stripe].model.width != widths[stripe] || records[stripe].model.height != heights[stripe])
        bench_error($sformatf("stripe %0d tracked as %0dx%0d", stripe, records[stripe].model.width,
                              records[stripe].model.height));
    end
  endtask

  // random gaps in tvalid, which the output must repeat
  task automatic run_gaps();
    int widths[] = '{40, 16, 64, 23};
    int heights[] = '{20, 18, 16, 17};
    pfc_settings settings = reset_settings();
    settings.bright_thr = 10'd400;
    foreach (widths[stripe]) begin
      source_list beats = make_beats(widths[stripe], heights[stripe],
                                     scene_fringe(widths[stripe], heights[stripe], 1'b0), stripe == 0, 30, 2);
      beats[0].gap = random_range(1, 9);
      beats[beats.size() - 1].gap = random_range(1, 9);
      for (int row = 1; row < heights[stripe]; row++) beats[row * widths[stripe]].gap = random_range(0, 6);
      configure(widths[stripe], heights[stripe], settings);
      queue_beats(beats);
      wait_idle();
    end
  endtask

  // TLAST and TUSER early, late and missing
  task automatic run_protocol();
    pfc_settings settings = reset_settings();
    logic [15:0] data;
    int width = 24;
    int height = 16;
    settings.bright_thr = 10'd400;
    configure(width, height, settings);

    for (int trial = 0; trial < 8; trial++) begin
      source_list beats = make_beats(width, height, scene_fringe(width, height, 1'b0), trial == 0, 5, 0);
      bit row_error = 0;
      bit sof_error = 0;
      case (trial)
        1: begin
          beats[3 * width + width - 2].last = 1;
          beats[3 * width + width - 1].last = 0;
          row_error = 1;
        end
        2: begin
          beats[5 * width - 1].last = 0;
          beats[5 * width].last = 1;
          row_error = 1;
        end
        3: begin
          foreach (beats[index]) beats[index].last = 0;
          row_error = 1;
        end
        4: begin
          beats[5].user = 1;
          sof_error = 1;
        end
        5: begin
          beats[0].user = 1;
          beats[width * height - 1].user = 1;
          beats[7 * width].last = 1;
          sof_error = 1;
          row_error = 1;
        end
        6: begin
          foreach (beats[index]) beats[index].user = 1;
          sof_error = 1;
        end
        default: ;
      endcase
      queue_beats(beats);
      wait_idle();

      read_register(ADDR_STATUS, data);
      if (data[0] != row_error || data[1] != sof_error || data[8])
        bench_error($sformatf("trial %0d: STATUS %h, expected ROW_ERR %0d SOF_ERR %0d", trial, data, row_error, sof_error));

      // clear one bit at a time, a zero write first
      write_register(ADDR_STATUS, 16'hFEFC);
      read_register(ADDR_STATUS, data);
      write_register(ADDR_STATUS, 16'h0001);
      read_register(ADDR_STATUS, data);
      write_register(ADDR_STATUS, 16'h0002);
      read_register(ADDR_STATUS, data);
      if (data != 16'h0000) bench_error($sformatf("trial %0d: STATUS %h after clearing", trial, data));
    end

    // errors in every transfer while the clear is written: the bit stays set
    begin
      source_list beats = make_beats(width, height, scene_random(width, height), 1'b0, 0, 0);
      int stripe = records.size();
      foreach (beats[index]) beats[index].user = 1;
      queue_beats(beats);
      wait_position(stripe, 40);
      write_register(ADDR_STATUS, 16'h0002);
      wait_cycles(30);
      read_register(ADDR_STATUS, data);
      if (!data[1] || !data[8]) bench_error($sformatf("STATUS %h while errors continue", data));
      wait_idle();
      write_register(ADDR_STATUS, 16'h0003);
      read_register(ADDR_STATUS, data);
    end
  endtask

  // every register, clamps, unlisted addresses, back-to-back requests, accesses in traffic
  task automatic run_registers();
    logic [7:0] unlisted[] = '{8'h2C, 8'h30, 8'h40, 8'h7C, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0A, 8'h29};
    logic [15:0] data;
    operation_list operations;
    pfc_settings settings = reset_settings();
    int stripe;

    check_registers();

    // clamps and unlisted bits
    begin
      logic [15:0] width_values[] = '{0, 15, 16, 17, 255, 256, 257, 511, 16'hFFFF, 100};
      logic [15:0] height_values[] = '{0, 15, 16, 2047, 16'hFFFF, 1000, 800};
      logic [15:0] strength_values[] = '{0, 16, 17, 31, 16'hFFFF, 7};
      foreach (width_values[index]) begin
        write_register(ADDR_WIDTH, width_values[index]);
        read_register(ADDR_WIDTH, data);
      end
      foreach (height_values[index]) begin
        write_register(ADDR_HEIGHT, height_values[index]);
        read_register(ADDR_HEIGHT, data);
      end
      foreach (strength_values[index]) begin
        write_register(ADDR_STRENGTH, strength_values[index]);
        read_register(ADDR_STRENGTH, data);
      end
    end
    for (int trial = 0; trial < 3; trial++) begin
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        logic [15:0] value = (trial == 0) ? 16'hFFFF : (trial == 1) ? 16'h0000 : 16'(random_word());
        if (index == 1) value = 16'hFEFC;
        if (index == 2 || index == 3 || index == 7) continue;
        if (index == 0) value[0] = 1'b1;
        write_register(8'(index * 4), value);
        read_register(8'(index * 4), data);
      end
    end
    check_registers();

    // unlisted addresses read 0 and change nothing
    foreach (unlisted[index]) begin
      write_register(unlisted[index], (index % 2 == 0) ? 16'h0000 : 16'hFFFF);
      read_register(unlisted[index], data);
    end
    check_registers();

    // back-to-back with reg_req held high
    for (int index = 0; index < 14; index++) begin
      register_operation operation;
      operation.write = (index % 2) == 0;
      operation.address = 8'(((index / 2) % 10 + 1) * 4);
      if (operation.address == ADDR_STATUS) operation.address = ADDR_EPS;
      operation.data = 16'(random_word() & 16'h00FF) | 16'h0010;
      if (operation.address == ADDR_STRENGTH) operation.data &= 16'h001F;
      operations.push_back(operation);
    end
    reg_back_to_back(operations);
    check_registers();

    // accesses during traffic: STATUS with BUSY, geometry for the next stripe
    settings.bright_thr = 10'd400;
    configure(64, 24, settings);
    stripe = records.size();
    queue_stripe(64, 24, scene_fringe(64, 24, 1'b0), 1'b1);
    queue_stripe(32, 18, scene_fringe(32, 18, 1'b1), 1'b0);
    wait_position(stripe, 100);
    read_register(ADDR_STATUS, data);
    if (!data[8]) bench_error("BUSY clear within a stripe");
    configure_geometry(32, 18);
    read_register(ADDR_STATUS, data);
    read_register(ADDR_WIDTH, data);
    read_register(ADDR_HEIGHT, data);
    read_register(ADDR_REVISION, data);
    wait_idle();
    read_register(ADDR_STATUS, data);
    if (data[8]) bench_error("BUSY set after the stripes");
    if (records.size() != stripe + 2 || records[stripe + 1].model.width != 32)
      bench_error("the geometry written during a stripe was not used by the next");

    // datapath settings written within a stripe take effect at once
    configure(64, 24, settings);
    stripe = records.size();
    queue_stripe(64, 24, scene_fringe(64, 24, 1'b0), 1'b0);
    wait_position(stripe, 150);
    write_register(ADDR_STRENGTH, 16'd4);
    wait_position(stripe, 400);
    write_register(ADDR_CTRL, 16'h0003);
    wait_position(stripe, 650);
    write_register(ADDR_CTRL, 16'h0001);
    wait_position(stripe, 900);
    write_register(ADDR_BRIGHT, 16'd250);
    wait_position(stripe, 1150);
    write_register(ADDR_EPS, 16'd3000);
    wait_position(stripe, 1400);
    write_register(ADDR_VAR, 16'd20);
    write_register(ADDR_CHROMA, 16'd12);
    if (records.size() != stripe + 1 || !busy_state()) bench_error("the stripe ended before the last setting was written");
    wait_idle();
  endtask

  // thresholds and their edges
  task automatic run_thresholds();
    int width = 32;
    int height = 20;
    pfc_settings base = reset_settings();
    pfc_settings settings;
    pixel_list scene;
    int stripe;

    // flat noisy patch held off by VAR_THR, and the same patch with VAR_THR 0
    scene = scene_flat(width, height, 500, 700, 520, 3);
    foreach (scene[index]) scene[index][29:20] = 10'(random_range(300, 700));
    for (int trial = 0; trial < 2; trial++) begin
      settings = base;
      if (trial == 1) settings.var_thr = 16'd0;
      configure(width, height, settings);
      stripe = records.size();
      queue_stripe(width, height, scene, stripe == 0);
      wait_idle();
      expect_qualified(stripe, trial == 1, trial == 0 ? "flat noisy patch" : "flat noisy patch, VAR_THR 0");
    end

    // step edge that qualifies, then BYPASS, STRENGTH 0 and 16
    scene = scene_step(width, height, 14, 3);
    for (int trial = 0; trial < 4; trial++) begin
      settings = base;
      settings.bright_thr = 10'd300;
      if (trial == 1) settings.bypass = 1'b1;
      if (trial == 2) settings.strength = 5'd0;
      if (trial == 3) settings.strength = 5'd16;
      configure(width, height, settings);
      stripe = records.size();
      queue_stripe(width, height, scene, 1'b0);
      wait_idle();
      expect_qualified(stripe, trial != 1, $sformatf("step edge, setting %0d", trial));
    end

    // EPS at or above VAR_THR on flat green must not qualify
    scene = scene_detail(width, height);
    for (int trial = 0; trial < 3; trial++) begin
      settings = base;
      settings.var_thr = (trial == 2) ? 16'd1 : 16'd64;
      settings.eps = (trial == 0) ? 16'd64 : (trial == 1) ? 16'd200 : 16'd65535;
      configure(width, height, settings);
      stripe = records.size();
      queue_stripe(width, height, scene, 1'b0);
      wait_idle();
      expect_qualified(stripe, 1'b0, $sformatf("flat green, EPS %0d VAR_THR %0d", settings.eps, settings.var_thr));
    end
    begin
      pfc_stripe model;
      settings.var_thr = 16'd0;
      model = preview(width, height, scene, settings);
      if (model.qualified_count() == 0) bench_error("the flat green scene would not qualify even with VAR_THR 0");
    end

    // BRIGHT_THR, CHROMA_THR and VAR_THR at a qualifying pixel's own values, then one above
    scene = scene_fringe(width, height, 1'b0);
    settings = base;
    settings.bright_thr = 10'd200;
    settings.chroma_thr = 10'd8;
    settings.var_thr = 16'd16;
    begin
      pfc_stripe model = preview(width, height, scene, settings);
      int chosen = -1;
      pfc_detail detail;
      longint departure;
      for (int attempt = 0; attempt < 4000 && chosen < 0; attempt++) begin
        int index = random_range(0, width * height - 1);
        detail = model.evaluate(index);
        if (detail.qualify && detail.mean_g > 200 && detail.mean_g < 1000 && (detail.v0 >>> 14) < 65535 &&
            magnitude(longint'(model.pixels[index][29:20]) - detail.predict_r) < 1000 &&
            magnitude(longint'(model.pixels[index][9:0]) - detail.predict_b) < 1000)
          chosen = index;
      end
      if (chosen < 0) begin
        bench_error("no qualifying pixel in the threshold scene");
      end else begin
        detail = model.evaluate(chosen);
        departure = magnitude(longint'(model.pixels[chosen][29:20]) - detail.predict_r);
        if (magnitude(longint'(model.pixels[chosen][9:0]) - detail.predict_b) > departure)
          departure = magnitude(longint'(model.pixels[chosen][9:0]) - detail.predict_b);
        $display("threshold edges at pixel (%0d, %0d): mean green %0d, chroma departure %0d, V0 %0d",
                 chosen % width, chosen / width, detail.mean_g, departure, detail.v0);
        for (int trial = 0; trial < 6; trial++) begin
          pfc_settings edge_settings = settings;
          int above = trial % 2;
          pfc_detail check;
          case (trial / 2)
            0: edge_settings.bright_thr = 10'(detail.mean_g + above);
            1: edge_settings.chroma_thr = 10'(departure + above);
            default: edge_settings.var_thr = 16'((detail.v0 >>> 14) + above);
          endcase
          model.settings = edge_settings;
          check = model.evaluate(chosen);
          if (check.qualify != (above == 0)) bench_error($sformatf("threshold edge %0d misjudged by the bench", trial));
          configure(width, height, edge_settings);
          queue_stripe(width, height, scene, 1'b0);
          wait_idle();
        end
      end
    end
  endtask

  // unsynchronised start, frames of several stripes, resynchronisation, CTRL.ENABLE
  task automatic run_sync();
    pfc_settings settings = reset_settings();
    int width = 20;
    int height = 16;
    int stripe;
    int discarded_before;
    settings.bright_thr = 10'd400;
    configure(width, height, settings);

    // transfers before the first TUSER are discarded
    queue_beats(make_beats(37, 1, scene_random(37, 1), 1'b0, 10, 0));
    queue_stripe(width, height, scene_fringe(width, height, 1'b0), 1'b1);
    wait_idle();
    if (discarded != 37) bench_error($sformatf("%0d transfers discarded before TUSER, 37 sent", discarded));

    // a frame of three stripes with TUSER on the first only
    for (int stripe_number = 0; stripe_number < 3; stripe_number++)
      queue_stripe(width, height, scene_fringe(width, height, 1'b1), stripe_number == 0);
    wait_idle();
    if (records.size() != 4) bench_error($sformatf("%0d stripes seen, 4 sent", records.size()));

    // pixel reset mid-stripe while the source keeps sending, then the next TUSER
    stripe = records.size();
    queue_stripe(width, height, scene_random(width, height), 1'b0);
    wait_position(stripe, 150);
    discarded_before = discarded;
    pixel_reset_pulse(RESET_MINIMUM_NS + random_offset_ns(0.0, 100.0));
    configure(width, height, settings);
    wait_idle();
    if (discarded == discarded_before) bench_error("no transfer discarded after the pixel reset");
    queue_beats(make_beats(width, 2, scene_random(width, 2), 1'b0, 0, 0));
    queue_stripe(width, height, scene_fringe(width, height, 1'b0), 1'b1);
    wait_idle();
    if (records.size() != stripe + 2 || !records[stripe].truncated)
      bench_error("resynchronisation after the pixel reset went wrong");

    // CTRL.ENABLE clear holds the next stripe back
    stripe = records.size();
    queue_stripe(width, height, scene_fringe(width, height, 1'b0), 1'b0);
    queue_stripe(width, height, scene_fringe(width, height, 1'b0), 1'b0);
    wait_position(stripe, 10);
    write_register(ADDR_CTRL, 16'h0000);
    while (busy_state()) @(posedge pix_clk);
    wait_cycles(300);
    if (records.size() != stripe + 1) bench_error("a stripe started with CTRL.ENABLE clear");
    write_register(ADDR_CTRL, 16'h0001);
    wait_idle();
    if (records.size() != stripe + 2) bench_error("the held stripe did not start after CTRL.ENABLE was set");
  endtask

  // arithmetic corners: V = 0, small V, saturated slopes, the largest V, code extremes
  task automatic run_corners();
    int width = 24;
    int height = 18;
    pfc_settings settings;
    pixel_list scene;
    for (int trial = 0; trial < 8; trial++) begin
      settings = reset_settings();
      settings.bright_thr = 10'd0;
      settings.chroma_thr = 10'd0;
      settings.var_thr = 16'd0;
      settings.strength = 5'd16;
      scene.delete();
      for (int index = 0; index < width * height; index++) begin
        int x = index % width;
        int y = index / width;
        case (trial)
          0: scene.push_back(colour(random_range(0, 1023), 512, random_range(0, 1023)));
          1: scene.push_back(colour(((x + y) % 2) ? 1023 : 0, 600 + (x % 6 == 0 && y % 5 == 0), ((x + y) % 2) ? 0 : 1023));
          2: scene.push_back(colour(((x * y) % 5 == 0) ? 1023 : 0, 300 + (x % 9 == 0 && y % 4 == 0), random_range(0, 1023)));
          3: scene.push_back(colour(((x + y) % 2) ? 0 : 1023, ((x + y) % 2) ? 1023 : 0, ((x + y) % 2) ? 1023 : 0));
          4: scene.push_back(colour(random_chance(50) ? 1023 : 0, random_chance(50) ? 1023 : 0, random_chance(50) ? 1023 : 0));
          5: scene.push_back(colour(1023 - (x * 40) % 1024, (x * 40) % 1024, (y * 60) % 1024));
          6: scene.push_back(colour(random_range(0, 1023), random_range(0, 1023), random_range(0, 1023)));
          default: scene.push_back(colour(1023, ((x / 3 + y / 3) % 2) ? 1023 : 1020, 0));
        endcase
      end
      case (trial)
        0: settings.eps = 16'd0;
        1, 2: settings.eps = 16'd0;
        3: settings.eps = 16'd65535;
        4: settings.eps = 16'd1;
        5: settings.strength = 5'd9;
        6: begin
          settings.eps = 16'(random_word());
          settings.strength = 5'(random_range(0, 16));
        end
        default: settings.eps = 16'd0;
      endcase
      configure(width, height, settings);
      queue_stripe(width, height, scene, trial == 0);
      wait_idle();
    end

    // Low variance with EPS 0, so the low bits of CR, CB and V are not shifted out, and every interior pixel
    // becomes its prediction. On the lattice a window centred on a lattice point holds no other, so V0 is
    // 120 there and a change of 128 in CR moves the red prediction by about one code.
    settings = reset_settings();
    settings.bright_thr = 10'd0;
    settings.chroma_thr = 10'd0;
    settings.var_thr = 16'd0;
    settings.strength = 5'd16;
    settings.eps = 16'd0;
    for (int trial = 0; trial < 3; trial++) begin
      int stripe_width = (trial == 0) ? width : 64;
      int stripe_height = (trial == 0) ? height : 24;
      int red = random_range(40, 980);
      int green = random_range(2, 1020);
      int blue = random_range(40, 980);
      int phase_x = random_range(0, 5);
      int phase_y = random_range(0, 5);
      int stripe = records.size();
      int interior = 0;
      int low_variance = 0;
      int small_positive = 0;
      int small_negative = 0;
      scene.delete();
      for (int index = 0; index < stripe_width * stripe_height; index++) begin
        int x = index % stripe_width;
        int y = index / stripe_width;
        bit point = (x + phase_x) % 6 == 0 && (y + phase_y) % 6 == 0;
        case (trial)
          0: scene.push_back(colour(red + noise(2), green + noise(1), blue + noise(2)));
          1: scene.push_back(colour(red + noise(1), green + point, blue + noise(1)));
          default: scene.push_back(colour(red + noise(1) + (point ? noise(30) : 0), green + point,
                                          blue + noise(1) + (point ? noise(30) : 0)));
        endcase
      end
      configure(stripe_width, stripe_height, settings);
      queue_stripe(stripe_width, stripe_height, scene, 1'b0);
      wait_idle();

      for (int index = 0; index < stripe_width * stripe_height; index++) begin
        pfc_detail detail = records[stripe].model.evaluate(index);
        if (!detail.interior) continue;
        interior++;
        if (detail.v0 < (longint'(1) <<< 17)) low_variance++;
        if (detail.cr > 0 && detail.cr < 128) small_positive++;
        if (detail.cr < 0 && detail.cr > -128) small_negative++;
      end
      $display("low variance %0d: V0 below 2**17 in %0d of %0d windows, CR from 1 to 127 in %0d, from -127 to -1 in %0d",
               trial, low_variance, interior, small_positive, small_negative);
      if (low_variance != interior) bench_error($sformatf("low variance %0d: a window has V0 of 2**17 or more", trial));
      if (records[stripe].model.qualified_count() != interior)
        bench_error($sformatf("low variance %0d: not every interior pixel qualifies", trial));
      if (trial == 1 && (small_positive == 0 || small_negative == 0))
        bench_error("the lattice gave no window with a small CR of each sign");
    end

    // which corners the scenes reached
    begin
      int zero = 0;
      int narrow = 0;
      int largest = 0;
      int saturated = 0;
      int clamped = 0;
      foreach (records[stripe]) begin
        for (int index = 0; index < records[stripe].model.size(); index++) begin
          pfc_detail detail = records[stripe].model.evaluate(index);
          if (!detail.interior) continue;
          if (detail.v == 0) zero++;
          else if (detail.position <= 10) narrow++;
          if (detail.position == 32) largest++;
          if (magnitude(detail.slope_r) >= 32767 || magnitude(detail.slope_b) >= 32767) saturated++;
          if (detail.predict_r == 0 || detail.predict_r == 1023 || detail.predict_b == 0 || detail.predict_b == 1023) clamped++;
        end
      end
      $display("corners: V = 0 in %0d windows, leading one at or below 10 in %0d, at 32 in %0d, saturated slopes in %0d, clamped predictions in %0d",
               zero, narrow, largest, saturated, clamped);
      if (zero == 0 || narrow == 0 || largest == 0 || saturated == 0 || clamped == 0)
        bench_error("a corner of the arithmetic was not reached");
    end
  endtask

  // random geometry, settings, scenes and gaps
  task automatic run_random();
    for (int stripe = 0; stripe < 5; stripe++) begin
      pfc_settings settings;
      int width = random_range(16, 72);
      int height = random_range(16, 24);
      pixel_list scene = random_chance(60) ? scene_fringe(width, height, random_chance(50)) : scene_random(width, height);
      settings.bypass = random_chance(15);
      settings.bright_thr = 10'(random_range(0, 800));
      settings.var_thr = 16'(random_chance(30) ? random_range(0, 65535) : random_range(0, 200));
      settings.chroma_thr = 10'(random_range(0, 120));
      settings.strength = 5'(random_range(0, 16));
      settings.eps = 16'(random_chance(30) ? random_range(0, 65535) : random_range(0, 100));
      configure(width, height, settings);
      queue_beats(make_beats(width, height, scene, stripe == 0, random_range(0, 40), random_range(0, 2)));
      wait_idle();
    end
  endtask

  function automatic real watchdog_ns(string name);
    real period = (2.0 * pix_half > 11.76) ? 2.0 * pix_half : 11.76;
    case (name)
      "workload": return 200000.0 * period;
      "geometry": return 100000.0 * period;
      default: return 50000.0 * period;
    endcase
  endfunction

  initial begin
    pix_clk = 1'b0;
    reg_clk = 1'b0;
    pix_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    s_axis_tdata = 32'h0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 16'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    errors = 0;
    cycle = 0;
    reg_cycle = 0;
    state = STATE_SYNC;
    current = null;
    flush_end = 0;
    discarded = 0;
    beats_checked = 0;
    output_seen = 0;
    last_output = 34'h0;
    worst_latency = 0;
    edges_since_release = 0;
    ready_rise_edge = 0;
    pix_reset_event = 0;
    pix_reset_count = 0;
    pix_assert_time = 0.0;
    pix_release_time = 0.0;
    reg_reset_count = 0;
    presenting = 0;
    gap_armed = 0;
    gap_left = 0;
    source_clear_request = 0;
    master_write = 0;
    master_change = -1;
    change_count = 0;
    master_address = 8'h0;
    master_data = 16'h0;
    master_start_cycle = 0;
    master_reset_count = 0;
    master_ack_time = 0.0;
    hold_request = 0;
    transfer_active = 0;
    transfer_start = 0;
    reset_activity_reg_cycle = 0;
    read_data_held = 0;
    held_read_data = 16'h0;
    transfer_is_read = 0;
    shortest_transfer = 1000;
    longest_transfer = 0;
    reg_reset_seen = 0;
    ctrl_in_flight = 0;
    busy_event_cycle = 0;
    bound_errors = 0;
    memory_check = 0;
    memory_cycles = 0;
    memory_accesses = 0;
    shadow_reset();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      finish_fail("no +test given");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 11.76;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(random_word());
    // A clock edge can be lost in Verilator when another process starts to wait on that clock in the
    // same time step, so reg_clk edges are kept off pix_clk edges and resets move clear of both.
    pix_half_ps = $rtoi(pix_period * 500.0 + 0.5);
    pix_half = real'(pix_half_ps) / 1000.0;
    common_ps = 20000;
    for (int remainder = pix_half_ps; remainder != 0;) begin
      automatic int next = common_ps % remainder;
      common_ps = remainder;
      remainder = next;
    end
    phase_ps = random_range(500, 39500);
    if (common_ps > 1) phase_ps = phase_ps - phase_ps % common_ps + common_ps / 2;
    reg_phase = real'(phase_ps) / 1000.0;
    $display("test %s seed %0d pix_clk %0.3f ns reg_clk phase %0.3f ns", test_name, seed, 2.0 * pix_half, reg_phase);

    fork
      forever #(pix_half) pix_clk = ~pix_clk;
      begin
        #(reg_phase);
        forever begin
          reg_clk = ~reg_clk;
          #(REG_HALF_NS);
        end
      end
      begin
        #(watchdog_ns(test_name));
        finish_fail("watchdog");
      end
    join_none

    startup();
    find_memories();
    memory_check = 1;
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "geometry": run_geometry();
      "gaps": run_gaps();
      "protocol": run_protocol();
      "registers": run_registers();
      "thresholds": run_thresholds();
      "sync": run_sync();
      "corners": run_corners();
      "random": run_random();
      default: finish_fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    check_stripes_complete();
    if (bound_errors != 0) bench_error($sformatf("%0d window bound violations in the model", bound_errors));
    if (beats_checked == 0) bench_error("no output beat was checked");
    if (memory_accesses == 0) bench_error("no SRAM access was checked");
    $display("SRAM ports checked in %0d cycles, %0d accesses", memory_cycles, memory_accesses);
    $display("%0d stripes, %0d output beats checked, %0d transfers discarded", records.size(), beats_checked, discarded);
    if (longest_transfer > 0)
      $display("register transfers took %0d to %0d reg_clk cycles", shortest_transfer, longest_transfer);
    if (errors != 0) finish_fail("mismatches");
    $display("BENCH PASS");
    $finish;
  end

endmodule
