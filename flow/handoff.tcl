# Views of a routed layout for the chip. Each corner's SPEF, and each timing model, come from a
# session with only that corner loaded: with several, the fast view would take the slow
# clock-to-output.
set part $::env(HANDOFF_PART)
set all_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift capture}
if {$part in $all_corners} {
    set ::env(CORNERS) $part
} elseif {$part eq "model"} {
    set ::env(CORNERS) $::env(HANDOFF_CORNER)
} else {
    set ::env(CORNERS) $all_corners
}
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] model_mode.tcl]

set views $::env(HANDOFF_DIR)
set top pecten_pfc
file mkdir $views
read_db $::env(HANDOFF_DB)

# abstract and netlists
# The timing netlist leaves out the cells with no logic and no signal pin, which have no Liberty
# model: fill, taps and decaps. Antenna diodes stay, since they load their nets and the SPEF names
# their pins. The LVS netlist keeps every cell and the supply connections.
if {$part eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef

    set physical {}
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    foreach master [lsort [dict keys $counts]] {
        if {[regexp {^sky130_(fd|ef)_sc_hd__(fill|tap|tapvgnd|tapvgnd2|tapvpwrvgnd|decap|lpflow_decapkapwr)_\d+$} $master]} {
            lappend physical $master
        }
        puts "instances $master [dict get $counts $master]"
    }
    puts "physical only: $physical"
    write_verilog -remove_cells $physical $views/$top.v
    write_verilog -include_pwr_gnd $views/${top}_lvs.v
    exit
}

# constraints of each mode, written out flat
# The budgets are taken against the tree as extracted at every corner, so the written reference
# pins are those nearest the mean arrival at all three.
if {$part in $modes} {
    foreach corner $corners {
        read_spef -corner $corner $views/${top}_$corner.spef
    }
    set ::env(FLOW_SDC) [mode_constraints $part]
    set ::clock_tree_built 1
    setup_design
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $views/${top}_$part.sdc

    # The writer names the first corner's library in every set_driving_cell, which a session of
    # another corner lacks, so the name is taken out and the cell found in the library loaded.
    set file [open $views/${top}_$part.sdc]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set file [open $views/${top}_$part.sdc w]
    puts -nonewline $file $text
    close $file
    report_corner_slacks $::env(HANDOFF_WORK)/slack_$part.txt
    exit
}

# parasitics of one corner
if {$part in $all_corners} {
    extract_corner $part $views/${top}_$part.spef $::env(HANDOFF_WORK)
    exit
}

# timing model of one mode at one corner, on that corner's SPEF
if {$part ne "model" || $::env(HANDOFF_MODE) ni $modes} {
    error "unknown hand-off part $part"
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set ::clock_tree_built 1
setup_model_mode $mode
set_propagated_clock [all_clocks]
read_spef $views/${top}_$corner.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $views/${top}_${mode}_$corner.lib
