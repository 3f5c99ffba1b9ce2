# The last setup and hold misses of the routed layout, mended on the routed database. Repair reads
# each corner's extracted SPEF, so it starts from the slack that sign-off sees. Only new and resized
# cells move, and only their nets are routed again.
set ::env(CORNERS) {ss_100C_1v60 ff_n40C_1v95}
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] spares.tcl]

set out $::env(REPAIR_OUT)
set setup_margin $settings::repair_setup_margin
set hold_margin $settings::repair_hold_margin
file mkdir $out

read_db $build/final.odb
set block [ord::get_db_block]
if {$settings::extraction eq "openrcx"} {
    foreach corner $corners {
        read_spef -corner $corner $build/reports/final_$corner.spef
    }
}
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build/reports/final_$corner.spef
}
keep_spare_reserve

# Small holes in one net's metal
# The detailed router can close a loop of one net around a hole smaller than the rule's least area
# (m3.7, run r37), which its own check does not report. Those nets are routed again.
proc mend_metal_holes {out} {
    if {!$settings::mend_metal_holes} {
        return
    }
    set lefs [list --lef $::platform/lef/sky130_fd_sc_hd.tlef --lef $::platform/lef/sky130_fd_sc_hd_merged.lef]
    foreach master $::sram_masters {
        lappend lefs --lef $::views/$master.lef
    }
    set script [file join [file dirname $::flow_dir] scripts metal_holes.py]
    for {set round 0} {$round < 3} {incr round} {
        write_def $out/holes.def
        exec python3 $script --def $out/holes.def --top [[ord::get_db_block] getName] --lyt $::platform/sky130hd.lyt \
            {*}$lefs --work $out/holes --nets $out/holes/nets.txt >@ stdout
        set file [open $out/holes/nets.txt]
        set names [split [string trim [read $file]] \n]
        close $file
        if {![llength $names]} {
            file delete $out/holes.def
            return
        }
        global_route -start_incremental
        foreach name $names {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                error "repair: no net $name"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
        puts "repair: [llength $names] nets around small metal holes routed again"
        set antennas [check_antennas]
        drt::check_drc -output_file $out/holes/route_check.rpt
        set report [open $out/holes/route_check.rpt]
        set violations [regexp -all -line {^violation type} [read $report]]
        close $report
        if {$antennas || $violations} {
            error "repair: $antennas antenna and $violations routing violations after the holes were mended"
        }
    }
    error "repair: small metal holes left after three rounds"
}

proc worst {side} {
    return [expr {[sta::worst_slack_cmd $side] * 1e9}]
}

set setup [worst max]
set hold [worst min]
puts [format "repair: routed setup %.3f ns, hold %.3f ns, against margins of %.3f and %.3f ns" \
    $setup $hold $setup_margin $hold_margin]

# Routes longer than their estimate can leave a small driver over the slew or capacitance limit,
# such as a hold buffer of the routing stage in a crowded area (run r34).
set electrical 0
if {$settings::repair_electrical} {
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "repair: $electrical pins over a slew or capacitance limit"
}
if {$setup >= $setup_margin && $hold >= $hold_margin && $electrical == 0} {
    puts "repair: nothing to mend, the routed layout is kept as it is"
    puts "repair: cells added 0, resized 0, moved 0"
    mend_metal_holes $out
    if {$settings::spares} {
        check_spares $build/spare_places.txt
    }
    write_db $out/final.odb
    write_def $out/final.def
    exit
}

# places and sizes before repair
set start_places {}
set start_masters {}
foreach inst [$block getInsts] {
    if {![string match *__fill_* [[$inst getMaster] getName]]} {
        dict set start_places [$inst getName] [$inst getLocation]
        dict set start_masters [$inst getName] [[$inst getMaster] getName]
    }
}

remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3-met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental

# Sizing and buffering only: the tree and its buffers stay as built.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
if {$electrical > 0} {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin -sequence {size swap buffer} -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# legal places for new and resized cells, the rest held
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# every net of a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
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

# Rerouted nets can break the antenna rules, so diodes and another detailed route follow.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
set antennas [check_antennas]
if {$antennas} {
    error "repair: $antennas antenna violations after detailed routing"
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

drt::check_drc -output_file $out/route_check.rpt
set report [open $out/route_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "repair: $violations routing violations"
if {$violations} {
    error "repair: $violations violations left, see route_check.rpt"
}
mend_metal_holes $out

# cells added, resized and moved
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    if {[string match *__fill_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        incr added
    } else {
        if {[dict get $start_places $name] ne [$inst getLocation]} {
            incr moved
        }
        if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
}
puts "repair: cells added $added, resized $resized, moved $moved, nets routed again [dict size $touched]"
if {$settings::spares} {
    check_spares $build/spare_places.txt
}
write_db $out/final.odb
write_def $out/final.def
