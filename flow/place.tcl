source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

set step $::env(PLACE_STEP)

# worst paths of each group by start and end, and the worst pixel path in full
proc report_timing_summary {title} {
    puts "setup at $title"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_checks -path_delay max -group_path_count 20 -format summary -digits 3
    report_checks -path_delay max -path_group pix_clk -fields {slew cap fanout} -digits 3
}

# A gate that clocks an SRAM port goes to the macro's clock pin, as the tree's buffer at that pin
# does, so that its gated net stays short and its enable is timed where the clock arrives. Global
# placement puts it by its enable logic, up to 970 um from the pin (run r33). The register on the
# gated clock and the cell that alone drives the gate's enable go with it, and legalisation then
# places all three on the nearest free sites.
proc place_sram_gates {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        set pin ""
        set registers {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set pin $iterm
            } else {
                lappend registers [$iterm getInst]
            }
        }
        if {$pin eq ""} continue
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set cells [list $inst {*}$registers]
        set enable [[$inst findITerm GATE] getNet]
        set loads 0
        set driver ""
        foreach iterm [$enable getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver ne "" && $loads == 1 && ![[$driver getMaster] isBlock]} {
            lappend cells $driver
        }
        foreach cell $cells {
            $cell setLocation $x $y
        }
        incr moved
    }
    puts "place: $moved SRAM clock gates placed at their macros' clock pins"
}

if {$step eq "global"} {
    read_db $build/floorplan.odb
    setup_design
    set_routing_layers -signal met1-met4 -clock met3-met4

    # nets with the highest switching power pull their cells closer
    if {$settings::power_nets ne ""} {
        set block [ord::get_db_block]
        set weighted 0
        foreach line [split [read [open $settings::power_nets]] \n] {
            if {$line eq "" || [string index $line 0] eq "#"} continue
            set net [$block findNet $line]
            if {$net eq "NULL"} {
                error "place: net $line of $settings::power_nets is not in the design"
            }
            $net setWeight $settings::power_net_weight
            incr weighted
        }
        puts "place: $weighted nets weighted $settings::power_net_weight for their switching power"
    }

    # first placement, then the scan chains by location
    set options {}
    if {$settings::place_routability} {
        lappend options -routability_driven
    }
    global_placement -timing_driven {*}$options -density $settings::place_density -pad_left 1 -pad_right 1
    if {$settings::sram_gates_at_pins} {
        place_sram_gates
    }
    if {$settings::spares} {
        create_spares $settings::spare_pitch $settings::spare_reach $build/spares.txt
    }
    scan_stitch {pix_clk 7 reg_clk 1} 20.0

    write_db $build/global.odb
    write_def $build/global.def
} else {
    read_db $build/global.odb
    setup_design
    set_routing_layers -signal met1-met4 -clock met3-met4

    # Regions hold their cells through global placement only. Buffers that repair adds later join
    # no region, and kept out of an exclusive one they crowd against its edge (run r28).
    set held {}
    foreach region [[ord::get_db_block] getRegions] {
        set box [lindex [$region getBoundaries] 0]
        lappend held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [lmap inst [$region getRegionInsts] {$inst getName}]]
        puts "place: region [$region getName] released after global placement"
        odb::dbRegion_destroy $region
    }

    # A tie cell shared by far loads drives its wire with no buffer that repair may add at its
    # source, so each load can get a tie of its own (settings::tie_separation).
    if {$settings::tie_separation > 0} {
        repair_tie_fanout -separation $settings::tie_separation
    }

    estimate_parasitics -placement
    report_timing_summary "global placement"

    # slew, load and fanout, then legal placement
    repair_design
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    estimate_parasitics -placement
    report_timing_summary "repair_design"
    write_def $build/repair.def

    # setup repair at the slow corner
    repair_timing -setup
    detailed_placement

    # A cell that legalisation put outside its region's box goes back inside, and only it is placed
    # again: one register of the derivative's register block left the gap by 2 um (run r34).
    set strays {}
    foreach region $held {
        lassign $region x0 y0 x1 y1 members
        foreach name $members {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} continue
            set box [$inst getBBox]
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} continue
            set x [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
            set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
            $inst setLocation $x $y
            lappend strays $inst
        }
    }
    if {[llength $strays]} {
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $strays} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        puts "place: [llength $strays] cells put back inside their region"
    }
    check_placement -verbose
    estimate_parasitics -placement
    report_timing_summary "placement"
    report_design_area
    if {$settings::spares} {
        fix_spares $build/spare_places.txt
    }

    write_db $build/place.odb
    write_def $build/place.def
}
