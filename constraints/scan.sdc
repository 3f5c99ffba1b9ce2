# scan ports
# Chains 0 to 6 hold the pix_clk registers and chain 7 the reg_clk registers. Each port has a
# quarter of its chain's clock period outside, 10 ns in shift.
set outside [at_mean_arrival pix_clk]
set pix_budget [expr {0.25 * $pix_period}]
set pix_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$outside -max $pix_budget $pix_scan_inputs
set_input_delay {*}$outside -min 0.0 $pix_scan_inputs
set_output_delay {*}$outside -max $pix_budget $pix_scan_outputs
set_output_delay {*}$outside -min 0.0 $pix_scan_outputs

set outside [at_mean_arrival reg_clk]

set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]
