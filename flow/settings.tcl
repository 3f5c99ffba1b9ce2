# Flow settings. The values here are those of the 85 MHz products; a speed grade's own file,
# given as FLOW_SETTINGS, is read after them and may change them.
namespace eval settings {
    # setup slack that repair aims for beyond zero, at placement, after the tree and on global routes
    variable setup_margin 0.0
}

if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
