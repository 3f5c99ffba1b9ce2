# Scan insertion by database edits. Flops take their scan twins after the floorplan, and the
# chains are stitched by location after a first global placement.

proc scan_master {master_name} {
    regexp {^sky130_fd_sc_hd__s(e?df[a-z]+_[0-9]+)$} $master_name
}

# The twin has more pins than the flop, so the database can't swap the master in place: the flop
# is rebuilt under its own name with the same connections.
proc scan_replace {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} continue
        set twin [$db findMaster sky130_fd_sc_hd__s$base]
        if {$twin eq "NULL"} {
            error "scan: $master_name has no scan twin"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    global_connect
    puts "scan: $count flops replaced by their scan twins"
}

# the output pin that drives a net, or the port that feeds it
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock port behind a flop, through clock gates, buffers and inverters
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match "*dbBTerm*" $driver]} {
            return [$driver getName]
        }
        set cell [$driver getInst]
        set gate [$cell findITerm CLK]
        set inputs [lmap term [$cell getITerms] {
            expr {[$term isInputSignal] ? $term : [continue]}
        }]
        if {$gate ne "NULL"} {
            set iterm $gate
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

# A synchroniser's first stage takes its data from a flop of the other clock, or is the constant
# stage of a reset synchroniser whose reset comes straight from a port.
proc first_stage {inst domain domains} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
        return 0
    }
    set source [$driver getInst]
    if {[dict exists $domains [$source getName]]} {
        return [expr {[dict get $domains [$source getName]] ne $domain}]
    }
    if {[[$source getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        return 0
    }
    foreach pin {RESET_B SET_B} {
        set reset [$inst findITerm $pin]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
        foreach bterm [[$reset getNet] getBTerms] {
            return 1
        }
    }
    return 0
}

# A stage of a synchroniser that feeds a further stage: a first stage, or a flop that takes its D
# straight from such a stage and drives the D of another flop straight. It must feed that stage
# alone, so no chain may end on it, where scan_out would be a second load.
proc inner_stage {inst domain domains {depth 0}} {
    if {[first_stage $inst $domain $domains]} {
        return 1
    }
    if {$depth >= 3} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
        return 0
    }
    set source [$driver getInst]
    if {![dict exists $domains [$source getName]] || [dict get $domains [$source getName]] ne $domain} {
        return 0
    }
    if {![inner_stage $source $domain $domains [expr {$depth + 1}]]} {
        return 0
    }
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        return 0
    }
    foreach load [$q getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [dict exists $domains [[$load getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Flops in bands of rising or falling y, each band walked alternately east and west.
proc snake {flops band upward} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row $x $inst]
    }
    set order {}
    set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
    if {!$upward} {
        set rows [lreverse $rows]
    }
    set east 1
    foreach row $rows {
        set members [lmap entry $keyed {expr {[lindex $entry 0] == $row ? $entry : [continue]}}]
        set members [lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $members]
        foreach entry $members {
            lappend order [lindex $entry 2]
        }
        set east [expr {!$east}]
    }
    return $order
}

# A chain runs north through the western half of its stripe and back south through the eastern
# half, so both its ends lie near the scan pins on the south edge.
proc chain_order {flops band} {
    set sorted [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]]
    set half [expr {[llength $sorted] / 2}]
    set west [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
    set east [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
    return [concat [snake $west $band 1] [snake $east $band 0]]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_stitch {plan band} {
    set block [ord::get_db_block]

    # flops by clock
    set domains {}
    set by_clock {}
    foreach inst [$block getInsts] {
        if {![scan_master [[$inst getMaster] getName]]} continue
        set clock [clock_root $inst]
        if {$clock eq ""} {
            error "scan: no clock port found behind [$inst getName]"
        }
        dict set domains [$inst getName] $clock
        dict lappend by_clock $clock $inst
    }

    # chains by location
    set chain 0
    foreach {clock count} $plan {
        if {![dict exists $by_clock $clock]} {
            error "scan: no flops on $clock"
        }
        set flops [lsort -integer -index 0 [lmap inst [dict get $by_clock $clock] {
            list [lindex [$inst getLocation] 0] $inst
        }]]
        set total [llength $flops]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * $total / $count}]
            set last [expr {($part + 1) * $total / $count - 1}]
            set members [lmap entry [lrange $flops $first $last] {lindex $entry 1}]
            set order [chain_order $members $band]

            # keep a synchroniser's first and middle stages off the end of the chain
            set last [expr {[llength $order] - 1}]
            set keep $last
            while {$keep > 0 && [inner_stage [lindex $order $keep] $clock $domains]} {
                incr keep -1
            }
            if {$keep != $last} {
                set tail [lindex $order $last]
                set order [lreplace $order $last $last [lindex $order $keep]]
                set order [lreplace $order $keep $keep $tail]
            }

            # scan_in, through the flops, to scan_out
            set net [port_net $block "scan_in\[$chain\]"]
            foreach inst $order {
                [$inst findITerm SCD] connect $net
                set q [$inst findITerm Q]
                set net [$q getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
                    $q connect $net
                }
            }

            # the RTL ties scan_out low through a buffer
            set bterm [$block findBTerm "scan_out\[$chain\]"]
            set out [$bterm getNet]
            set driver [net_driver $out]
            if {$driver ne ""} {
                odb::dbInst_destroy [$driver getInst]
            }
            $bterm disconnect
            odb::dbNet_destroy $out
            $bterm connect $net
            puts "scan: chain $chain on $clock, [llength $order] flops"
            incr chain
        }
    }

    # ties left without a load
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}
