# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {pix_clk reg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {pix_rst_n reg_rst_n scan_en test_mode}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {scan_in[*]}]
set_load 0.020 [all_outputs]

# slew
# The SRAM Liberty asks 0.04 ns on the address and mask pins, beyond its own tables and beyond any
# cell at the slow corner. The flow reads a copy without that limit, and this one stands in for it.
set_max_transition 0.75 [current_design]
