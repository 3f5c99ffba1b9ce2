source [file join [file dirname [info script]] .. flow corners.tcl]

set out $::env(ECO_OUT)
set term_netlist $::env(ECO_NETLIST)
set gain_leaf_names $::env(ECO_GAIN_LEAF)

read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]

# places and sizes before the change
set start_places {}
set start_masters {}
set start_orients {}
foreach inst [$block getInsts] {
    if {![string match *__fill_* [[$inst getMaster] getName]]} {
        dict set start_places [$inst getName] [$inst getLocation]
        dict set start_orients [$inst getName] [$inst getOrient]
        dict set start_masters [$inst getName] [[$inst getMaster] getName]
    }
}

remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3-met4 0.1
global_route -start_incremental

# netlist queries
proc buffer_master {master_name} {
    regexp {__(buf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|bufbuf)_[0-9]+$} $master_name
}

proc master_base {master_name} {
    regsub {_[0-9]+$} $master_name {}
}

proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the net at the head of a buffer chain
proc root_net {net} {
    while {[set driver [net_driver_iterm $net]] ne ""} {
        set inst [$driver getInst]
        if {![buffer_master [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# the nets of the buffer tree under a root
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [buffer_master [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

# Registers are found by their RTL name, without the suffix that synthesis gives.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {__s?e?df[a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
        dict set registers [regsub {\$.*$} [$inst getName] {}] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $::registers $name]
}

proc register_q {name} {
    root_net [[[register $name] findITerm Q] getNet]
}

# A new load is tapped from the net of the source's buffer tree whose nearest pin lies closest to
# where the load will sit, so that no existing net gets a long new branch.
proc tap {root x y} {
    set best $root
    set best_distance ""
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# rows of the start cells, where a larger size must fit
set rows {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        dict lappend rows [lindex [$inst getLocation] 1] $inst
    }
}

proc fits_in_place {inst {width ""}} {
    lassign [$inst getLocation] x y
    if {$width eq ""} {
        set width [[$inst getMaster] getWidth]
    }
    set right [expr {$x + $width}]
    foreach other [dict get $::rows $y] {
        set other_x [lindex [$other getLocation] 0]
        if {$other ne $inst && $x < $other_x + [[$other getMaster] getWidth] && $other_x < $right} {
            return 0
        }
    }
    return 1
}

# edits
set new_cells {}
set touched {}
set loaded_drivers {}

proc new_net {{name ""}} {
    if {$name eq ""} {
        set name "eco_net_[incr ::net_count]"
    }
    dict set ::touched $name 1
    return [odb::dbNet_create $::block $name]
}

proc add_cell {master_name connections {name ""}} {
    if {$name eq ""} {
        set name "eco_cell_[incr ::cell_count]"
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    if {$inst eq "NULL"} {
        error "eco: can't create $name of $master_name"
    }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        $iterm connect $net
        dict set ::touched [$net getName] 1
        # existing drivers that get a new load may be resized
        if {[$iterm isInputSignal] && [set driver [net_driver_iterm $net]] ne ""} {
            dict set ::loaded_drivers [[$driver getInst] getName] 1
        }
    }
    lappend ::new_cells $inst
    return $inst
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    return $old
}

# where each new cell starts: beside a given instance, or pulled by its nets
set anchors {}

proc anchor {inst other} {
    dict set ::anchors $inst [$other getLocation]
}

# register file: LOWLIGHT_GAIN at 0x24, REVISION 0x000B at 0x28

# address decode of 0x24
foreach bit {0 1 2 3 4 5 6 7} {
    set address($bit) [register_q "u_regs.transfer_addr\\\[$bit\\\]"]
}
set low_zero [new_net]
add_cell sky130_fd_sc_hd__nor2_1 [list A $address(0) B $address(1) Y $low_zero]
set high_gain [new_net]
add_cell sky130_fd_sc_hd__nor4_1 [list A $address(3) B $address(4) C $address(6) D $address(7) Y $high_gain]
set select_gain [new_net]
add_cell sky130_fd_sc_hd__and4_2 [list A $high_gain B $low_zero C $address(2) D $address(5) X $select_gain]

# The file's clock gate opens on a write and in reset, and its enable's logic takes the write
# from a gate that reads transfer_write, directly or through one inverter. The gain takes data on
# a write to 0x24 only, as in the RTL, so that it holds in reset too.
set file_gate [$block findInst u_regs.u_file_gate.u_gate]
if {$file_gate eq "NULL"} {
    error "eco: no clock gate u_regs.u_file_gate.u_gate"
}
set write_take ""
set enable_driver [[net_driver_iterm [root_net [[$file_gate findITerm GATE] getNet]]] getInst]
set write_register [register_q "u_regs.transfer_write"]
foreach iterm [$enable_driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [root_net [$iterm getNet]]
    set source [net_driver_iterm $net]
    set inverted 0
    if {$source ne "" && [regexp {__(inv|clkinv)_[0-9]+$} [[[$source getInst] getMaster] getName]]} {
        set source [net_driver_iterm [root_net [[[$source getInst] findITerm A] getNet]]]
        set inverted 1
    }
    if {$source eq ""} continue
    set base [master_base [[[$source getInst] getMaster] getName]]
    foreach input [[$source getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [root_net [$input getNet]] eq $write_register} {
            set write_take $net
            set active_low [expr {[regexp {(ai|oi|nand[0-9]b?|nor[0-9]b?)$} $base] ^ $inverted}]
            puts "eco: write take from [[$source getInst] getName] ($base), [expr {$inverted ? {through an inverter, } : {}}]active [expr {$active_low ? {low} : {high}}], on [$net getName]"
        }
    }
}
if {$write_take eq "" || ![regexp {(ai|oi|nand[0-9]b?|nor[0-9]b?)$} [master_base [[$enable_driver getMaster] getName]]]} {
    error "eco: no write take found at the file clock gate's enable"
}
set select_write [new_net]
if {$active_low} {
    add_cell sky130_fd_sc_hd__and2b_2 [list A_N $write_take B $select_gain X $select_write]
} else {
    add_cell sky130_fd_sc_hd__and2_2 [list A $write_take B $select_gain X $select_write]
}

# The gain flops go two each on the leaves of the file's gated clock that eco/clock_leaves.tcl
# chose by their slew at tt, and sit beside the leaf's driver, so that no leaf gets a long branch.
set file_leaves [tree_nets [[$file_gate findITerm GCLK] getNet]]
foreach bit {0 1 2 3} {
    set name [lindex $gain_leaf_names [expr {$bit / 2 % [llength $gain_leaf_names]}]]
    set leaf($bit) [$block findNet $name]
    if {$leaf($bit) eq "NULL" || [lsearch -exact $file_leaves $leaf($bit)] < 0} {
        error "eco: $name is no leaf of the file's gated clock"
    }
    set leaf_driver($bit) [[net_driver_iterm $leaf($bit)] getInst]
    puts "eco: LOWLIGHT_GAIN\[$bit\] on clock leaf $name, beside [$leaf_driver($bit) getName]"
}

# LOWLIGHT_GAIN flops, with the reset and scan enable of EPS, each holding through a multiplexer
foreach bit {0 1 2 3} {
    set neighbour [register "u_regs.cfg_eps\\\[$bit\\\]"]
    set name "u_regs.cfg_lowlight_gain\\\[$bit\\\]"
    set gain($bit) [new_net $name]
    set d [new_net]
    lassign [$leaf_driver($bit) getLocation] x y
    set data [tap [register_q "u_regs.transfer_wdata\\\[$bit\\\]"] $x $y]
    set hold [add_cell sky130_fd_sc_hd__mux2_1 [list A0 $gain($bit) A1 $data S $select_write X $d]]
    set connections [list D $d Q $gain($bit) CLK $leaf($bit)]
    foreach pin {RESET_B SCE} {
        lappend connections $pin [[$neighbour findITerm $pin] getNet]
    }
    set flop [add_cell sky130_fd_sc_hd__sdfrtp_4 $connections "$name\$_DFFE_PP0P_"]
    anchor $flop $leaf_driver($bit)
    anchor $hold $leaf_driver($bit)
    set gain_flop($bit) $flop
    dict set registers $name $flop
}

# into EPS[0]'s scan chain, between it and its successor
set head [register "u_regs.cfg_eps\\\[0\\\]"]
set successor ""
foreach net [tree_nets [root_net [[$head findITerm Q] getNet]]] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm isInputSignal]} {
            set successor $iterm
        }
    }
}
if {$successor eq ""} {
    error "eco: no scan successor of [$head getName]"
}
set shift_in [$successor getNet]
foreach bit {0 1 2 3} {
    reconnect [$gain_flop($bit) findITerm SCD] $shift_in
    set shift_in $gain($bit)
}
reconnect $successor $shift_in
puts "eco: LOWLIGHT_GAIN chained after [$head getName], before [[$successor getInst] getName]"

# read data
# Each read_hold flop loads its read value on a read take and holds otherwise, so a term that is
# zero outside a read take can be ORed onto its input whatever logic synthesis built there. The
# read take is decoded again from the bridge's registers, since its net is not found reliably in
# the synthesized logic. Bit 0 takes the gain at 0x24 and the revision's new low bit at 0x28, and
# bits 3:1 take the gain.
set differs [new_net]
add_cell sky130_fd_sc_hd__xor2_1 [list A [register_q "u_regs.u_request_sync.stage\\\[2\\\]"] \
    B [register_q "u_regs.request_seen"] X $differs]
set read_take [new_net]
add_cell sky130_fd_sc_hd__and3b_1 [list A_N $write_register B $differs \
    C [register_q "u_regs.u_reg_up_sync.stage\\\[1\\\]"] X $read_take]

# The decode of 0x28 stays among the address registers, whose outputs can't drive long new wires.
set high_revision [new_net]
add_cell sky130_fd_sc_hd__nor4_1 [list A $address(2) B $address(4) C $address(6) D $address(7) Y $high_revision]
set select_revision [new_net]
add_cell sky130_fd_sc_hd__and4_1 [list A $high_revision B $low_zero C $address(3) D $address(5) X $select_revision]
set value [new_net]
add_cell sky130_fd_sc_hd__a21o_1 [list A1 $select_gain A2 $gain(0) B1 $select_revision X $value]

foreach bit {0 1 2 3} {
    set flop [register "u_regs.read_hold\\\[$bit\\\]"]
    set d_pin [$flop findITerm D]
    set old [$d_pin getNet]
    set d [new_net]
    if {$bit == 0} {
        set cell [add_cell sky130_fd_sc_hd__a21o_1 [list A1 $read_take A2 $value B1 $old X $d]]
    } else {
        set cell [add_cell sky130_fd_sc_hd__a31o_1 [list A1 $read_take A2 $select_gain A3 $gain($bit) B1 $old X $d]]
    }
    anchor $cell $flop
    reconnect $d_pin $d
}
puts "eco: read take on [$read_take getName], ORed onto read_hold bits 3 to 0"

# regulariser term

# The term is a netlist of library cells written by eco/regulariser_term.py, one cell a line. Its
# ports are EPS, taken where it arrives at the regulariser's input, so that its buffered route
# from the register file stays as it is, SG[16:7] at the outputs of its copy registered at the
# end of cycle 7, ahead of their buffer trees, and the gain. Its registers stand for the regulariser's own.
set file [open $term_netlist]
set text [read $file]
close $file

set term_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
    set regulariser($bit) [register "u_coef.regulariser_s9\\\[$bit\\\]"]
    dict set term_nets "eps\[$bit\]" [[$regulariser($bit) findITerm D] getNet]
}
# An SG register that is smaller than _4 and can't take that size in place drives the term
# through a buffer beside it. Its new branch runs about 150 um to the partial products, which
# the estimate before routing misses by up to 0.3 ns on the register's own critical path.
for {set bit 0} {$bit < 10} {incr bit} {
    set register [register "u_coef.sg_s8\\\[[expr {$bit + 7}]\\\]"]
    set source [register_q "u_coef.sg_s8\\\[[expr {$bit + 7}]\\\]"]
    regexp {^(.*_)([0-9]+)$} [[$register getMaster] getName] -> stem size
    set larger [$db findMaster ${stem}4]
    if {$size < 4 && $larger ne "NULL" && ![fits_in_place $register [$larger getWidth]]} {
        set branch [new_net]
        set cell [add_cell sky130_fd_sc_hd__buf_2 [list A $source X $branch]]
        anchor $cell $register
        set source $branch
        puts "eco: SG\[[expr {$bit + 7}]\] drives the term through [$cell getName]"
    }
    dict set term_nets "sg\[$bit\]" $source
}
foreach bit {0 1 2 3} {
    dict set term_nets "gain\[$bit\]" $gain($bit)
}

