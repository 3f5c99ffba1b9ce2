# What a late change costs in the stages where spare clusters stand dense: a spare BUF_4 at the
# clusters' reach from the driver is put into the worst path of each stage, at the slow corner in
# func on placement estimates, and the loss of slack is the setup reserve those stages keep.
set ::env(CORNERS) ss_100C_1v60
set ::env(FLOW_SDC) constraints/func.sdc
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] spares.tcl]

set pattern $::env(TAP_PATTERN)
read_db $build/$::env(TAP_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ends {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {D DE}} {
        lappend ends $pin
    }
}
set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1] 0]
set end [get_property $path endpoint]
set before [get_property $path slack]

# the tap goes after the weakest driver on the path, ahead of the pin that it drives there
set tapped ""
set weakest 99
set previous ""
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
        set previous $pin
        continue
    }
    if {$previous eq ""} continue
    set cell [get_property [get_cells -of_objects $previous] ref_name]
    if {[regexp {_(\d+)$} $cell -> drive] && $drive < $weakest && ![string match *sdfxtp* $cell]} {
        set weakest $drive
        set tapped $pin
        set driver $previous
    }
}
if {$tapped eq ""} {
    puts "tap: FAIL, no driver on the worst path into $pattern"
    exit 1
}

set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
lassign [$inst getLocation] x y
set core [$block getCoreArea]
set x [expr {$x / double($dbu) + $settings::spare_reach}]
if {$x > [$core xMax] / double($dbu) - 10.0} {
    set x [expr {$x - 2.0 * $settings::spare_reach}]
}
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list $tapped] -location [list $x [expr {$y / double($dbu)}]] \
    -buffer_name spare_tap -net_name spare_tap
estimate_parasitics -placement
set after [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack]
puts [format "tap: %s, worst path into %s, BUF_4 after %s (%s), slack %.3f ns before and %.3f ns after, cost %.3f ns" \
    $pattern [get_full_name $end] [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] \
    $before $after [expr {$before - $after}]]
