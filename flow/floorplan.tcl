source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_verilog $::env(NETLIST)
link_design pecten_pfc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 2.72
set site_width 0.46

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# macros by master
set line_buffers {}
set column_sums {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sky130_sram_2kbyte_1rw1r_32x512_8 { lappend line_buffers $inst }
        sky130_sram_1kbyte_1rw1r_32x256_8 { lappend column_sums $inst }
    }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set line_buffers [lsort -command $by_name $line_buffers]
set column_sums [lsort -command $by_name $column_sums]
if {[llength $line_buffers] != 6 || [llength $column_sums] != 4} {
    error "expected six line-buffer and four column-sum macros, found [llength $line_buffers] and [llength $column_sums]"
}
set line_master [[lindex $line_buffers 0] getMaster]
set column_master [[lindex $column_sums 0] getMaster]
set line_width [um [$line_master getWidth]]
set line_height [um [$line_master getHeight]]
set column_width [um [$column_master getWidth]]
set column_height [um [$column_master getHeight]]

# measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilisation $settings::utilisation
set core_target [expr {($cell_area + $macro_area) / $utilisation}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core for %.0f%% %.0f um2" \
    $cell_area $macro_area [expr {100 * $utilisation}] $core_target]

# halos, channels and strips
# A halo of 10 um lets the ten control pins on a macro side leave on met3 and turn onto the
# vertical layers. A channel between two macros carries the 35 far-side pins of one (dout1, two
# address bits, clk1) and the 16 side pins of both, 51 wires on met2 and met4 (3.26 tracks per
# um, half of them usable): 31 um, which with both halos gives 51 um, rounded up to 60 um.
# A derivative in a smaller slot sizes each kind of channel to its own wires (settings).
# The far-side edges of the macro rows keep a strip of standard-cell rows to the core edge, since
# the read data pins drive at most 27.6 fF and need their buffers and registers within some 50 um.
# The strip carries the 35 far-side wires of a macro along met3 (0.68 um pitch, half usable),
# which takes 48 um.
set halo 10.0
set line_channel $settings::line_channel
set column_channel $settings::column_channel
set strip 48.0
set margin 10.0

# core about twice as wide as high, for the utilisation
set core_height [expr {round(sqrt($core_target / 2.0) / $row_height) * $row_height}]
set line_group [expr {3 * $line_width + 2 * $line_channel}]
set column_group [expr {2 * $column_width + $column_channel}]
set core_width [expr {max($core_target / $core_height, $line_group + $column_group + $line_channel)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
# A speed grade keeps the outline of the released products, given as settings::core.
if {[info exists settings::core]} {
    lassign $settings::core core_x0 core_y0 core_x1 core_y1
    set core_width [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]
    puts [format "floorplan: the core of the settings, %.0f um2" [expr {$core_width * $core_height}]]
}
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site unithd
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_x1 $die_y1 $core_width $core_height $core_x0 $core_y0]

# The far-side edge of each SRAM (its top in R0) lies 0.8 um above a multiple of 6.9 um,
# where such macros routed cleanly and 2.5 um above did not.
set edge_grid 6.9
set edge_offset 0.8
set north_top [expr {floor(($core_y1 - $strip - $edge_offset) / $edge_grid) * $edge_grid + $edge_offset}]
set south_bottom [expr {ceil(($core_y0 + $strip - $edge_offset) / $edge_grid) * $edge_grid + $edge_offset}]

# macros
# Line buffers take the western two thirds and column sums the eastern third, three and two to a
# row along the north and south edges, with a spine of logic between the rows. Each faces its
# port-0 edge (din0, dout0, and the control pins at its west end) to the spine.
proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

set macro_plan {}
foreach row {north south} group [list [lrange $line_buffers 0 2] [lrange $line_buffers 3 5]] {
    set x $core_x0
    foreach inst $group {
        set y [expr {$row eq "north" ? $north_top - $line_height : $south_bottom}]
        set orient [expr {$row eq "north" ? "R0" : "MX"}]
        place_sram $inst $x $y $orient
        lappend macro_plan [list [$inst getName] $x $y $orient]
        set x [expr {$x + $line_width + $line_channel}]
    }
}
foreach row {north south} group [list [lrange $column_sums 0 1] [lrange $column_sums 2 3]] {
    set x [expr {$core_x1 - $column_group}]
    foreach inst $group {
        set y [expr {$row eq "north" ? $north_top - $column_height : $south_bottom}]
        set orient [expr {$row eq "north" ? "R0" : "MX"}]
        place_sram $inst $x $y $orient
        lappend macro_plan [list [$inst getName] $x $y $orient]
        set x [expr {$x + $column_width + $column_channel}]
    }
}
set gap_x0 [expr {$core_x0 + $line_group}]
set gap_x1 [expr {$core_x1 - $column_group}]

# keep-outs
# Soft blockages over the channels keep the placer's logic out of them, so that the channel
# mouths stay free for the far-side wires. Repair buffers may still go there.
set keepouts {}
foreach row [list [list [expr {$north_top - $line_height}] $north_top] \
                  [list $south_bottom [expr {$south_bottom + $line_height}]]] {
    lassign $row y0 y1
    for {set i 0} {$i < 2} {incr i} {
        set x0 [expr {$core_x0 + ($i + 1) * $line_width + $i * $line_channel}]
        lappend keepouts [list $x0 $y0 [expr {$x0 + $line_channel}] $y1]
    }
}
foreach row [list [list [expr {$north_top - $column_height}] $north_top] \
                  [list $south_bottom [expr {$south_bottom + $column_height}]]] {
    lassign $row y0 y1
    set x0 [expr {$core_x1 - $column_width - $column_channel}]
    lappend keepouts [list $x0 $y0 [expr {$x0 + $column_channel}] $y1]
}
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}

# taps, with rows cut around the macros and their halos
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

source [file join [file dirname [info script]] pdn.tcl]

# pins
# Pixels enter at mid-height on the west edge and leave on the east, the register port sits on
# the north edge above the gap between the macro groups, where the register block is placed,
# and scan and test pins on the south edge below that gap. Clocks and resets go beside their ports.
set mid_y [expr {($core_y0 + $core_y1) / 2.0}]
set pixel_in {pix_clk pix_rst_n s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready}
for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend pixel_in "s_axis_tdata\[$bit\]"
}
set pixel_out {m_axis_tvalid m_axis_tuser m_axis_tlast}
for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend pixel_out "m_axis_tdata\[$bit\]"
}
set register_port {reg_clk reg_rst_n reg_req reg_write reg_ack}
foreach {name width} {reg_addr 8 reg_wdata 16 reg_rdata 16} {
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend register_port "$name\[$bit\]"
    }
}
set test_port {scan_en test_mode}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend test_port "scan_in\[$bit\]" "scan_out\[$bit\]"
}

