# The hand-off constraints of one mode read alone, on the hand-off netlist and SPEF, in a session
# that knows nothing of the project's constraints.
set ::env(CORNERS) {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
source [file join [file dirname [info script]] corners.tcl]

set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set top pecten_pfc

read_verilog $views/$top.v
link_design $top
foreach corner $corners {
    read_spef -corner $corner $views/${top}_$corner.spef
}
read_sdc $views/${top}_$mode.sdc
report_corner_slacks $::env(HANDOFF_WORK)/slack_alone_$mode.txt
