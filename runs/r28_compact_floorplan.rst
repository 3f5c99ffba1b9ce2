Run 28: the compact derivative's floorplan
==========================================

The compact derivative ``pecten_pfc_compact`` was built from revision B's RTL in the 3,330 x 1,189 um slot, eight threads a step.
Synthesis gave 18,562 cells and 4,836 registers, and the floorplan a die of 3329.94 x 1188.64 um with 70.6% utilisation (cells, taps, scan flops and macros over the core), 69.3% with the synthesised cells alone.
Every floorplan idea was judged on the first placement by ``make compact-congestion``: a global route with the routing stage's layer settings (met1 and met2 at 0.30, met3 and met4 at 0.1), its overflow, and the nets that cross each channel, the gap and the spine against their tracks.
"met3" is the share of the spine's met3 tracks that the nets crossing it west of the gap take, at the worst of the cuts every 200 um and on average.
Slacks are the flow's, func at ss_100C_1v60.

Floorplans tried
----------------

All trials have the slot, the channels of 52 and 50 um and the macro rows of the specification; they differ in placement density and regions.

=== ============================================================ ======== ============ ========= ==========
no. settings                                                     overflow met3         setup,    setup,
                                                                                       placement global
                                                                                                 route
=== ============================================================ ======== ============ ========= ==========
1   released density 0.6, no region                              41       69%, 42%     +0.984    +0.601
2   as 1, products region and register block under its pins      1,412    75%, 49%     +0.750    +0.134
3   as 1, register block under its pins                          345      79%, 44%     +0.626    +0.292
4   as 3, density 0.45                                           50       63%, 47%     +0.563    +0.314
5   as 4, register block at the gap's foot                       175      74%, 49%     +0.924    -0.063
6   density 0.45, routability-driven, no region                  11       67%, 44%     +0.879    +0.590
7   as 6, channel keep-outs 20 um into the spine                 17       63%, 45%     n/a       +0.650
8   as 6, products region                                        183      70%, 53%     +0.838    +0.521
9   as 6, register block in the gap, inclusive region            39       60%, 49%     +0.982    +0.517
10  as 9, exclusive region                                       27       59%, 49%     +0.995    +0.592
11  as 10, spare clusters join the region                         13       58%, 48%     +0.997    +0.616
12  as 11, region in the gap's north rows only                   n/a      n/a          n/a       n/a
13  as 11, region released after global placement (built)        7        58%, 49%     +0.921    +0.479
=== ============================================================ ======== ============ ========= ==========

Overflow is in tracks at the end of the global route's 100 rounds; the capacity is about 980,000 tracks.
Routability-driven placement at density 0.6 gave trial 1's figures exactly, so it swelled no cell there.
Trial 7's placement slack was not kept, and trials 12 and 13 were judged at the routing stage (below); trial 13's global placement is trial 11's, and its legalisation and repair run without the region.

Products region (DR-29).
Trials 2 and 8 put the 1,806 cells that feed ``u_stats.enter_terms_s4`` and ``u_stats.leave_terms_s4`` (the products of the entering and leaving pixels with G, found by tracing back from those registers to the registers and macros that start the paths) into an inclusive region beside the column-sum unit, 626.6 x 247.6 um between the gap's west edge and the column-sum channel.
It made the first global route worse at both densities, 1,412 against 345 tracks and 183 against 11, and pushed the rest of the logic into the line-buffer part of the spine, where met3 use rose.
Without it, the placer puts those cells beside the column-sum unit by itself: after placement of trial 11, half of the 2,022 cells that now feed the two registers lie east of x = 2,664 um and nine in ten west of 2,808 um.
The region stays in ``compact/floorplan.tcl`` behind ``settings::products_region``, off.

Density.
At the released density of 0.6 the congestion lay at the west end of the gap, x = 1,918 to 2,132 um over the whole spine height, where the coefficient and correction units meet the products.
At 0.45 it spread along the spine (trial 4), and routability-driven placement took it from 50 to 11 tracks (trials 4 and 6, whose regions differ).

