set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $views/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spares that the ECO took, and the rest (none taken in a base layout)
set taken {}
if {[info exists ::env(PICTURE_TAKEN)]} {
    set file [open $::env(PICTURE_TAKEN)]
    set taken [split [string trim [read $file]] \n]
    close $file
}
set used {}
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[$inst getName] in $taken} {
        lappend used $inst
    } else {
        lappend spares $inst
    }
}
if {[llength $used] != [llength $taken]} {
    error "picture: [llength $taken] spares listed, [llength $used] found"
}
puts "picture: [llength $used] spares taken, [llength $spares] left"
foreach inst $used {
    lassign [$inst getLocation] x y
    puts [format "picture: %-24s %-28s (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# marks
# The routing is drawn in grey so that the highlight colours stand out at the scale of the die.
gui::set_display_controls "Layers/*" color "#5a5a5a"
foreach inst $spares {
    gui::highlight_inst [$inst getName] 1
}
foreach inst $used {
    gui::highlight_inst [$inst getName] 2
}

# The image writer only warns when it fails, so each picture is deleted first and looked for after.
proc picture {path args} {
    file delete $path
    save_image {*}$args -display_option {Nets/Power false} -display_option {Nets/Ground false} $path
    if {![file exists $path]} {
        error "picture: $path was not written"
    }
}

set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
if {![llength $used]} {
    picture $::env(PICTURE_OUT) -resolution 2.5 -area [list 0 0 $die_x1 $die_y1]
    exit
}

# the zoomed area around the spares taken, with a margin
set margin 40.0
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst $used {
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
puts [format "picture: zoomed area (%.1f, %.1f) to (%.1f, %.1f)" $x0 $y0 $x1 $y1]

# whole die, with the zoomed area framed
gui::add_ruler $x0 $y0 $x1 $y0 "" frame_south 0
gui::add_ruler $x0 $y1 $x1 $y1 "" frame_north 0
gui::add_ruler $x0 $y0 $x0 $y1 "" frame_west 0
gui::add_ruler $x1 $y0 $x1 $y1 "" frame_east 0
add_label -position [list [expr {$x0 - 60.0}] [expr {($y0 + $y1) / 2}]] -anchor "right center" -color white -size 14 \
    "[llength $used] spares taken by the ECO"
picture $::env(PICTURE_OUT) -resolution 2.5 -area [list 0 0 $die_x1 $die_y1]

# the zoomed area, at most 1000 pixels on its longer side
gui::clear_rulers
gui::clear_labels
set resolution [expr {max(0.25, ceil(max($x1 - $x0, $y1 - $y0) / 1000.0 * 20.0) / 20.0)}]
picture $::env(PICTURE_ZOOM_OUT) -resolution $resolution -area [list $x0 $y0 $x1 $y1]
