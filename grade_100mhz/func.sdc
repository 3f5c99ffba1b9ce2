# Functional mode of the 100 MHz grade: the project's functional constraints with the pixel clock
# at 10.0 ns. Every other file is the 85 MHz products' own.
set sdc_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set pix_period 10.0

source [file join $sdc_dir clocks.sdc]

# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the reset bypass off and the clock gates under their enables.
set_case_analysis 0 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source /opt/signoff/sdc.tcl
source [file join $sdc_dir pixel_stream.sdc]
source [file join $sdc_dir register_port.sdc]
source [file join $sdc_dir scan.sdc]
source [file join $sdc_dir crossings.sdc]
