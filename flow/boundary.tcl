# Flat timing of a routed layout at its ports, in one mode at one corner and with its hand-off SPEF,
# under the constraints that the mode's timing model was written from. A line for each port, edge
# and side, and a line for each port with no timed path.
set corner $::env(BOUNDARY_CORNER)
set mode $::env(BOUNDARY_MODE)
set ::env(CORNERS) $corner
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] model_mode.tcl]

set top pecten_pfc
read_db $::env(BOUNDARY_DB)
read_spef $::env(BOUNDARY_VIEWS)/${top}_$corner.spef

set ::clock_tree_built 1
setup_model_mode $mode
set_propagated_clock [all_clocks]

# A model carries no clock uncertainty, which the chip sets for itself, so it is taken off here.
set_clock_uncertainty 0.0 [all_clocks]

# The model writer leaves out the 10 ns bound on the resets' assertion and writes their recovery,
# and their setup at the clock gates in test mode, against the clock as for any input. The bound is
# taken off here too, so that flat timing gives the same arcs; their hold stays false.
unset_path_exceptions -setup -from [all_inputs]

set clocks {pix_clk reg_clk}
set inputs [lsort -dictionary [lmap port [all_inputs] {
    expr {[get_full_name $port] in $clocks ? [continue] : [get_full_name $port]}
}]]
set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]

set out [open $::env(BOUNDARY_OUT) w]
puts $out "# mode $mode corner $corner"
foreach clock $clocks {
    set port [get_ports $clock]
    puts $out [format "clock %s slew %.5f %.5f" $clock [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}

# Setup and hold at an input, as the time that data must arrive before the clock edge at its
# port, or stay after it: the data path from the port against the capture clock's latency.
# A path delay exception can end a path at a pin with no check and no clock, such as a mux input
# that case analysis shuts; a model has no arc for it, so it is listed as a comment only.
foreach name $inputs {
    set port [get_ports $name]
    set timed 0
    foreach edge {rise fall} {
        foreach {side check} {max setup min hold} {
            set worst ""
            foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
                set capture_clock [get_property $end endpoint_clock]
                if {$capture_clock eq ""} {
                    puts $out "# unclocked $name $edge $side [get_full_name [get_property $end endpoint]]"
                    continue
                }
                set start [lindex [get_property $end points] 0]
                set data [expr {[get_property $end arrival] - [get_property $start arrival]}]
                set capture [expr {[get_property $end required] - [$end target_clk_time] * 1e9}]
                set value [expr {$check eq "setup" ? $data - $capture : $capture - $data}]
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                    set clock [get_name $capture_clock]
                }
            }
            if {$worst ne ""} {
                set slew [get_property $port slew_${side}_$edge]
                puts $out [format "%s %s %s %s %s %.5f slew %.5f" $check $name $edge $side $clock $worst $slew]
                set timed 1
            }
        }
    }
    if {!$timed} {
        puts $out "untimed $name"
    }
}

# clock to output, from the launching clock edge at its port; every register launches on the rise
set port_names [lmap port [all_inputs] {get_full_name $port}]
foreach name $outputs {
    set port [get_ports $name]
    set timed 0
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
                set timed 1
            }
        }
    }
    if {!$timed} {
        puts $out "untimed $name"
    }
}
close $out
