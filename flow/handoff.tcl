# Views of the routed block for the chip. Each corner's Liberty and SPEF come from a session with
# only that corner loaded: with several, the fast view would take the slow clock-to-output.
set part $::env(HANDOFF_PART)
if {$part ne "abstract"} {
    set ::env(CORNERS) $part
} else {
    set ::env(CORNERS) tt_025C_1v80
}
source [file join [file dirname [info script]] corners.tcl]

set handoff $::env(HANDOFF_DIR)
set top pecten_pfc
file mkdir $handoff
read_db $build/final.odb

if {$part eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
    write_verilog $handoff/$top.v
    exit
}

set corner $part
extract_parasitics -ext_model_file [rules_file $corner]
write_spef $handoff/${top}_$corner.spef

# The model would count the clock ports' driving cell into every arc, on top of the chip's own
# clock buffers, so the constraints are read without it on the clocks.
set clock_ports {pix_clk reg_clk}
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
    set ports [lindex $args end]
    set kept [lmap port $ports {
        expr {[get_name $port] in $::clock_ports ? [continue] : $port}
    }]
    if {[llength $kept]} {
        set_driving_cell_on_ports {*}[lrange $args 0 end-1] $kept
    }
}
set ::env(FLOW_SDC) [file join [file dirname [info script]] .. constraints func.sdc]
set ::clock_tree_built 1
setup_design
rename set_driving_cell ""
rename set_driving_cell_on_ports set_driving_cell
set_propagated_clock [all_clocks]
read_spef $handoff/${top}_$corner.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib
if {$corner eq "tt_025C_1v80"} {
    write_sdc -digits 4 $handoff/$top.sdc
}
