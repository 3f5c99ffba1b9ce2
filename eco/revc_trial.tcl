# The go or no-go check of a revision C candidate before routing. The candidate's edits are on the
# grade's routed database (eco/revc.tcl writes it with the touched nets unwired), its nets are
# estimated from their placed pins, and every other net keeps the grade's extraction, read from a
# copy of the grade's SPEF without the touched nets. Timing is func at ss_100C_1v60, the corner
# where revision C misses.
#
# TRIAL_DB       the candidate's patched database
# TRIAL_SPEF     the grade's SPEF without the touched nets
# TRIAL_NETS     the touched nets, one a line (eco/revc.tcl's touched.txt)
# TRIAL_ENDS     endpoints to time ("pin NAME") and nets to report beside the touched ones ("net NAME"),
#                one a line
# TRIAL_WIRE     factor on the estimated wire capacitance and resistance, from the routed-to-estimated
#                ratio that TRIAL_CALIBRATE measures on a routed ECO
# TRIAL_OUT      the table
# TRIAL_CALIBRATE  a routed ECO's SPEF: the script then reads TRIAL_DB as that routed ECO and prints
#                the ratio of its extracted to its estimated wire capacitance on the touched nets
set ::env(CORNERS) ss_100C_1v60
source [file join [file dirname [info script]] .. flow corners.tcl]
set ::env(FLOW_SDC) [mode_constraints func]

read_db $::env(TRIAL_DB)

set nets {}
set list [open $::env(TRIAL_NETS)]
while {[gets $list line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend nets [string trim $line]
    }
}
close $list

proc net_figures {name} {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "trial: no net $name"
    }
    with_output_to_variable text {report_net -digits 4 $net}
    if {![regexp {Wire capacitance: ([0-9.]+)} $text - wire]
        || ![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text - low - high]} {
        error "trial: report_net of $name not understood"
    }
    set total [expr {$high ne "" ? $high : $low}]
    set slew 0.0
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
        set value [get_property $pin slew_max]
        if {$value > $slew} {
            set slew $value
        }
        if {[get_property $pin direction] eq "output"} {
            set driver "[get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
        }
    }
    return [list $wire $total $slew $driver]
}

if {[info exists ::env(TRIAL_CALIBRATE)]} {
    set ::clock_tree_built 1
    setup_design
    estimate_parasitics -placement
    set estimated 0.0
    foreach name $nets {
        set estimated [expr {$estimated + [lindex [net_figures $name] 0]}]
    }
    read_spef $::env(TRIAL_CALIBRATE)
    set extracted 0.0
    foreach name $nets {
        set extracted [expr {$extracted + [lindex [net_figures $name] 0]}]
    }
    if {$estimated <= 0.0} {
        error "trial: no estimated wire on the touched nets"
    }
    puts [format "trial calibration: %d nets, wire %.4f pF estimated, %.4f pF extracted, ratio %.3f" \
        [llength $nets] $estimated $extracted [expr {$extracted / $estimated}]]
    exit
}

# The estimate's wire values, those of the platform's signal layer, are scaled for the routes'
# detours. Parasitics are set ahead of the constraints, so that the port budgets are taken against
# the clock tree as timed, and again after them, as the flow's timing does.
proc parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set scale $::env(TRIAL_WIRE)
    set_wire_rc -signal -resistance [expr {8.929e-04 * $scale}] -capacitance [expr {1.72375e-04 * $scale}]
    estimate_parasitics -placement
    read_spef $::env(TRIAL_SPEF)
}
parasitics
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
parasitics

set out [open $::env(TRIAL_OUT) w]
puts $out [format "%-48s %9s %9s" "endpoint" "slack ns" "arrival"]
set worst_new ""
set more_nets {}
set list [open $::env(TRIAL_ENDS)]
while {[gets $list line] >= 0} {
    lassign $line kind end
    if {$kind eq "net"} {
        lappend more_nets $end
        continue
    } elseif {$kind ne "pin"} {
        error "trial: line not understood: $line"
    }
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
        error "trial: no pin $end"
    }
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] == 0} {
        error "trial: no timed path to $end"
    }
    set path [lindex $paths 0]
    puts $out [format "%-48s %+9.3f %9.3f" $end [get_property $path slack] [get_property $path arrival]]
}
close $list

puts $out ""
puts $out [format "%-36s %-40s %8s %8s %8s" "net" "driver" "wire pF" "total pF" "slew ns"]
foreach name [concat $nets $more_nets] {
    if {$name eq ""} {
        continue
    }
    lassign [net_figures $name] wire total slew driver
    puts $out [format "%-36s %-40s %8.4f %8.4f %8.3f" $name $driver $wire $total $slew]
}

# the whole design: worst slack, and every slew and capacitance violation
puts $out ""
with_output_to_variable worst {report_worst_slack -max -digits 3}
with_output_to_variable tns {report_tns -max -digits 3}
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 3}
puts $out "[string trim $worst], [string trim $tns]"
puts $out "pins over a limit: [regexp -all {\(VIOLATED\)} $text]"
puts $out $text
close $out
report_checks -path_delay max -group_path_count 3 -digits 3 -fields {slew cap}
