# supply connections
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

# grid
# The block's grid ends on met4, whose straps are its supply pins. Met5 belongs to the chip,
# which lays its straps across these.
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# feed points
# The chip's met5 straps run east to west, each net every 180 um with VDD and VSS 90 um apart.
# Where one crosses a met4 strap of its net the chip feeds the block, and these points are
# written as power sources for the drop analysis.
set feed_pitch 180.0
set feed_offset {VDD 45.0 VSS 135.0}
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set sources [open $build/power_sources.toml w]
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y0 [expr {[$box yMin] / double($dbu)}]
            set y1 [expr {[$box yMax] / double($dbu)}]
            for {set y [dict get $feed_offset $net_name]} {$y < $die_top} {set y [expr {$y + $feed_pitch}]} {
                if {$y > $y0 && $y < $y1} {
                    lappend points [format {["met4", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    puts $sources "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "pdn: $net_name fed at [llength $points] points"
}
close $sources
