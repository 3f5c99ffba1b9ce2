# Flow settings of the 100 MHz grade, read after flow/settings.tcl.

# The outline and core of the released products, so that the grade fits their slot with the same
# pins (specification, Floorplan).
set settings::core {10.120 10.880 3455.520 1735.360}

# The reciprocal refinement (u_coef stages 13 and 14) ends routing with about 0.1 ns of setup
# slack in the flow's timing, so repair on the routed database aims for 0.25 ns.
set settings::repair_setup_margin 0.25

# Spare cell clusters for changes in metal only (specification, Spare cells).
set settings::spares 1

# Routed layouts are extracted as sign-off extracts them, by OpenROAD's extractor with the kit's cut
# resistances, since the router's own extraction put the flow's setup slack 0.14 to 0.31 ns below
# sign-off's (run r21).
set settings::extraction openrcx
set settings::cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
