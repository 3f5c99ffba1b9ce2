kind = "block"
kit = "sky130hd"
cells = 37000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[power]
mode = "func"
corner = "tt_025C_1v80"
workload = "test=workload"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 11.76
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "pix_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "reg_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = ["s_axis_tdata", "s_axis_tvalid", "s_axis_tuser", "s_axis_tlast"]
modes = ["func"]
input_ns = [0.0, 4.7]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast"]
modes = ["func"]
output_ns = [0.0, 5.3]
load_ff = 20

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 16.0]
load_ff = 20

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

[[timing.port]]
name = ["pix_clk", "reg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["pix_rst_n", "reg_rst_n", "scan_en", "test_mode"]
driver = "sky130_fd_sc_hd__buf_2"

[[goal]]
figure = "bench_stripe_rate_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 20

[[goal]]
figure = "die_area_um2"
max = 3960000

[[goal]]
figure = "power_mw"
max = 135
