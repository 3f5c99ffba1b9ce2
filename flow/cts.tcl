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

# trees
# Skew is bounded at 150 ps, less than half of the setup uncertainty of pix_clk and half of the
# port window. Built for timing, the tree of pix_clk came out 2 ns later at the slow corner (6.3 ns
# against 4.3) and with more skew, so it is built for skew alone.
clock_tree_synthesis -no_timing -max_skew 0.15 -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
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
# Hold is repaired to 0.15 ns, which left none missed at the fast corner on extracted wires.
repair_timing -setup
repair_timing -hold -hold_margin 0.15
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
