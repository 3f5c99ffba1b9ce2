# Flow settings of a speed grade or a derivative, given as FLOW_SETTINGS, which sets only what
# differs from the 85 MHz products (settings::core, the outline of a given core).
namespace eval settings {
    # slack that the repair stage on the routed database aims for
    variable repair_setup_margin 0.0
    variable repair_hold_margin 0.0
    # whether the repair stage on the routed database also mends slew and capacitance
    variable repair_electrical 0
    # nets around metal holes under the rules' least area routed again at the end of repair
    variable mend_metal_holes 0
    # hold slack that repair aims for after the trees and on global routes
    variable hold_margin 0.15

    # the extractor of routed layouts (router or openrcx) and, for openrcx, each cut layer's
    # resistance in ohms
    variable extraction router
    variable cut_resistances {}

    # spare cell clusters, their pitch and the furthest a register may lie from a cluster's centre
    variable spares 0
    variable spare_pitch 200.0
    variable spare_reach 150.0

    # cells that every spare cluster holds beyond the base set, as role and master pairs, and
    # registers (name patterns) around which clusters stand at half the pitch
    variable spare_extra_cells {}
    variable spare_dense {}
    # the number of clusters that the layout must carry at least, 0 for those that the reach needs
    variable spare_clusters 0
    # setup slack that the stages of spare_dense keep for a spare tapped in there
    variable spare_reserve 0.0

    # the utilisation that sizes the core, and the channels between two line buffers and between
    # two column sums
    variable utilisation 0.45
    # the distance from each load to a tie cell of its own, 0 to leave the ties as synthesis gave
    # them
    variable tie_separation 0.0

    # the target density of global placement, and whether it swells cells where routes crowd
    variable place_density 0.6
    variable place_routability 0
    variable line_channel 60.0
    variable column_channel 60.0

    # nets that global placement weights for their switching power (a file of their names, empty
    # for none) and their weight
    variable power_nets ""
    variable power_net_weight 1

    # the share of paths with slack whose cells are downsized for power once the trees are built (0
    # for none), and the setup slack that they keep; the stages of spare_dense and the clock gates
    # keep their sizes
    variable recover_power 0
    variable recover_setup_margin 0.0

    # clock trees: the skew that bounds them, clock gates moved to the centre of their registers
    # before the trees are built, the slew that the leaves aim at (0 for the libraries' own), and
    # the sinks and span of a leaf cluster (0 for the tree builder's own)
    variable clock_max_skew 0.15
    variable clock_gates_at_sinks 0
    variable clock_slew_aim 0.0
    variable clock_cluster_size 0
    variable clock_cluster_diameter 0.0

    # clock gates whose gated clock reaches an SRAM clock pin placed at that pin after global
    # placement, with the register that the gate also clocks and the cell that forms its enable
    variable sram_gates_at_pins 0
}

if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