Register block (DR-28).
Without a region, the placer put the register block's configuration registers at x = 1,903 to 2,035 um, in the spine west of the gap, so the floorplan check that holds them in the gap failed.
Regions under the pins (trials 3 and 4) or at the gap's foot (trial 5) crowded the routes around them.
An inclusive region over the whole gap (trial 9) was not kept by global placement, and legalisation then moved registers up to 230 um into it, leaving them beyond the spare clusters' reach.
An exclusive region (trial 10) was kept, but the clusters placed for its registers were legalised out of it, 17 registers then lying 151 to 222 um from a cluster.
With the clusters that fall in a region joined to it (trial 11), every floorplan check passes, with the farthest register 119.5 um from a cluster centre.

Trial 11's floorplan was built, with the region released after global placement (trial 13, below).
The first global route's demand map of the layout as finally built (``runs/compact_congestion.png``, ``make runs/compact_congestion.png``) shows each gcell's fullest edge against its adjusted capacity, red at or over it, with the macros grey.

::

    north channel u_lb0-u_lb1 52 um       75 of    130 ( 57.7%)  met2 55/79 met4 20/51
    north channel u_lb1-u_lb2 52 um       65 of    130 ( 50.0%)  met2 53/79 met4 12/51
    north gap u_lb2-u_cs0 147 um         124 of    367 ( 33.8%)  met2 99/223 met4 25/144
    north channel u_cs0-u_cs1 50 um       49 of    125 ( 39.2%)  met2 38/76 met4 11/49
    south channel u_lb3-u_lb4 52 um       55 of    130 ( 42.3%)  met2 44/79 met4 11/51
    south channel u_lb4-u_lb5 52 um       47 of    130 ( 36.2%)  met2 37/79 met4 10/51
    south gap u_lb5-u_cs2 147 um         151 of    367 ( 41.1%)  met2 113/223 met4 38/144
    south channel u_cs2-u_cs3 50 um       46 of    125 ( 36.8%)  met2 38/76 met4 8/49
    met3 in the spine west of the gap: 60.7% of its tracks at most, 49.1% on average

These are the first placement of the layout as finally built, with the fixes of run r29 (a tie cell for each load), whose global route ended with 1 track of overflow at +0.695 ns; trial 13 as first built here gave 7 tracks.
The gap carries 124 and 151 nets where the plan counted 129 and 102 wires, within a third of its 367 adjusted tracks, and no channel is over 60%.

Routing
-------

Trial 11 routed clean, but the routing stage's global route, after the clock trees and their hold repair, ended with 226 tracks of overflow on 167 gcell edges, 136 of them on met1.
Most lay at x = 2,100 to 2,200 um, against the west edge of the register block's region: over the spine, on the nets of the configuration registers and of the buffers that repair added on them, and in the north strip's corner, on the register port's nets.
The port buffers, the repair buffers and the hold buffers join no region, so the exclusive region kept them out of the gap and they were legalised against its edge, away from the cells that they serve.
Trial 12 kept the region to the gap's north rows, and ended with 198 tracks and -0.130 ns at that global route against -0.136 ns.
Trial 13 releases every region once global placement has put the register block in the gap, so that the buffers added later can sit with their cells, and ended with 16 tracks; its register block's registers stay in the gap to the end, and it was built.

========================== ============ ============ ============
figure                     trial 6      trial 11     trial 13
========================== ============ ============ ============
setup after placement      +0.879       +0.997       +0.921
routing stage overflow     29           226          16
setup, global route        +0.126       -0.136       +0.305
setup, after its repair    +0.687       +0.495       +0.589
setup, routed              +0.717       +0.425       +0.576
hold, routed, ff_n40C      +0.118       +0.115       +0.117
router violations          0            0            0
register block in the gap  no           yes          yes
========================== ============ ============ ============

Trial 6 was built once without the register block's region, and trials 12 and 13 in a build folder of their own from the same sources; trial 13's figures are those that the derivative's own build gives (run r29).
What was not done: the routing stage's 16 tracks of overflow were not brought to zero before detailed routing, which ended clean.
