# The hand-off timing netlist linked on Liberty alone, at one corner, then its SPEF read onto it.
set top pecten_pfc
set views $::env(LINK_VIEWS)

foreach library $::env(LINK_LIBERTY) {
    read_liberty $library
}
read_verilog $views/$top.v
link_design $top

set counts [dict create]
foreach inst [get_cells *] {
    dict incr counts [get_property $inst ref_name]
}
foreach master [lsort [dict keys $counts]] {
    puts "instances $master [dict get $counts $master]"
}
puts "link: [llength [get_cells *]] instances of [dict size $counts] library cells"

read_spef $views/${top}_$::env(LINK_CORNER).spef
puts "link: SPEF read"
