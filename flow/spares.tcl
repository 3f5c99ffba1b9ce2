# Spare cells for changes in metal only. A cluster sits on each point of a grid over the logic
# spine, and further clusters are added where registers lie beyond the grid's reach (the read-data
# strips and the gap between the line buffers and the column sums).

# cells of a cluster by role
set spare_cells {
    flop    sky130_fd_sc_hd__sdfxtp_1
    mux     sky130_fd_sc_hd__mux2_1
    nand_0  sky130_fd_sc_hd__nand2_1
    nand_1  sky130_fd_sc_hd__nand2_1
    nor_0   sky130_fd_sc_hd__nor2_1
    nor_1   sky130_fd_sc_hd__nor2_1
    xor     sky130_fd_sc_hd__xor2_1
    inv_0   sky130_fd_sc_hd__inv_1
    inv_1   sky130_fd_sc_hd__inv_1
    buf     sky130_fd_sc_hd__buf_4
    tie     sky130_fd_sc_hd__conb_1
    diode_0 sky130_fd_sc_hd__diode_2
    diode_1 sky130_fd_sc_hd__diode_2
}

proc spare_register {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {^sky130_fd_sc_hd__s?e?df} $master] && ![string match spare_* [$inst getName]]}
}

# the logic spine: the core between the two rows of SRAMs
proc logic_spine {block} {
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set bottom [$core yMin]
    set top [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] < $middle} {
            set bottom [expr {max($bottom, [$box yMax])}]
        } else {
            set top [expr {min($top, [$box yMin])}]
        }
    }
    list [$core xMin] $bottom [$core xMax] $top
}

