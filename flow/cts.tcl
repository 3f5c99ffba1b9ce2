source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_db $build/place.odb
setup_design
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every switching port gets a buffer of its own, so that the chip sees one known load and drive.
buffer_ports -inputs -outputs

# SRAM clock pins
# Left on the tree, the SRAMs get a tree of their own and are clocked some 2.5 ns before the
# registers. A clock buffer at each clock pin makes the tree builder treat the macro like a gated
# branch and balance it against the registers.
set sram_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set box [[$inst findITerm $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend sram_buffers [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
            -load_pins [get_pins [$inst getName]/$pin] -location [list $x $y] \
            -buffer_name sram_clock -net_name sram_clock]
    }
}
detailed_placement
estimate_parasitics -placement

# clock gates at the centre of their registers
# Global placement puts a gate by its enable logic, which left some 600 to 970 um from the
# registers that it clocks, and the tree then runs that far on a gated net (run r33).
if {$settings::clock_gates_at_sinks} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {$count == 0} continue
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {round($x / $count - $width / 2.0)}] [expr {round($y / $count - $height / 2.0)}]
        incr moved
    }
    detailed_placement
    estimate_parasitics -placement
    puts "cts: $moved clock gates moved to the centre of their registers"
}

# trees
# Skew is bounded at 150 ps in the released products (settings::clock_max_skew), less than half of
# the setup uncertainty of pix_clk and half of the port window. Built for timing, the tree of pix_clk
# came out 2 ns later at the slow corner (6.3 ns against 4.3) and with more skew, so it is built for
# skew alone.
set tree_options {}
if {$settings::clock_slew_aim > 0.0} {
    set_max_transition -clock_path $settings::clock_slew_aim [all_clocks]
}
if {$settings::clock_cluster_size > 0} {
    lappend tree_options -sink_clustering_size $settings::clock_cluster_size
}
if {$settings::clock_cluster_diameter > 0.0} {
    lappend tree_options -sink_clustering_max_diameter $settings::clock_cluster_diameter
}
clock_tree_synthesis -no_timing -max_skew $settings::clock_max_skew -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} {*}$tree_options
report_cts
set_dont_touch $sram_buffers

# A clock with few registers can be left without a tree, and its port then drives them all.
foreach port {pix_clk reg_clk} {
    set net [[$block findBTerm $port] getNet]
    if {[llength [$net getITerms]] > 1} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets $port] \
            -buffer_name ${port}_root -net_name ${port}_root
        puts "cts: $port had no tree, a root buffer is added"
    }
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "setup and hold at the tree"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup at the slow corner and hold at the fast one, both loaded
repair_timing -setup

# power recovered on paths with slack, the tree as built
# The clock gates and the stages where spare clusters stand dense keep their sizes.
if {$settings::recover_power > 0} {
    set exempt [concat [dense_stage_cells] [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]]
    puts "cts: [llength $exempt] cells of the dense stages and clock gates keep their sizes"
    set_dont_touch $exempt
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
        }
    }
    repair_timing -recover_power $settings::recover_power -setup_margin $settings::recover_setup_margin
    unset_dont_touch $exempt
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
}

# Hold is repaired to settings::hold_margin, 0.15 ns in the released products, which left none
# missed at the fast corner on extracted wires.
repair_timing -hold -hold_margin $settings::hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "setup and hold after repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
if {$settings::spares} {
    hold_spare_flops
}

write_db $build/cts.odb
write_def $build/cts.def
