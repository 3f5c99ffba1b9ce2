# A loose clock gives the smallest netlist, and the ECO's repair speeds up the paths that the
# layout makes late. The inputs come from the layout's registers, late by their clock-to-output
# delay and load, and the gain by the skew from the register file's gated clock too.
create_clock -name pix_clk -period 17.0 [get_ports clk]
set_clock_uncertainty 0.35 [get_clocks pix_clk]
set_input_delay 1.6 -clock pix_clk [get_ports gain*]
set_input_delay 1.3 -clock pix_clk [get_ports {sg* eps*}]
