# Power of a saved stage in func at the typical corner, with the switching activity of a simulation
# of its own netlist, written per instance for scripts/power_breakdown.py.
set ::env(CORNERS) tt_025C_1v80
set ::env(FLOW_SDC) constraints/func.sdc
source [file join [file dirname [info script]] corners.tcl]

set stage $::env(POWER_STAGE)
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set out $::env(POWER_OUT)
file mkdir $out

read_db $build/$stage.odb

# Routed stages take the typical corner's extracted SPEF, the flow's or one given (POWER_SPEF, such
# as sign-off's), the others placement estimates.
set routed [expr {$stage eq "final"}]
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    set spef $::env(POWER_SPEF)
} elseif {$routed} {
    set spef $build/reports/final_tt_025C_1v80.spef
    if {![file exists $spef]} {
        extract_corner tt_025C_1v80 $spef
    }
}
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
if {$routed} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

read_saif -scope $scope $saif
report_power -digits 4

# every leaf instance, and the pins that no activity reached
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set values [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$values] \t]
}
close $table
puts "power: [llength [get_cells *]] instances written to $out/instances.tsv"
