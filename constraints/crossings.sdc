# register bridge, reg_clk to pix_clk
# The request toggle enters pix_clk through a three-flop synchroniser.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_regs.request_toggle$*}] -to [get_cells {u_regs.u_request_sync.stage[0]$*}]
# Synchronised crossing: hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_cells {u_regs.request_toggle$*}] -to [get_cells {u_regs.u_request_sync.stage[0]$*}]

# The register domain's up state enters pix_clk through a two-flop synchroniser.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_regs.reg_up$*}] -to [get_cells {u_regs.u_reg_up_sync.stage[0]$*}]
# Synchronised crossing: hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_cells {u_regs.reg_up$*}] -to [get_cells {u_regs.u_reg_up_sync.stage[0]$*}]

# The transfer registers hold still while the request toggle crosses and are read in pix_clk only after it.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_regs.transfer_write$* u_regs.transfer_addr* u_regs.transfer_wdata*}] -to [get_clocks pix_clk]
# Held stable across the toggle: hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_cells {u_regs.transfer_write$* u_regs.transfer_addr* u_regs.transfer_wdata*}] -to [get_clocks pix_clk]

# register bridge, pix_clk to reg_clk
# The acknowledge toggle enters reg_clk through a three-flop synchroniser.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_regs.request_seen$*}] -to [get_cells {u_regs.u_ack_sync.stage[0]$*}]
# Synchronised crossing: hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_cells {u_regs.request_seen$*}] -to [get_cells {u_regs.u_ack_sync.stage[0]$*}]

# The pixel domain's up state enters reg_clk through a two-flop synchroniser.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_regs.pix_up$*}] -to [get_cells {u_regs.u_pix_up_sync.stage[0]$*}]
# Synchronised crossing: hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_cells {u_regs.pix_up$*}] -to [get_cells {u_regs.u_pix_up_sync.stage[0]$*}]

# The read data register holds still while the acknowledge toggle crosses and is read in reg_clk only after it.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_regs.read_hold*}] -to [get_clocks reg_clk]
# Held stable across the toggle: hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_cells {u_regs.read_hold*}] -to [get_clocks reg_clk]

# resets
set_input_delay 0.0 -clock pix_clk [get_ports pix_rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]

# Each reset asserts asynchronously and its synchroniser times the release, so only the assertion is bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {pix_rst_n reg_rst_n}]
# The reset inputs are asynchronous to both clocks, so no hold check applies to them.
set_false_path -hold -from [get_ports {pix_rst_n reg_rst_n}]
