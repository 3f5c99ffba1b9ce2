# Flow settings of the compact derivative, read after flow/settings.tcl.

# The slot of 3,330 x 1,189 um, trimmed to whole sites and rows inside the released margins
# (specification, Compact derivative).
set settings::core {10.120 10.880 3319.820 1177.760}
set settings::utilisation 0.69

# Each channel carries the wires that cross it: 51 between two line buffers and 47 between two
# column sums, at 1.63 usable wires per um and two halos of 10 um.
set settings::line_channel 52.0
set settings::column_channel 50.0

# Synthesis gives the constant bits of the products' registers one tie cell, which placement put
# 2.4 mm west of them, over the slew limit (run r29); each load gets a tie of its own.
set settings::tie_separation 2.0

# The products of the statistics front end are left to the placer, which forms them beside the
# column-sum unit on its own; a region for them made the first global route far worse (run r28).
set settings::products_region 0

# The spine is 230 um high, and at the released density the logic crowded met1 and met3 at the
# west end of the gap. It is spread thinner, and global placement swells cells where routes
# crowd (run r28).
set settings::place_density 0.45
set settings::place_routability 1

# repair on the routed database, which leaves some slack for sign-off's extraction and mends slew
# and capacitance where the routes came out longer than their estimate (run r34)
set settings::repair_setup_margin 0.1
set settings::repair_electrical 1

# Hold is repaired to 0.08 ns, which left 0.09 ns at the fast corner on extracted wires and 240
# fewer hold buffers than 0.15 ns (run r33).
set settings::hold_margin 0.08

# A new base layout, with the next base's spare clusters (specification, Spare cells).
set settings::spares 1
set settings::spare_extra_cells {
    and     sky130_fd_sc_hd__and2_1
    or      sky130_fd_sc_hd__or2_1
    buf_8   sky130_fd_sc_hd__buf_8
}
set settings::spare_dense {u_correct.*_s18* u_correct.*_s19*}
# The next base's 78 clusters, which the registers' places in release 1.5 called for, stay when
# the registers move (run r34).
set settings::spare_clusters 78
# A spare BUF_4 tapped into the worst path of stage 18 or 19 at the clusters' reach cost up to
# 1.23 ns of setup (run r32), so those stages keep 1.25 ns.
set settings::spare_reserve 1.25

# routed layouts extracted by OpenROAD's extractor, as sign-off extracts them
set settings::extraction openrcx
set settings::cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# The gate of each line-buffer port clock stands at its macro's clock pin, with its
# previous-select register and enable (specification, Gated line-buffer port clocks).
set settings::sram_gates_at_pins 1

# The router closed a loop of one net round a met3 hole of 0.105 um2, under m3.7's 0.2 um2, which
# only sign-off's rule deck saw (run r37).
set settings::mend_metal_holes 1
