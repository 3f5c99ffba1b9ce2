source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_db $build/cts.odb

# The port budgets are taken against the tree with its wires, so these are estimated first.
source $platform/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc report_stage {title} {
    puts "setup and hold at $title"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
}

# layers
# Met5 belongs to the chip. Capacity is cut most on the lower layers, which the cell pins crowd.
# At 0.45 and 0.35 on met1 and met2 the global route kept two or three edges over their adjusted
# capacity, and at 0.30 on both none.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3-met4 0.1

# global route
global_route -congestion_iterations 100 -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# repair on the routes
keep_spare_reserve
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $settings::hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "repair on global routes"

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas
check_placement -verbose
estimate_parasitics -global_routing
report_stage "antenna repair"
report_design_area

# Detailed routing takes most of the run, so it starts only from a layout that meets timing
# nearly everywhere.
set worst [sta::worst_slack_cmd max]
puts "route: worst setup slack [format %.3f [expr {$worst * 1e9}]] ns on global routes"
if {$worst < -0.2e-9} {
    error "route: setup misses by [format %.3f [expr {-$worst * 1e9}]] ns on global routes"
}
write_db $build/grt.odb
write_def $build/grt.def

# detailed route, which must end clean
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antennas [check_antennas]
if {$antennas} {
    error "route: $antennas antenna violations after detailed routing"
}

# fill and supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
report_design_area
report_wire_length -summary

# the router's own check on the filled layout
drt::check_drc -output_file $build/route_check.rpt
set report [open $build/route_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $violations violations"
if {$violations} {
    error "route: $violations violations left, see route_check.rpt"
}

if {$settings::spares} {
    check_spares $build/spare_places.txt
}

# saved before any extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
