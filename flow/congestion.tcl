source [file join [file dirname [info script]] setup.tcl]

# A global route of a placed stage (CONGESTION_STAGE) with the routing stage's layer settings,
# kept with its overflow, for judging a floorplan before the tree and detailed routing.
set stage $::env(CONGESTION_STAGE)
set out $::env(CONGESTION_OUT)
file mkdir $out
read_db $build/$stage.odb
setup_design

# layers, as flow/route.tcl sets them
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3-met4 0.1

global_route -congestion_iterations 100 -allow_congestion -guide_file $out/route.guide \
    -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "setup at the global route of $stage"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_wire_length -summary
