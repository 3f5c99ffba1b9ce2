# Clock trees of a saved layout in one mode at one corner, the only one loaded, as in timing.tcl.
set ::env(CORNERS) $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] corners.tcl]

set design $::env(CLOCK_DESIGN)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
set tree_setting [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : "auto"}]
set ::env(FLOW_SDC) [mode_constraints $mode]
file mkdir $out

# a database, or a DEF on the LEFs of corners.tcl
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_def $design
}
set block [ord::get_db_block]

# Routed when signal nets carry wires. Extraction then runs before the constraints are read, so
# that the port budgets are taken against the extracted tree.
set routed 0
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {[incr count] > 2000} break
}
if {$routed} {
    set spef $out/[file rootname [file tail $design]]_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $design]} {
        extract_corner $corner $spef
    }
}

# A clock port that still feeds many pins itself has no tree yet, and its clock stays ideal.
proc port_loads {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock report: no net on port $port"
    }
    return [llength [[$bterm getNet] getITerms]]
}

set clock_ports {pix_clk reg_clk}
switch $tree_setting {
    auto {
        set built 1
        foreach port $clock_ports {
            if {[port_loads $block $port] > 16} {
                set built 0
            }
        }
    }
    built { set built 1 }
    none { set built 0 }
    default { error "clock report: CLOCK_TREE is auto, built or none, not $tree_setting" }
}
set ::clock_tree_built $built
setup_design
if {$built} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set timing [expr {$built ? "propagated" : "ideal"}]
set parasitics [expr {$routed ? "extracted" : "placement"}]

# latency of the active edge at a clock pin, midway between early and late, and both ends
proc pin_latency {clock pin period} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    foreach line [split $text "\n"] {
        if {![regexp "^\\($clock (\[\\^v\])\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> edge rise_early rise_late fall_early fall_late]} continue
        if {$edge ne "^"} continue
        if {$rise_early ne "---"} {
            return [list $rise_early $rise_late]
        }
        if {$fall_early ne "---"} {
            set half [expr {$period / 2.0}]
            return [list [expr {$fall_early - $half}] [expr {$fall_late - $half}]]
        }
    }
    return {}
}

proc skew_value {clock side} {
    with_output_to_variable text {report_clock_skew -$side -clocks $clock -digits 6}
    if {[regexp "(\\S+) $side skew" $text -> value]} {
        return [format %.3f $value]
    }
    return "-"
}

puts "clock report of $design in $mode at $corner: clocks $timing, parasitics $parasitics"
set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]

    # register and macro clock pins
    set sinks [all_registers -clock $clock -clock_pins]
    set early {}
    set late {}
    set middle {}
    foreach pin $sinks {
        set latency [pin_latency $name $pin $period]
        if {![llength $latency]} continue
        lassign $latency first last
        lappend early $first
        lappend late $last
        lappend middle [expr {($first + $last) / 2.0}]
    }
    if {![llength $middle]} {
        error "clock report: $name reaches no register clock pin"
    }
    set least [tcl::mathfunc::min {*}$early]
    set most [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    set spread [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]

    # slowest edge at a sink or at a clock gate that the clock drives
    set slew_pins $sinks
    foreach gate [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*"] {
        set pin [get_pins -of_objects $gate -filter "name == CLK"]
        if {$name in [lmap found [get_property $pin clocks] {get_name $found}]} {
            lappend slew_pins $pin
        }
    }
    set worst_slew 0.0
    set worst_pin "-"
    foreach pin $slew_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }

    # Without a tree the timer still reports skew and slew through the bare clock net, which no
    # timing check uses, so only the ideal latency is given.
    set setup_skew [skew_value $name setup]
    set hold_skew [skew_value $name hold]
    set worst_slew [format %.3f $worst_slew]
    if {!$built} {
        set setup_skew "-"
        set hold_skew "-"
        set worst_slew "-"
        set worst_pin "-"
    }

    set row [format "%-8s %-7s %-13s %-11s %-10s %6d %8.3f %8.3f %8.3f %8.3f %8s %8s %8s  %s" \
        $name $mode $corner $timing $parasitics [llength $middle] $least $mean $most $spread \
        $setup_skew $hold_skew $worst_slew $worst_pin]
    puts "clock-report: $row"
    lappend rows $row
}

