source [file join [file dirname [info script]] .. flow corners.tcl]

set out $::env(ECO_OUT)
set new_netlist $::env(ECO_NETLIST)

read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]

# places and sizes before the change
set start_places {}
set start_masters {}
foreach inst [$block getInsts] {
    if {![string match *__fill_* [[$inst getMaster] getName]]} {
        dict set start_places [$inst getName] [$inst getLocation]
        dict set start_masters [$inst getName] [[$inst getMaster] getName]
    }
}

# the router's settings, then routing follows the edits
remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3-met4 0.1
global_route -start_incremental

# The regulariser's new input is copied from its term synthesised alone for least area, about
# 105 gates, since its cone in the whole revision B netlist has 161 and the ECO may add 150
# cells. The register file's changes are a few gates written here, because its synthesised
# decoder and read mux share nothing with the layout's.
proc odb_name {name} {
    if {[string index $name 0] eq "\\"} {
        set name [string trim [string range $name 1 end]]
        return [string map {[ \\[ ] \\]} $name]
    }
    return $name
}

proc read_netlist {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set cells {}
    foreach {all master name body} [regexp -all -inline {\n  (sky130_\S+) (\\\S+ |\S+)\s*\(([^;]*)\);} $text] {
        set pins {}
        foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            set net [string trim $net]
            if {[regexp {^\{(.*)\}$} $net -> bits]} {
                set bits [lmap bit [split $bits ,] {string trim $bit}]
                set index [llength $bits]
                foreach bit $bits {
                    incr index -1
                    lappend pins "$pin\[$index\]" [odb_name $bit]
                }
            } elseif {$net ne ""} {
                lappend pins $pin [odb_name $net]
            }
        }
        dict set cells [odb_name $name] [list $master $pins]
    }
    return $cells
}

set direction_cache {}
proc pin_direction {master_name pin} {
    global direction_cache db
    set key $master_name/$pin
    if {![dict exists $direction_cache $key]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no master $master_name"
        }
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        dict set direction_cache $key [$mterm getIoType]
    }
    return [dict get $direction_cache $key]
}

# Flops, latches, clock gates and macros bound the cones: they keep their names in both netlists.
proc boundary_master {master_name} {
    expr {![string match sky130_fd_sc_hd__* $master_name]
        || [regexp {__(s?e?df[a-z]*|dlx[a-z]*|dlr[a-z]*|s?dlclkp)_[0-9]+$} $master_name]}
}

proc buffer_master {master_name} {
    regexp {__(buf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|bufbuf)_[0-9]+$} $master_name
}

proc master_base {master_name} {
    regsub {_[0-9]+$} $master_name {}
}

set cells [read_netlist $new_netlist]
set drivers {}
dict for {name cell} $cells {
    lassign $cell master pins
    foreach {pin net} $pins {
        if {[pin_direction $master $pin] eq "OUTPUT"} {
            dict set drivers $net [list $name $pin]
        }
    }
}
puts "eco: regulariser term with [dict size $cells] cells"

# fan-in cones of the regulariser bits
set targets {}
dict for {name cell} $cells {
    if {[string match regulariser* $name]} {
        lappend targets $name
    }
}
set cone {}
set stack {}
foreach name $targets {
    lassign [dict get $cells $name] master pins
    foreach {pin net} $pins {
        if {$pin eq "D"} {
            lappend stack $net
        }
    }
}
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![dict exists $drivers $net]} continue
    set driver [lindex [dict get $drivers $net] 0]
    if {[dict exists $cone $driver]} continue
    lassign [dict get $cells $driver] master pins
    if {[boundary_master $master]} continue
    dict set cone $driver 1
    foreach {pin input} $pins {
        if {[pin_direction $master $pin] eq "INPUT"} {
            lappend stack $input
        }
    }
}
puts "eco: [llength $targets] target registers, [dict size $cone] gates in their cones"

# the database net at the head of a buffer chain
proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc root_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver_iterm $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![buffer_master [[$inst getMaster] getName]]} {
            return $net
        }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} {
            return $net
        }
        set net $input
    }
    return $net
}

