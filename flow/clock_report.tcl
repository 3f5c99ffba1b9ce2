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

# Latencies are taken at register and macro clock pins, midway between early and late, and the
# spread is their range. The skews are the timer's, with derates, uncertainty and clock gates.
set header [format "%-8s %-7s %-13s %-11s %-10s %6s %8s %8s %8s %8s %8s %8s %8s  %s" \
    clock mode corner timing parasitics sinks lat_min lat_mean lat_max spread skew_su skew_hd slew_max slew_pin]
set file [open $out/${mode}_$corner.txt w]
puts $file $header
puts $file [join $rows "\n"]
close $file
