# The worst setup path to each register and output of a saved stage, in one mode at one corner:
# one line a path with its slack, start and end, for the path histogram (scripts/path_histogram.py).
set ::env(CORNERS) $::env(ENDPOINTS_CORNER)
source [file join [file dirname [info script]] corners.tcl]

set stage $::env(ENDPOINTS_STAGE)
set mode $::env(ENDPOINTS_MODE)
set limit $::env(ENDPOINTS_SLACK)
set ::env(FLOW_SDC) [mode_constraints $mode]

read_db $build/$stage.odb
# The routed stage reads the SPEF that its stage timing (timing.tcl) wrote; a placed stage has
# ideal clocks, and the tree's stage propagated ones.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
setup_design
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
    read_spef $build/reports/final_$::env(ENDPOINTS_CORNER).spef
} else {
    estimate_parasitics -placement
}

set out [open $::env(ENDPOINTS_OUT) w]
puts $out "# $stage $mode $::env(ENDPOINTS_CORNER): worst setup path to each endpoint with less than $limit ns of slack"
puts $out [format "# worst %.3f ns, tns %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%.3f %s %s" [get_property $path slack] $start $end]
    incr count
}
close $out
puts "endpoints: $count paths under $limit ns written"