# nets of the buffer tree under a root, and their loads
proc tree_nets {root} {
    set nets [list $root]
    set index 0
    while {$index < [llength $nets]} {
        set net [lindex $nets $index]
        incr index
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[buffer_master [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

proc tree_loads {root} {
    set loads {}
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# edits
set new_cells {}
set touched {}
set cell_count 0
set net_count 0

proc new_net {{name ""}} {
    global block net_count touched
    if {$name eq ""} {
        set name "eco_net_[incr net_count]"
    }
    set net [odb::dbNet_create $block $name]
    dict set touched $name 1
    return $net
}

proc add_cell {master_name connections {name ""}} {
    global db block new_cells cell_count touched
    if {$name eq ""} {
        set name "eco_cell_[incr cell_count]"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    if {$inst eq "NULL"} {
        error "eco: can't create $name of $master_name"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    lappend new_cells $inst
    return $inst
}

proc reconnect {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    return $old
}

# registers by their RTL name, without the suffix that synthesis gives
set registers {}
foreach inst [$block getInsts] {
    if {[boundary_master [[$inst getMaster] getName]]} {
        dict set registers [regsub {\$.*$} [$inst getName] {}] $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $registers $name]
}

# registers of the term by those of the layout
proc term_register {name} {
    regsub {\$.*$} $name {} name
    if {![regexp {^(\w+)\\?\[([0-9]+)\\?\]$} $name -> word bit]} {
        error "eco: no register of the layout for $name"
    }
    switch $word {
        eps {return [register "u_regs.cfg_eps\\\[$bit\\\]"]}
        gain {return [register "u_regs.cfg_lowlight_gain\\\[$bit\\\]"]}
        sg {return [register "u_coef.sg_s8\\\[[expr {$bit + 7}]\\\]"]}
        regulariser {return [register "u_coef.regulariser_s9\\\[$bit\\\]"]}
    }
    error "eco: no register of the layout for $name"
}

proc register_q {name} {
    root_net [[[register $name] findITerm Q] getNet]
}

# address decode of LOWLIGHT_GAIN (0x24), and of REVISION (0x28) but for its last gate
foreach bit {0 1 2 3 4 5 6 7} {
    set address($bit) [register_q "u_regs.transfer_addr\\\[$bit\\\]"]
}
set low_zero [new_net]
add_cell sky130_fd_sc_hd__nor2_1 [list A $address(0) B $address(1) Y $low_zero]
set high_gain [new_net]
add_cell sky130_fd_sc_hd__nor4_1 [list A $address(3) B $address(4) C $address(6) D $address(7) Y $high_gain]
set select_gain [new_net]
add_cell sky130_fd_sc_hd__and4_1 [list A $high_gain B $low_zero C $address(2) D $address(5) X $select_gain]
set high_revision [new_net]
add_cell sky130_fd_sc_hd__nor4_1 [list A $address(2) B $address(4) C $address(6) D $address(7) Y $high_revision]

# The gain flops join the leaf of the register file's gated clock that lies nearest the
# regulariser, which their outputs mostly feed.
set sum_x 0.0
set sum_y 0.0
for {set bit 0} {$bit < 16} {incr bit} {
    lassign [[register "u_coef.regulariser_s9\\\[$bit\\\]"] getLocation] x y
    set sum_x [expr {$sum_x + $x / 16.0}]
    set sum_y [expr {$sum_y + $y / 16.0}]
}
set file_gate [$block findInst u_regs.u_file_gate.u_gate]
if {$file_gate eq "NULL"} {
    error "eco: no clock gate u_regs.u_file_gate.u_gate"
}
set leaf ""
set leaf_distance 0
foreach net [tree_nets [[$file_gate findITerm GCLK] getNet]] {
    set sinks 0
    set distance 0.0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK" || ![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {$distance + abs($x - $sum_x) + abs($y - $sum_y)}]
        incr sinks
    }
    if {$sinks == 0} continue
    set distance [expr {$distance / $sinks}]
    if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
    }
}
puts "eco: LOWLIGHT_GAIN on clock leaf [$leaf getName]"

# The file's clock gate opens on a write and in reset, and its enable's logic takes the write as
# an active-low input from a gate that reads transfer_write. The gain takes the data on a write
# to 0x24 only, as in the RTL, so that the flops hold in reset too.
set write_low ""
set enable_driver [[net_driver_iterm [root_net [[$file_gate findITerm GATE] getNet]]] getInst]
set write_register [register_q "u_regs.transfer_write"]
foreach iterm [$enable_driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [net_driver_iterm [root_net [$iterm getNet]]]
    if {$source eq ""} continue
    foreach input [[$source getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [root_net [$input getNet]] eq $write_register} {
            set write_low [root_net [$iterm getNet]]
        }
    }
}
if {$write_low eq "" || ![regexp {(ai|oi|nand[0-9]b?|nor[0-9]b?)$} [master_base [[$enable_driver getMaster] getName]]]} {
    error "eco: no active-low write found at the file clock gate's enable"
}
puts "eco: write take, active low, on [$write_low getName]"
set select_write [new_net]
add_cell sky130_fd_sc_hd__and2b_1 [list A_N $write_low B $select_gain X $select_write]

# LOWLIGHT_GAIN flops, with the reset and scan enable of EPS
foreach bit {0 1 2 3} {
    set neighbour [register "u_regs.cfg_eps\\\[$bit\\\]"]
    set name "u_regs.cfg_lowlight_gain\\\[$bit\\\]"
    set q($bit) [new_net $name]
    set d [new_net]
    set data [register_q "u_regs.transfer_wdata\\\[$bit\\\]"]
    add_cell sky130_fd_sc_hd__mux2_1 [list A0 $q($bit) A1 $data S $select_write X $d]
    set connections [list D $d Q $q($bit) CLK $leaf]
    foreach pin {RESET_B SCE} {
        lappend connections $pin [[$neighbour findITerm $pin] getNet]
    }
    set flop [add_cell sky130_fd_sc_hd__sdfrtp_1 $connections "$name\$_DFFE_PP0P_"]
    set gain_flop($bit) $flop
    dict set registers $name $flop
}

# into EPS[0]'s chain, between it and its successor
set head [register "u_regs.cfg_eps\\\[0\\\]"]
set successor ""
foreach iterm [tree_loads [root_net [[$head findITerm Q] getNet]]] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set successor $iterm
    }
}
if {$successor eq ""} {
    error "eco: no scan successor of [$head getName]"
}
set shift_in [$successor getNet]
foreach bit {0 1 2 3} {
    reconnect [$gain_flop($bit) findITerm SCD] $shift_in
    set shift_in $q($bit)
}
reconnect $successor $shift_in
puts "eco: LOWLIGHT_GAIN chained after [$head getName], before [[$successor getInst] getName]"

# Read data: read_hold[0] loads through an AND-OR whose select pair holds its own Q and whose
# other pair takes the read value under the inverted select, the read enable. Bit 0 of the value
# takes the gain at 0x24 and the revision's new low bit at 0x28, and bits 3:1 take the gain on
# the flops' inputs under that enable.
proc inverse_of {net other} {
    set source [net_driver_iterm $net]
    if {$source eq ""} {
        return 0
    }
    set inverter [$source getInst]
    expr {[master_base [[$inverter getMaster] getName]] in {sky130_fd_sc_hd__inv sky130_fd_sc_hd__clkinv}
        && [root_net [[$inverter findITerm A] getNet]] eq $other}
}

proc complementary {first second} {
    expr {[inverse_of $first [root_net $second]] || [inverse_of $second [root_net $first]]}
}

set hold [register "u_regs.read_hold\\\[0\\\]"]
set gate [[net_driver_iterm [[$hold findITerm D] getNet]] getInst]
if {[master_base [[$gate getMaster] getName]] ne "sky130_fd_sc_hd__a22o"} {
    error "eco: read_hold\[0\] is loaded through [[$gate getMaster] getName]"
}
set own_q [root_net [[$hold findITerm Q] getNet]]
set keep ""
foreach {first second} {A1 A2 B1 B2} {
    if {[root_net [[$gate findITerm $first] getNet]] eq $own_q} {
        set keep [[$gate findITerm $second] getNet]
    } elseif {[root_net [[$gate findITerm $second] getNet]] eq $own_q} {
        set keep [[$gate findITerm $first] getNet]
    } else {
        set pair [list $first $second]
    }
}
set enable ""
foreach {enable_pin data_pin} [list {*}$pair {*}[lreverse $pair]] {
    if {$keep ne "" && [complementary [[$gate findITerm $enable_pin] getNet] $keep]} {
        set enable [[$gate findITerm $enable_pin] getNet]
        break
    }
}
if {$enable eq ""} {
    error "eco: no read enable found at [$gate getName]"
}
puts "eco: read enable [$enable getName], read value 0 at [$gate getName] pin $data_pin"

set data_iterm [$gate findITerm $data_pin]
set value [$data_iterm getNet]
set term [new_net]
add_cell sky130_fd_sc_hd__a21o_1 [list A1 $select_gain A2 $q(0) B1 $value X $term]
set patched [new_net]
add_cell sky130_fd_sc_hd__a41o_1 [list A1 $high_revision A2 $low_zero A3 $address(3) A4 $address(5) \
    B1 $term X $patched]
reconnect $data_iterm $patched

foreach bit {1 2 3} {
    set d_pin [[register "u_regs.read_hold\\\[$bit\\\]"] findITerm D]
    set old [$d_pin getNet]
    set d [new_net]
    add_cell sky130_fd_sc_hd__a31o_1 [list A1 $enable A2 $select_gain A3 $q($bit) B1 $old X $d]
    reconnect $d_pin $d
}

# nets of the term known in the layout: the registers' outputs
set known {}
proc seed {net} {
    global known drivers block
    if {[dict exists $known $net]} {
        return
    }
    if {[dict exists $drivers $net]} {
        lassign [dict get $drivers $net] name pin
        set inst [term_register $name]
    } else {
        set inst [term_register $net]
        set pin Q
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set created [odb::dbNet_create $block "eco_[$inst getId]_$pin"]
        $iterm connect $created
    }
    # EPS is taken where it already arrives, at the regulariser's input, so the term sits beside
    # the regulariser and the buffered route from the register file stays as it is.
    if {[regexp {^eps\\?\[([0-9]+)\\?\]} $net -> bit]} {
        set arrival [[register "u_coef.regulariser_s9\\\[$bit\\\]"] findITerm D]
        dict set known $net [$arrival getNet]
        return
    }
    dict set known $net [root_net [$iterm getNet]]
}

dict for {name flag} $cone {
    lassign [dict get $cells $name] master pins
    foreach {pin net} $pins {
        if {[pin_direction $master $pin] ne "INPUT"} continue
        if {![dict exists $drivers $net] || ![dict exists $cone [lindex [dict get $drivers $net] 0]]} {
            seed $net
        }
    }
}
foreach name $targets {
    lassign [dict get $cells $name] master pins
    foreach {pin net} $pins {
        if {$pin eq "D" && [dict exists $drivers $net]
            && ![dict exists $cone [lindex [dict get $drivers $net] 0]]} {
            seed $net
        }
    }
}

# Gates of the cones are matched to the layout where the same function of the cell has the same
# inputs, through buffers and over resizing. What is left is new.
set matched {}
set new_gates {}
set claimed {}
set pending [dict keys $cone]
while {[llength $pending]} {
    set waiting {}
    foreach name $pending {
        lassign [dict get $cells $name] master pins
        set inputs {}
        set outputs {}
        set ready 1
        set all_known 1
        foreach {pin net} $pins {
            if {[pin_direction $master $pin] eq "INPUT"} {
                if {[dict exists $known $net]} {
                    lappend inputs $pin [dict get $known $net]
                } elseif {[dict exists $drivers $net] && [dict exists $cone [lindex [dict get $drivers $net] 0]]
                    && ![dict exists $new_gates [lindex [dict get $drivers $net] 0]]} {
                    set ready 0
                } else {
                    set all_known 0
                }
            } else {
                lappend outputs $pin $net
            }
        }
        if {!$ready} {
            lappend waiting $name
            continue
        }
        set found ""
        if {$all_known && [llength $inputs]} {
            lassign $inputs first_pin first_root
            foreach iterm [tree_loads $first_root] {
                if {[[$iterm getMTerm] getName] ne $first_pin} continue
                set inst [$iterm getInst]
                if {[dict exists $claimed [$inst getName]]} continue
                if {[master_base [[$inst getMaster] getName]] ne [master_base $master]} continue
                set same 1
                foreach {pin root} $inputs {
                    set net [[$inst findITerm $pin] getNet]
                    if {$net eq "NULL" || [root_net $net] ne $root} {
                        set same 0
                        break
                    }
                }
                if {$same} {
                    set found $inst
                    break
                }
            }
        }
        if {$found ne ""} {
            dict set claimed [$found getName] 1
            dict set matched $name $found
            foreach {pin net} $outputs {
                set iterm [$found findITerm $pin]
                if {[$iterm getNet] eq "NULL"} {
                    $iterm connect [odb::dbNet_create $block "eco_[$found getId]_$pin"]
                }
                dict set known $net [$iterm getNet]
            }
        } else {
            dict set new_gates $name 1
        }
    }
    if {[llength $waiting] == [llength $pending]} {
        error "eco: a loop among [llength $waiting] cone gates"
    }
    set pending $waiting
}
puts "eco: [dict size $matched] cone gates found in the layout, [dict size $new_gates] new"

# copied gates, with a new net for each of their outputs
dict for {name flag} $new_gates {
    lassign [dict get $cells $name] master pins
    foreach {pin net} $pins {
        if {[pin_direction $master $pin] eq "OUTPUT"} {
            dict set known $net [new_net]
        }
    }
}
dict for {name flag} $new_gates {
    lassign [dict get $cells $name] master pins
    set connections {}
    foreach {pin net} $pins {
        if {![dict exists $known $net]} {
            error "eco: $name pin $pin reads $net, which the layout lacks"
        }
        lappend connections $pin [dict get $known $net]
    }
    add_cell $master $connections
}

# the regulariser's new input
set dropped {}
foreach name $targets {
    lassign [dict get $cells $name] master pins
    set inst [term_register $name]
    set iterm [$inst findITerm D]
    set wanted [dict get $known [dict get $pins D]]
    if {[root_net [$iterm getNet]] ne $wanted} {
        lappend dropped [reconnect $iterm $wanted]
    }
}
puts "eco: [llength $dropped] register inputs moved to the copied cones"

# sweep gates left without loads
set removed {}
while {[llength $dropped]} {
    set net [lindex $dropped end]
    set dropped [lrange $dropped 0 end-1]
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            lappend diodes [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [net_driver_iterm $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[boundary_master [[$inst getMaster] getName]] || $inst in $new_cells} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set busy 1
            }
        }
        if {$busy} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                lappend dropped [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    foreach diode $diodes {
        lappend removed [$diode getName]
        odb::dbInst_destroy $diode
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells swept: $removed"

# New cells start at the mean of the cells they connect to. Clock, reset, scan and nets of many
# pins pull nothing.
set positions {}
foreach inst $new_cells {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        if {[llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend neighbours [$other getInst]
            }
        }
    }
    dict set positions $inst [list $neighbours]
}
set placed {}
foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [lindex [dict get $positions $inst] 0] {
        if {$other in $new_cells} continue
        lassign [$other getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count} {
        dict set placed $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}
set fallback [lindex [dict values $placed] 0]
foreach inst $new_cells {
    if {![dict exists $placed $inst]} {
        dict set placed $inst $fallback
    }
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [lindex [dict get $positions $inst] 0] {
            if {[dict exists $placed $other]} {
                lassign [dict get $placed $other] x y
            } else {
                lassign [$other getLocation] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set placed $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $placed $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# legal placement of new and resized cells only
proc place_changed {} {
    global block start_places start_masters
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_places $name]} continue
        if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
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
place_changed

# The copied term is built for area, so its paths are repaired by the new cells alone, with
# sizes, pin swaps and faster logic where they are late. Routed wires cost about 0.5 ns more
# than the estimate, and the margin with the faster logic covers that.
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
source $platform/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "eco: setup before repair [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
repair_timing -setup -setup_margin 0.2 -sequence {size swap remap}

# the repair may nudge a start cell aside, which goes back to its place
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        $inst setLocation {*}[dict get $start_places $name]
    }
}
place_changed
estimate_parasitics -placement
puts "eco: setup after repair [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"

# reroute every net of a new, resized or moved cell, and every net whose pins changed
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
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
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

# fill and supplies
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

# cells added, removed, resized and moved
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
puts "eco: cells added $added, removed [llength $removed], resized $resized, moved $moved"
write_db $out/final.odb
write_def $out/final.def

set added_limit [expr {[info exists ::env(ECO_ADDED_LIMIT)] ? $::env(ECO_ADDED_LIMIT) : 150}]
if {$added > $added_limit || $moved > 300} {
    error "eco: over the limits of $added_limit cells added and 300 moved"
}
