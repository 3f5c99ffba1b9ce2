set sdc_dir [file dirname [info script]]
set pix_period 40.0

source [file join $sdc_dir clocks.sdc]

# Capture mode selects the functional inputs of every flop.
set_case_analysis 0 [get_ports scan_en]
# Capture mode bypasses the reset synchronisers, and each clock gate follows its own enable.
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source /opt/signoff/sdc.tcl
source [file join $sdc_dir pixel_stream.sdc]
source [file join $sdc_dir register_port.sdc]
source [file join $sdc_dir scan.sdc]
# The crossings keep their bounds and hold exceptions, which are this mode's only exceptions.
# Capture adds a second reason for them: each capture cycle pulses exactly one of the two clocks
# and holds the other, so no crossing path launches and captures in one capture cycle.
source [file join $sdc_dir crossings.sdc]
