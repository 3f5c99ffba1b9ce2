# pixel stream
set outside [at_mean_arrival pix_clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast s_axis_tready}]

set_input_delay {*}$outside -max 4.7 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 5.3 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs
