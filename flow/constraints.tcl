# The folder that holds each mode's constraints as MODE.sdc and the layout's own FLOW_SDC: the
# project's constraints folder, or a speed grade's own folder given as CONSTRAINTS_DIR.
if {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""} {
    set constraints_dir [file normalize $::env(CONSTRAINTS_DIR)]
} else {
    set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
}

proc mode_constraints {mode} {
    set file [file join $::constraints_dir $mode.sdc]
    if {![file exists $file]} {
        error "no constraints for mode $mode: $file"
    }
    return $file
}
