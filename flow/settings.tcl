# Flow settings of a speed grade or a derivative, given as FLOW_SETTINGS, which sets only what
# differs from the 85 MHz products (settings::core, the outline of a given core).
namespace eval settings {
    # slack that the repair stage on the routed database aims for
    variable repair_setup_margin 0.0
    variable repair_hold_margin 0.0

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
}

if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
