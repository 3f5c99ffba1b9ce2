# The constraints of one mode for the timing views and their check, without the clock ports'
# driving cell. setup_model_design in corners.tcl reads the functional constraints; its call to
# setup_design is redirected here to the mode's own file, so that the clock ports are treated
# alike in every mode.
proc setup_model_mode {mode} {
    set file [mode_constraints $mode]
    rename ::setup_design ::setup_design_of_flow
    proc ::setup_design {} "set ::env(FLOW_SDC) [list $file]; setup_design_of_flow"
    setup_model_design
    rename ::setup_design ""
    rename ::setup_design_of_flow ::setup_design
}
