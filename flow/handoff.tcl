# Views of a routed layout for the chip. Each corner's Liberty and SPEF come from a session with
# only that corner loaded: with several, the fast view would take the slow clock-to-output.
set part $::env(HANDOFF_PART)
set all_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set ::env(CORNERS) [expr {$part in $all_corners ? $part : $all_corners}]
source [file join [file dirname [info script]] corners.tcl]

set views $::env(HANDOFF_DIR)
set top pecten_pfc
file mkdir $views
read_db $::env(HANDOFF_DB)

# abstract and netlist
if {$part eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog $views/$top.v
    exit
}

# constraints of each mode, written out flat
# The budgets are taken against the tree as extracted at every corner, so the written reference
# pins are those nearest the mean arrival at all three.
if {$part in {func shift}} {
    foreach corner $corners {
        read_spef -corner $corner $views/${top}_$corner.spef
    }
    set ::env(FLOW_SDC) [file join [file dirname [info script]] .. constraints $part.sdc]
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

# parasitics and timing model of one corner
set corner $part
extract_parasitics -ext_model_file [rules_file $corner]
write_spef $views/${top}_$corner.spef

set ::clock_tree_built 1
setup_model_design
set_propagated_clock [all_clocks]
read_spef $views/${top}_$corner.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