# cluster centres, in microns
proc spare_centres {block pitch reach} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [logic_spine $block] x0 y0 x1 y1
    set width [expr {($x1 - $x0) / double($dbu)}]
    set height [expr {($y1 - $y0) / double($dbu)}]
    set columns [expr {max(1, int(ceil($width / $pitch)))}]
    set rows [expr {max(1, int(ceil($height / $pitch)))}]
    # Odd rows are set off by half a column, which brings the farthest point of the grid from
    # 137 um to about 122 um at this pitch.
    set column_pitch [expr {$width / $columns}]
    set row_pitch [expr {$height / $rows}]
    set centres {}
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$y0 / double($dbu) + ($row + 0.5) * $row_pitch}]
        if {$row % 2 == 0} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend centres [list [expr {$x0 / double($dbu) + ($column + 0.5) * $column_pitch}] $y]
            }
        } else {
            for {set column 0} {$column <= $columns} {incr column} {
                set x [expr {$x0 / double($dbu) + $column * $column_pitch}]
                set x [expr {min(max($x, $x0 / double($dbu) + $column_pitch / 4), $x1 / double($dbu) - $column_pitch / 4)}]
                lappend centres [list $x $y]
            }
        }
    }
    puts [format "spares: %d rows of %d and %d clusters, %.1f um apart in rows %.1f um apart" $rows $columns \
        [expr {$columns + 1}] $column_pitch $row_pitch]

    # Registers move up to some 15 um in legalisation and repair, and a cluster's centre moves as its
    # cells are legalised, so further clusters are placed for a reach 30 um short.
    set registers {}
    foreach inst [$block getInsts] {
        if {![spare_register $inst]} continue
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set cover [expr {$reach - 30.0}]
    set added 0
    while 1 {
        set uncovered [lmap point $registers {
            expr {[nearest_centre $centres $point] > $cover ? $point : [continue]}
        }]
        if {![llength $uncovered]} break
        lassign [lindex $uncovered 0] first_x first_y
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach point $uncovered {
            lassign $point x y
            if {hypot($x - $first_x, $y - $first_y) <= $cover} {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        incr added
    }
    puts "spares: $added clusters added for registers beyond the grid's reach"

    # Where late changes are likely (settings::spare_dense), clusters stand at half the pitch over
    # the registers, on grid points that no cluster holds within a quarter of the pitch.
    set dense {}
    foreach inst [$block getInsts] {
        if {![spare_register $inst]} continue
        foreach pattern $settings::spare_dense {
            if {[string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                lappend dense [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                break
            }
        }
    }
    if {[llength $dense]} {
        set step [expr {$pitch / 2.0}]
        set xs [lmap point $dense {lindex $point 0}]
        set ys [lmap point $dense {lindex $point 1}]
        set dense_x0 [tcl::mathfunc::min {*}$xs]
        set dense_y0 [tcl::mathfunc::min {*}$ys]
        set dense_columns [expr {int(ceil(([tcl::mathfunc::max {*}$xs] - $dense_x0) / $step))}]
        set dense_rows [expr {int(ceil(([tcl::mathfunc::max {*}$ys] - $dense_y0) / $step))}]
        set added 0
        for {set row 0} {$row <= $dense_rows} {incr row} {
            for {set column 0} {$column <= $dense_columns} {incr column} {
                set point [list [expr {$dense_x0 + $column * $step}] [expr {$dense_y0 + $row * $step}]]
                if {[nearest_centre $centres $point] > $pitch / 4.0} {
                    lappend centres $point
                    incr added
                }
            }
        }
        puts [format "spares: %d clusters added at %.1f um over %d registers where changes are likely" \
            $added $step [llength $dense]]
    }

    # A layout that must carry a given number of clusters (settings::spare_clusters) gets the rest
    # over the register farthest from any cluster, one at a time.
    set added 0
    while {[llength $centres] < $settings::spare_clusters && [llength $registers]} {
        set farthest [lindex $registers 0]
        set distance -1.0
        foreach point $registers {
            set gap [nearest_centre $centres $point]
            if {$gap > $distance} {
                set distance $gap
                set farthest $point
            }
        }
        lappend centres $farthest
        incr added
    }
    if {$added} {
        puts "spares: $added clusters added over the registers farthest from a cluster, for $settings::spare_clusters in all"
    }
    return $centres
}

proc nearest_centre {centres point} {
    lassign $point x y
    set nearest 1e9
    foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    return $nearest
}

# One cluster in a row at its centre, cells side by side. Detailed placement makes them legal.
proc create_spares {pitch reach plan_file} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock [[$block findBTerm pix_clk] getNet]
    set enable [[$block findBTerm scan_en] getNet]
    set centres [spare_centres $block $pitch $reach]

    # the base set, with any further cells of the settings beside the buffer
    set cells {}
    foreach {role master_name} $::spare_cells {
        lappend cells $role $master_name
        if {$role eq "buf"} {
            lappend cells {*}$settings::spare_extra_cells
        }
    }

    set gates {}
    set ties {}
    set plan [open $plan_file w]
    puts $plan "cluster x y"
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set prefix [format "spare_%02d" $index]
        puts $plan [format "%s %.2f %.2f" $prefix $cx $cy]

        set width 0
        foreach {role master_name} $cells {
            incr width [[$db findMaster $master_name] getWidth]
        }
        set x [expr {round($cx * $dbu) - $width / 2}]
        set y [expr {round($cy * $dbu)}]
        set low [odb::dbNet_create $block ${prefix}_low]
        lappend ties $low

        # A cluster in a placement region joins it, or legalisation would move it out.
        set region NULL
        foreach candidate [$block getRegions] {
            foreach box [$candidate getBoundaries] {
                if {$cx * $dbu >= [$box xMin] && $cx * $dbu <= [$box xMax] && $cy * $dbu >= [$box yMin] && $cy * $dbu <= [$box yMax]} {
                    set region $candidate
                }
            }
        }

        foreach {role master_name} $cells {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            if {$region ne "NULL"} {
                $region addInst $inst
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            switch $role {
                flop {
                    [$inst findITerm D] connect $low
                    [$inst findITerm SCE] connect $enable
                    [$inst findITerm CLK] connect $clock
                }
                tie {
                    [$inst findITerm LO] connect $low
                    lappend gates $inst
                }
                diode_0 - diode_1 {
                    lappend gates $inst
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $low
                        }
                    }
                    lappend gates $inst
                }
            }
        }
        incr index
    }
    close $plan
    foreach inst $gates {
        $inst setDoNotTouch 1
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }
    global_connect
    puts "spares: [llength $centres] clusters, [expr {[llength $centres] * [llength $cells] / 2}] cells"
}

# Spare flops are free until the stitch and the tree have connected them.
proc hold_spare_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop [$inst getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "spares: $count spare flops set dont_touch"
}

# Placed spares stay where they are from here on, and their places are kept for the check at the
# end of the flow.
proc fix_spares {record_file} {
    set out [open $record_file w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    close $out
}

proc check_spares {record_file} {
    set block [ord::get_db_block]
    set in [open $record_file]
    set count 0
    set faults 0
    while {[gets $in line] >= 0} {
        lassign $line name master_name x y orient
        set inst [$block findInst $name]
        incr count
        if {$inst eq "NULL"} {
            puts "spares: $name is missing"
            incr faults
        } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [list $master_name $x $y $orient]} {
            puts "spares: $name is now [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient], placed as $master_name at $x $y $orient"
            incr faults
        }
    }
    close $in
    set present 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr present
        }
    }
    if {$faults || $present != $count} {
        error "spares: $faults of $count spare cells changed, $present present"
    }
    puts "spares: all $count spare cells keep their master, place and orientation"
}

# data inputs of the registers of the stages where spare clusters stand dense (settings::spare_dense)
proc dense_stage_pins {} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $settings::spare_dense] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {D DE}} {
            lappend pins $pin
        }
    }
    return $pins
}

# cells of those stages: their registers and the logic that feeds them from the registers before
proc dense_stage_cells {} {
    set pins [dense_stage_pins]
    if {[llength $pins] == 0} {
        return {}
    }
    return [get_fanin -to $pins -flat -only_cells]
}

# The stages where spare clusters stand dense keep settings::spare_reserve of setup slack, the
# cost of a spare BUF_4 tapped into their worst path at the clusters' reach, so repair times the
# paths into their registers against a period shortened by that much.
proc keep_spare_reserve {} {
    if {$settings::spare_reserve <= 0.0} {
        return
    }
    set pins [dense_stage_pins]
    set period [get_property [get_clocks pix_clk] period]
    set_max_delay [expr {$period - $settings::spare_reserve}] -to $pins
    puts [format "spares: %d registers of the dense stages timed against %.3f ns" [llength $pins] \
        [expr {$period - $settings::spare_reserve}]]
}
