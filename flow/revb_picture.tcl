set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $views/$master.lef
}

# cells of revision A
# Names are kept as the DEF writes them, escapes included, which is how the database holds them.
set before {}
set file [open $::env(PICTURE_BEFORE)]
set inside 0
while {[gets $file line] >= 0} {
    if {!$inside} {
        set inside [string match "COMPONENTS *" $line]
        continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {[regexp {^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> name master x y]} {
        dict set before $name [list $master $x $y]
    } elseif {[regexp {^\s+- (\S+) (\S+)} $line -> name master]} {
        dict set before $name [list $master]
    }
}
close $file
if {![dict size $before]} {
    error "picture: no components in $::env(PICTURE_BEFORE)"
}

read_def $::env(PICTURE_AFTER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells the ECO added, and cells of revision A that it resized or moved
set added {}
set changed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *__fill_* $master]} continue
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[dict get $before $name] ne [list $master {*}[$inst getLocation]]} {
        lappend changed $inst
    }
}
if {![llength $added]} {
    error "picture: $::env(PICTURE_AFTER) has no cell that revision A lacks"
}
set removed 0
dict for {name cell} $before {
    if {![string match *__fill_* [lindex $cell 0]] && [$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "picture: [llength $added] cells added, [llength $changed] resized or moved, $removed removed"
foreach inst [concat $added $changed] {
    lassign [$inst getLocation] x y
    puts [format "picture: %-50s %-28s (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# marks
# The routing is drawn in grey so that the highlight colours stand out at the scale of the die.
gui::set_display_controls "Layers/*" color "#5a5a5a"
foreach inst $added {
    gui::highlight_inst [$inst getName] 2
}
foreach inst $changed {
    gui::highlight_inst [$inst getName] 1
}

# The zoomed area holds the cells within 150 um of their median in x and y, with a margin. An ECO
# can place a few cells far from the rest, and these are marked with a cross on the whole die.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

set marked [concat $added $changed]
set centres [lmap inst $marked {centre $inst}]
set middle_x [median [lmap point $centres {lindex $point 0}]]
set middle_y [median [lmap point $centres {lindex $point 1}]]
set reach 150.0
set margin 10.0
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
set near 0
set far {}
foreach inst $marked point $centres {
    lassign $point x y
    if {abs($x - $middle_x) > $reach || abs($y - $middle_y) > $reach} {
        lappend far $inst
        continue
    }
    incr near
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
}
set x0 [expr {$x0 - $margin}]
set y0 [expr {$y0 - $margin}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]
puts [format "picture: zoomed area (%.1f, %.1f) to (%.1f, %.1f) with %d of %d marked cells" \
    $x0 $y0 $x1 $y1 $near [llength $marked]]
foreach inst $far {
    puts "picture: outside the zoomed area [$inst getName]"
}

# The image writer only warns when it fails, so each picture is deleted first and looked for after.
proc picture {path args} {
    file delete $path
    save_image {*}$args -display_option {Nets/Power false} -display_option {Nets/Ground false} $path
    if {![file exists $path]} {
        error "picture: $path was not written"
    }
}

# whole die, with the zoomed area framed
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
gui::add_ruler $x0 $y0 $x1 $y0 "" frame_south 0
gui::add_ruler $x0 $y1 $x1 $y1 "" frame_north 0
gui::add_ruler $x0 $y0 $x0 $y1 "" frame_west 0
gui::add_ruler $x1 $y0 $x1 $y1 "" frame_east 0
foreach inst $far {
    add_label -position [centre $inst] -color cyan -size 16 "x"
}
add_label -position [list [expr {$x0 - 60.0}] [expr {($y0 + $y1) / 2}]] -anchor "right center" -color white -size 14 \
    "[llength $added] cells added by the ECO"
picture $::env(PICTURE_OUT) -resolution 2.5 -area [list 0 0 $die_x1 $die_y1]

# the zoomed area, at most 1000 pixels on its longer side
gui::clear_rulers
gui::clear_labels
set resolution [expr {max(0.25, ceil(max($x1 - $x0, $y1 - $y0) / 1000.0 * 20.0) / 20.0)}]
picture $::env(PICTURE_ZOOM_OUT) -resolution $resolution -area [list $x0 $y0 $x1 $y1]
