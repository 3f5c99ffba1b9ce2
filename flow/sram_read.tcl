# The SRAM read paths of a routed layout in func at one corner: read data leaves a macro after the
# falling clock edge and is registered on the next rising one, so each path has half a pix_clk
# period. The macros have a typical Liberty only, so every figure is an estimate.
set ::env(CORNERS) $::env(SRAM_CORNER)
source [file join [file dirname [info script]] corners.tcl]

set corner $::env(SRAM_CORNER)
set ::env(FLOW_SDC) [mode_constraints func]
read_db $::env(SRAM_DB)
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
read_spef $::env(SRAM_SPEF)

set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] != 10} {
    error "sram: expected ten macros, found [llength $macros]"
}
set period [get_property [get_clocks pix_clk] period]

set out [open $::env(SRAM_OUT) w]
puts $out "# SRAM read data to its registers in func at $corner, pix_clk period [format %.2f $period] ns (estimate)"
puts $out "# macro  worst_slack_ns  arrival_ns  required_ns  endpoint"
set worst ""
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
    set paths [find_timing_paths -path_delay max -through [get_pins $macro/dout*] -group_path_count 1]
    if {[llength $paths] != 1} {
        error "sram: no timed read path from $macro"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s %.3f %.3f %.3f %s" $macro $slack [get_property $path arrival] [get_property $path required] $end]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
puts $out [format "worst %.3f" $worst]

# hold at the macros' inputs
# A later macro clock, such as a port gate's, adds hold at every input pin of its macro.
puts $out "# macro  worst_hold_slack_ns  input_pin"
set worst_hold ""
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
    set inputs [lsearch -all -inline -not -regexp [lmap pin [get_pins $macro/* -filter "direction == input"] {get_full_name $pin}] {/(clk[01]|vccd1|vssd1)$}]
    set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1]
    if {[llength $paths] != 1} {
        error "sram: no timed hold path to $macro"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $out [format "hold %s %.3f %s" $macro $slack [get_full_name [get_property $path endpoint]]]
    if {$worst_hold eq "" || $slack < $worst_hold} {
        set worst_hold $slack
    }
}
puts $out [format "worst hold %.3f" $worst_hold]
close $out
puts [format "sram: worst read slack %.3f ns at %s" $worst $corner]
puts [format "sram: worst hold slack %.3f ns at the macro inputs at %s" $worst_hold $corner]
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "name =~ dout*"] -digits 3
