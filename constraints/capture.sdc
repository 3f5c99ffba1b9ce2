set sdc_dir [file dirname [info script]]
set pix_period 40.0

source [file join $sdc_dir clocks.sdc]

# Capture mode selects the functional inputs of every flop.
set_case_analysis 0 [get_ports scan_en]
# Capture mode bypasses the reset synchronisers; each clock gate follows its own enable.
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source /opt/signoff/sdc.tcl
source [file join $sdc_dir pixel_stream.sdc]
source [file join $sdc_dir register_port.sdc]
source [file join $sdc_dir scan.sdc]
source [file join $sdc_dir crossings.sdc]

# one clock a capture cycle
# Each capture cycle pulses exactly one of the two clocks and holds the other, so no path between
# pix_clk and reg_clk launches and captures in one capture cycle.
set_false_path -from [get_clocks pix_clk] -to [get_clocks reg_clk]
# The same rule: the reg_clk cycle that launches holds pix_clk.
set_false_path -from [get_clocks reg_clk] -to [get_clocks pix_clk]
