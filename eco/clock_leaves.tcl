# The gain flops of revision B join a leaf of the register file's gated clock. Each candidate is
# timed at tt with the start layout's extracted wires, since the clock-pin slew limit binds there,
# and the two leaves with the lowest slew among those near the regulariser take two flops each.
set ::env(CORNERS) tt_025C_1v80
source [file join [file dirname [info script]] .. flow corners.tcl]
set ::env(FLOW_SDC) [file join [file dirname [info script]] .. constraints func.sdc]

set out $::env(ECO_OUT)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
read_spef $::env(ECO_START_SPEF)

# centre of the regulariser, which the gain feeds
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string match {u_coef.regulariser_s9*} [$inst getName]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

# leaves of the file's gated clock, through its buffers
set gate [$block findInst u_regs.u_file_gate.u_gate]
set nets [list [[$gate findITerm GCLK] getNet]]
set leaves {}
for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set sinks 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        if {[regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$sinks} {
        lappend leaves $net
    }
}

set table [open $out/clock_leaves.txt w]
puts $table [format "%-28s %6s %9s %12s" leaf sinks "slew ps" "distance um"]
set candidates {}
foreach net $leaves {
    set worst 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
        incr sinks
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / 1000.0}]
    puts $table [format "%-28s %6d %9.1f %12.1f" [$net getName] $sinks [expr {$worst * 1000}] $distance]
    # within 400 um, so that the gain's wires to the term stay short
    if {$distance < 400} {
        lappend candidates [list [$net getName] $worst]
    }
}
close $table
if {[llength $candidates] < 2} {
    error "eco: fewer than two leaves of the file's gated clock within 400 um of the regulariser"
}
set chosen [lmap candidate [lrange [lsort -real -index 1 $candidates] 0 1] {lindex $candidate 0}]
set file [open $out/gain_leaf.txt w]
puts $file $chosen
close $file
puts "eco: gain leaves $chosen"
