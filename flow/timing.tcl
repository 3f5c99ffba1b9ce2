# Timing of a saved stage in one mode and at one corner, the only one loaded, as sign-off times it.
set ::env(CORNERS) $::env(REPORT_CORNER)
source [file join [file dirname [info script]] corners.tcl]

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set ::env(FLOW_SDC) [mode_constraints $mode]

read_db $build/$stage.odb

# Wires are extracted, or estimated before routing, ahead of the constraints, so that the port
# budgets are taken against the tree as it is timed. They are read again after the constraints,
# which set the output loads.
set routed [expr {$stage eq "final"}]
if {$routed} {
    set spef $build/reports/${stage}_$corner.spef
    file mkdir [file dirname $spef]
    extract_corner $corner $spef
} else {
    estimate_parasitics -placement
}

set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
if {$routed} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

puts "timing of $stage in $mode at $corner"
puts "setup"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "hold"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -path_group pix_clk -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

puts "clocks"
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3

# slowest edge at a register clock pin
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "clock pin slew %.3f at %s" $worst_slew $worst_pin]
