# The layout constraints of the 100 MHz grade: the project's layout constraints with the pixel
# clock at 10.0 ns. Every other file is the 85 MHz products' own.
set sdc_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set pix_period 10.0

source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir ports.sdc]
source /opt/signoff/sdc.tcl
source [file join $sdc_dir pixel_stream.sdc]
source [file join $sdc_dir register_port.sdc]
source [file join $sdc_dir scan.sdc]
source [file join $sdc_dir crossings.sdc]

# test controls
# Layout leaves scan_en and test_mode free instead of holding them by case analysis, so that the
# shift paths and the reset bypass are timed and get hold repair along with the functional paths.
set_input_delay 0.0 -clock pix_clk [get_ports {scan_en test_mode}]

# Both test controls are static while a clock runs, so their paths are only bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# Static test controls have no hold check.
set_false_path -hold -from [get_ports {scan_en test_mode}]
