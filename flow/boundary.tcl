# Flat timing of a routed layout at its ports, at one corner and with its hand-off SPEF, under the
# constraints that the timing model was written from. A line for each port, edge and side.
set corner $::env(BOUNDARY_CORNER)
set ::env(CORNERS) $corner
source [file join [file dirname [info script]] corners.tcl]

set top pecten_pfc
read_db $::env(BOUNDARY_DB)
read_spef $::env(BOUNDARY_VIEWS)/${top}_$corner.spef

set ::clock_tree_built 1
setup_model_design
set_propagated_clock [all_clocks]

# A model carries no clock uncertainty, which the chip sets for itself, so it is taken off here.
set_clock_uncertainty 0.0 [all_clocks]

set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast reg_req reg_write reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast s_axis_tready reg_ack reg_rdata[*]}]
set port_names [lmap port [all_inputs] {get_full_name $port}]

set out [open $::env(BOUNDARY_OUT) w]
puts $out "# corner $corner"
foreach clock {pix_clk reg_clk} {
    set port [get_ports $clock]
    puts $out [format "clock %s slew %.5f %.5f" $clock [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}

# Setup and hold at an input, as the time that data must arrive before the clock edge at its
# port, or stay after it: the data path from the port against the capture clock's latency.
foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {side check} {max setup min hold} {
            set worst ""
            foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
                set start [lindex [get_property $end points] 0]
                set data [expr {[get_property $end arrival] - [get_property $start arrival]}]
                set capture [expr {[get_property $end required] - [$end target_clk_time] * 1e9}]
                set value [expr {$check eq "setup" ? $data - $capture : $capture - $data}]
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                    set clock [get_name [get_property $end endpoint_clock]]
                }
            }
            if {$worst ne ""} {
                set slew [get_property $port slew_${side}_$edge]
                puts $out [format "%s %s %s %s %s %.5f slew %.5f" $check $name $edge $side $clock $worst $slew]
            }
        }
    }
}

# clock to output, from the launching clock edge at its port; every register launches on the rise
foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            set worst ""
            foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
                set clock [get_property $end startpoint_clock]
                set start [get_full_name [get_property $end startpoint]]
                if {$clock eq "" || $start in $port_names} {
                    error "$name is reached from $start, not from a register"
                }
                set value [expr {[get_property $end arrival] - [lindex [$clock waveform] 0] * 1e9}]
                if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} {
                    set worst $value
                    set launch [get_name $clock]
                }
            }
            if {$worst ne ""} {
                puts $out [format "output %s %s %s %s %.5f" $name $edge $side $launch $worst]
            }
        }
    }
}
close $out