set pin_span 100.0
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$mid_y - $pin_span}] [expr {$mid_y + $pin_span}]] \
    -pin_names $pixel_in
set_io_pin_constraint -group -order -pin_names $pixel_in
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$mid_y - $pin_span}] [expr {$mid_y + $pin_span}]] \
    -pin_names $pixel_out
set_io_pin_constraint -group -order -pin_names $pixel_out
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$gap_x0 + $halo}] [expr {$gap_x1 - $halo}]] \
    -pin_names $register_port
set_io_pin_constraint -group -order -pin_names $register_port
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$gap_x0 + $halo}] [expr {$gap_x1 - $halo}]] \
    -pin_names $test_port
set_io_pin_constraint -group -order -pin_names $test_port
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 100 -min_distance 2

# scan flops, before the constraints are read so that they name the new cells
scan_replace
setup_design

# placement regions of a derivative (FLOORPLAN_EXTRA), which adds each to plan_regions
set plan_regions {}
if {[info exists ::env(FLOORPLAN_EXTRA)] && $::env(FLOORPLAN_EXTRA) ne ""} {
    source $::env(FLOORPLAN_EXTRA)
}

# plan, for the checks
proc json_list {values} {
    return "\[[join $values {, }]\]"
}

proc json_numbers {values} {
    return [json_list [lmap value $values {format %.3f $value}]]
}

set tech [ord::get_db_tech]
set layers [lmap level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
    format {"%s"} [[$tech findRoutingLayer $level] getName]
}]
set macro_rows [lmap entry $macro_plan {
    lassign $entry name x y orient
    format {{"name": "%s", "x": %.3f, "y": %.3f, "orient": "%s"}} $name $x $y $orient
}]
set plan [open $build/floorplan.json w]
puts $plan "\{"
puts $plan [format {  "utilisation": %.3f, "cell_area": %.1f, "macro_area": %.1f,} $utilisation $cell_area $macro_area]
puts $plan "  \"core\": [json_numbers [list $core_x0 $core_y0 $core_x1 $core_y1]],"
puts $plan "  \"die\": [json_numbers [list 0 0 $die_x1 $die_y1]],"
if {$line_channel == $column_channel} {
    puts $plan [format {  "halo": %.1f, "channel": %.1f, "strip": %.1f,} $halo $line_channel $strip]
} else {
    puts $plan [format {  "halo": %.1f, "line_channel": %.1f, "column_channel": %.1f, "strip": %.1f,} \
        $halo $line_channel $column_channel $strip]
}
puts $plan "  \"gap\": [json_numbers [list $gap_x0 $gap_x1]],"
puts $plan "  \"routing_layers\": [json_list $layers],"
puts $plan "  \"keepouts\": [json_list [lmap box $keepouts {json_numbers $box}]],"
if {[llength $plan_regions]} {
    puts $plan "  \"regions\": [json_list $plan_regions],"
}
puts $plan "  \"macros\": [json_list $macro_rows]"
puts $plan "\}"
close $plan

report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