set term_cells 0
foreach {line master name pins} [regexp -all -inline -line {^\s*(sky130_\S+) (\S+)\s+\((.*)\);$} $text] {
    set connections {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        if {![dict exists $term_nets $net]} {
            dict set term_nets $net [new_net]
        }
        lappend connections $pin [dict get $term_nets $net]
    }
    if {[regexp {^\\regulariser\[([0-9]+)\]} $name -> bit]} {
        set output($bit) [dict get $connections D]
        continue
    }
    add_cell $master $connections
    incr term_cells
}
for {set bit 0} {$bit < 16} {incr bit} {
    reconnect [$regulariser($bit) findITerm D] $output($bit)
}
puts "eco: regulariser term of $term_cells cells"

# placement of the new cells

# A cell without an anchor starts at the mean of the cells it connects to, found again in rounds
# as its new neighbours settle. Clock, reset, scan and nets of many pins pull nothing.
set neighbours {}
foreach inst $new_cells {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        if {[llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [$other getInst]
            }
        }
    }
    dict set neighbours $inst $others
}
set places $anchors
foreach inst $new_cells {
    if {![dict exists $places $inst]} {
        dict set places $inst [[lindex [dict get $neighbours $inst] 0] getLocation]
    }
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $anchors $inst]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [dict get $neighbours $inst] {
            lassign [expr {[dict exists $places $other] ? [dict get $places $other] : [$other getLocation]}] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set places $inst [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}
foreach inst $new_cells {
    $inst setLocation {*}[dict get $places $inst]
    $inst setPlacementStatus PLACED
}

# legal placement of the new cells, around the start cells, which keep their places
proc place_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
place_new

# repair by sizing

# Only new cells, and existing drivers that the ECO gave a new load, may change, and only in
# size or pin order: every new buffer would count against the budget of new cells.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && ![dict exists $loaded_drivers $name]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
source $platform/setRC.tcl
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "eco: setup before repair [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.3}]
repair_timing -setup -setup_margin $setup_margin -sequence {size swap} -skip_last_gasp

estimate_parasitics -placement

# Slew on a net that the ECO made or loaded is mended by a larger driver, one size a round. The
# estimate runs about 0.1 ns under the routed slew, hence the lower threshold.
set slew_grown {}
set sized_cells [concat [dict keys $loaded_drivers] [lmap inst $new_cells {$inst getName}]]
for {set round 0} {$round < 4} {incr round} {
    set grown 0
    foreach name $sized_cells {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set worst 0.0
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set pin [sta::find_pin [$load getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst <= 0.6} continue
            regexp {^(.*_)([0-9]+)$} $master -> stem size
            foreach larger {1 2 4 6 8 12 16} {
                if {$larger > $size && [$db findMaster $stem$larger] ne "NULL"} {
                    replace_cell $inst $stem$larger
                    dict set slew_grown $name 1
                    puts "eco: $name from $master to $stem$larger for a slew of [format %.3f $worst] ns"
                    incr grown
                    break
                }
            }
        }
    }
    if {!$grown} break
    estimate_parasitics -placement
}

# A start cell keeps its place, so a larger size stands only where it fits there, among the
# other start cells: else the next smaller one down to its own.
dict for {name master} $start_masters {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [dict get $start_places $name] || [$inst getOrient] ne [dict get $start_orients $name]} {
        $inst setOrient [dict get $start_orients $name]
        $inst setLocation {*}[dict get $start_places $name]
    }
    if {[[$inst getMaster] getName] eq $master} continue
    set wanted [[$inst getMaster] getName]
    regexp {^(.*_)([0-9]+)$} $wanted -> stem size
    regexp {_([0-9]+)$} $master -> start_size
    foreach smaller [lreverse {1 2 4 6 8 12 16}] {
        if {[fits_in_place $inst]} break
        if {$smaller < $size && $smaller >= $start_size && [$db findMaster $stem$smaller] ne "NULL"} {
            replace_cell $inst $stem$smaller
        }
    }
    if {![fits_in_place $inst]} {
        replace_cell $inst $master
    }
    if {[[$inst getMaster] getName] ne $wanted} {
        puts "eco: $name kept at [[$inst getMaster] getName], since $wanted does not fit in place"
    }

    # A driver that the ECO's new loads pushed over the slew limit, and that can't grow in place,
    # hands those loads to a buffer beside it, which then drives their new wire.
    if {[dict exists $slew_grown $name] && [[$inst getMaster] getName] ne $wanted} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set moved_loads [lmap load [$net getITerms] {
                expr {[$load isInputSignal] && [lsearch -exact $new_cells [$load getInst]] >= 0 ? $load : [continue]}
            }]
            if {![llength $moved_loads]} continue
            set branch [new_net]
            set cell [add_cell sky130_fd_sc_hd__buf_2 [list A $net X $branch]]
            foreach load $moved_loads {
                reconnect $load $branch
            }
            $cell setLocation {*}[$inst getLocation]
            $cell setPlacementStatus PLACED
            puts "eco: [llength $moved_loads] new loads of $name moved to [$cell getName]"
        }
    }
    if {[[$inst getMaster] getName] ne $master} {
        puts "eco: $name resized in place from $master to [[$inst getMaster] getName]"
    }
}

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
place_new
estimate_parasitics -placement
puts "eco: setup after repair [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"

# routing

# every net of a new, resized or moved cell, and every net whose pins changed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *__fill_* [[$inst getMaster] getName]]} continue
    if {[dict exists $start_places $name] && [dict get $start_places $name] eq [$inst getLocation]
        && [dict get $start_masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# Long new nets can break the antenna rules, so diodes and another detailed route follow.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
set antennas [check_antennas]
if {$antennas} {
    error "eco: $antennas antenna violations after detailed routing"
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

drt::check_drc -output_file $out/route_check.rpt
set report [open $out/route_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco: $violations routing violations"
if {$violations} {
    error "eco: $violations violations left, see route_check.rpt"
}

# cells added, resized and moved
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    if {[string match *__fill_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        incr added
        continue
    }
    if {[dict get $start_places $name] ne [$inst getLocation]} {
        incr moved
    }
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed 0
foreach name [dict keys $start_places] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"
write_db $out/final.odb
write_def $out/final.def

set added_limit [expr {[info exists ::env(ECO_ADDED_LIMIT)] ? $::env(ECO_ADDED_LIMIT) : 150}]
if {$added > $added_limit || $moved > 300} {
    error "eco: over the limits of $added_limit cells added and 300 moved"
}
