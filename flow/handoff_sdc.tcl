# The hand-off constraints of one mode read alone at one corner, on the hand-off netlist and SPEF,
# in a session that knows nothing of the project's constraints.
set corner $::env(HANDOFF_CORNER)
set ::env(CORNERS) $corner
source [file join [file dirname [info script]] corners.tcl]

set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set top pecten_pfc

read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$corner.spef
read_sdc $views/${top}_$mode.sdc
report_corner_slacks $::env(HANDOFF_WORK)/slack_alone_${mode}_$corner.txt