# SRAM clock pins against their registers
# A gate between the tree and a macro's clock pin adds its own delay there, which the tree does not
# balance away. Each macro clock pin is set against the clock pins of the registers that launch its
# inputs and of those that capture its read data, in func only, where every path is timed.
set macro_rows {}
if {$built && $mode eq "func"} {
    proc clock_pin_latencies {cells clock period} {
        set values {}
        foreach cell $cells {
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {![get_property $pin is_clock]} continue
                set latency [pin_latency $clock $pin $period]
                if {[llength $latency]} {
                    lappend values [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
                }
            }
        }
        return $values
    }
    proc value_range {values} {
        if {![llength $values]} {
            return [list "-" "-"]
        }
        return [list [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [tcl::mathfunc::max {*}$values]]]
    }
    set clock pix_clk
    set period [get_property [get_clocks $clock] period]
    foreach macro [lsort [lmap cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {get_full_name $cell}]] {
        foreach port {0 1} {
            set pin [get_pins $macro/clk$port]
            set latency [pin_latency $clock $pin $period]
            if {![llength $latency]} {
                error "clock report: no latency of $clock at $macro/clk$port"
            }
            set at_pin [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
            set gate "-"
            set at_gate "-"
            set into_gate "-"
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            for {set depth 0} {$depth < 4 && [llength $driver]} {incr depth} {
                set cell [get_cells -of_objects $driver]
                if {[string match *sdlclkp* [get_property $cell ref_name]]} {
                    set gate [get_full_name $cell]
                    set gate_latency [pin_latency $clock [get_pins $gate/GCLK] $period]
                    set at_gate [format %.3f [expr {([lindex $gate_latency 0] + [lindex $gate_latency 1]) / 2.0}]]
                    set gate_latency [pin_latency $clock [get_pins $gate/CLK] $period]
                    set into_gate [format %.3f [expr {([lindex $gate_latency 0] + [lindex $gate_latency 1]) / 2.0}]]
                    break
                }
                set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]] -filter "direction == output"]
            }
            set inputs [get_pins -quiet $macro/* -filter "direction == input"]
            set inputs [lsearch -all -inline -regexp [lmap one $inputs {get_full_name $one}] "/(csb|web|wmask|addr|din)$port\\\[?"]
            set launch [get_fanin -to $inputs -startpoints_only -only_cells]
            set launch [clock_pin_latencies [get_cells -quiet $launch -filter "is_sequential"] $clock $period]
            set outputs [get_pins -quiet $macro/dout$port*]
            set capture [get_fanout -from $outputs -endpoints_only -only_cells]
            set capture [clock_pin_latencies [get_cells -quiet $capture -filter "is_sequential"] $clock $period]
            lassign [value_range $launch] launch_min launch_max
            lassign [value_range $capture] capture_min capture_max
            set row [format "%-32s %-5s %-13s %8.3f %8s %8s %6d %8s %8s %6d %8s %8s  %s" $macro clk$port $corner $at_pin \
                $into_gate $at_gate [llength $launch] $launch_min $launch_max [llength $capture] $capture_min $capture_max $gate]
            puts "clock-report macro: $row"
            lappend macro_rows $row
        }
    }
    set file [open $out/macros_$corner.txt w]
    puts $file [format "%-32s %-5s %-13s %8s %8s %8s %6s %8s %8s %6s %8s %8s  %s" macro pin corner latency gate_in gate_out \
        launch launch_min launch_max capture capt_min capt_max gate]
    puts $file [join $macro_rows "\n"]
    close $file
}

# Latencies are taken at register and macro clock pins, midway between early and late, and the
# spread is their range. The skews are the timer's, with derates, uncertainty and clock gates.
set header [format "%-8s %-7s %-13s %-11s %-10s %6s %8s %8s %8s %8s %8s %8s %8s  %s" \
    clock mode corner timing parasitics sinks lat_min lat_mean lat_max spread skew_su skew_hd slew_max slew_pin]
set file [open $out/${mode}_$corner.txt w]
puts $file $header
puts $file [join $rows "\n"]
close $file
