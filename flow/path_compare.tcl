# The worst setup paths of a saved stage in func at the slow corner, each in full with its clocks
# expanded and each net's delay and load, for the comparison with sign-off (scripts/path_compare.py).
set corner ss_100C_1v60
set ::env(CORNERS) $corner
source [file join [file dirname [info script]] corners.tcl]

set stage $::env(COMPARE_STAGE)
set count $::env(COMPARE_COUNT)
set ::env(FLOW_SDC) [mode_constraints func]

# The stage's own SPEF is read after the constraints, as timing.tcl has it, so the port budgets are
# those of the flow's timing. Another extraction of the layout (COMPARE_SPEF) is read before them
# too, as sign-off reads its own.
read_db $build/$stage.odb
if {[info exists ::env(COMPARE_SPEF)]} {
    set spef $::env(COMPARE_SPEF)
    read_spef $spef
} else {
    set spef $build/reports/${stage}_$corner.spef
}
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
read_spef $spef

# the endpoints of an earlier output (COMPARE_ENDPOINTS), or the worst
set ends {}
if {[info exists ::env(COMPARE_ENDPOINTS)]} {
    set earlier [open $::env(COMPARE_ENDPOINTS)]
    foreach line [split [read $earlier] \n] {
        if {[regexp {^# endpoint (\S+) } $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {[llength $pin] != 1} {
                error "path_compare: no single pin or port $name"
            }
            lappend ends $pin
        }
    }
    close $earlier
} else {
    set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1]
    set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
        lappend ends [get_property [lindex $entry 1] endpoint]
    }
}
if {![llength $ends]} {
    error "path_compare: no endpoint"
}

# derates and uncertainty as the timer holds them
set sdc [file rootname $::env(COMPARE_OUT)].sdc
write_sdc -no_timestamp -digits 4 $sdc
set held [open $sdc]
set lines [split [read $held] \n]
close $held

set_cmd_units -time ns -capacitance fF -resistance kohm
set out [open $::env(COMPARE_OUT) w]
puts $out "# $stage func $corner, parasitics [file normalize $spef]"
foreach line $lines {
    if {[regexp {^(set_timing_derate|set_clock_uncertainty)} $line]} {
        puts $out "# sdc $line"
    }
}
foreach end $ends {
    set path [lindex [find_timing_paths -path_delay max -to $end] 0]
    puts $out [format "# endpoint %s %.4f" [get_full_name $end] [get_property $path slack]]
}
close $out

foreach end $ends {
    report_checks -path_delay max -to $end -format full_clock_expanded \
        -fields {input_pins nets slew cap fanout} -digits 4 >> $::env(COMPARE_OUT)
}
puts "path_compare: [llength $ends] paths written to $::env(COMPARE_OUT)"
