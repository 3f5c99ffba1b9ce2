set sdc_dir [file dirname [info script]]
set pix_period 40.0

source [file join $sdc_dir clocks.sdc]

# Shift mode selects the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronisers and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source /opt/signoff/sdc.tcl
source [file join $sdc_dir pixel_stream.sdc]
source [file join $sdc_dir register_port.sdc]
source [file join $sdc_dir scan.sdc]
source [file join $sdc_dir crossings.sdc]
