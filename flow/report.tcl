source [file join [file dirname [info script]] setup.tcl]

# timing of a saved stage in one mode of the sign-off constraints
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set ::env(FLOW_SDC) [mode_constraints $mode]

read_db $build/$stage.odb
setup_design
estimate_parasitics -placement

puts "setup at $stage in $mode"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 15 -format summary -digits 3
report_checks -path_delay max -path_group pix_clk -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
check_setup -verbose
