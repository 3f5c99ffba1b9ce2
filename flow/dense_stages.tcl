# Setup through the stages where spare clusters stand dense (settings::spare_dense), at the slow
# corner in func, and the drive strengths of the cells on their worst paths.
set ::env(CORNERS) ss_100C_1v60
set ::env(FLOW_SDC) constraints/func.sdc
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] spares.tcl]

set stage $::env(DENSE_STAGE)
set paths_per_stage 200
read_db $build/$stage.odb

set routed [expr {$stage eq "final"}]
set spef $build/reports/final_ss_100C_1v60.spef
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
if {$routed} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

foreach pattern $settings::spare_dense {
    set ends {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {D DE}} {
            lappend ends $pin
        }
    }
    if {[llength $ends] == 0} {
        puts "dense: FAIL, no register matches $pattern"
        exit 1
    }

    # worst path into each register of the stage, and the drives of the cells on them
    set drives [dict create]
    set worst 1e9
    set count 0
    foreach path [find_timing_paths -to $ends -path_delay max -group_path_count $paths_per_stage -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
        }
        incr count
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {![regexp {_(\d+)$} $cell -> drive]} continue
            dict incr drives $drive
        }
    }
    set summary {}
    foreach drive [lsort -integer [dict keys $drives]] {
        lappend summary "$drive:[dict get $drives $drive]"
    }
    puts [format "dense: %s, %d registers, %d paths, worst slack %.3f ns, drives %s" \
        $pattern [llength $ends] $count $worst [join $summary " "]]
}
