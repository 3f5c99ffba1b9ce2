========================
Pecten-PFC release notes
========================

Release 1.7
===========

Release 1.7 meets the compact derivative's power goal with a clock gate on each of its twelve line-buffer SRAM port clocks.
Its layout is rebuilt by the whole flow and replaces release 1.6's (DEF ``b6fa2659``, still buildable at commit faab2c3, where a rebuild gave the same checksum in run r37).
Revisions A and B, the grade and revision C are not changed: the shared flow scripts gain settings whose defaults leave their layouts as they were, and ``make signoff`` rebuilds them with the DEF checksums of run r26.

The derivative draws 127.1 mW on the workload, against the goal of at most 135 mW and release 1.6's 144.5 mW, and 142.2 mW at the peak, against 158.6 mW (run r37).
Its sign-off verdict is SIGNOFF PASS, and ``signoff/pending`` is empty.
The five products are built by one ``make signoff`` from a fresh clone at commit c3096ec, not moved during the run (run r38), and ``signoff run --release`` is run on all five from the working checkout (run r39).
Later commits change documents and run records only.

Changes
-------

- ``compact/sram_gate.patch`` gives each line-buffer port clock a clock gate in the SRAM wrapper, with ``scan_en`` as its test enable, whose enable is the port's select OR a previous-select register on the gated clock, set by the pixel reset; the port is clocked at its accesses and at the edge after them, at which the macro registers its deselect. The column-sum ports keep their free clock.
- Each gate, its register and its enable's OR are placed at the macro's clock pin after global placement (``settings::sram_gates_at_pins``), and the clock report gives each SRAM clock pin's latency through its gate against its launch and capture registers (DR-37). The SRAM read report also gives hold at the macro inputs.
- The scan view counts logic whose only loads are enables of SRAM clock gates as unobserved and fails if such a gate clocks no scan flop; ``make compact-gate-faults`` runs the capture check with each gate's output and enable stuck (DR-38).
- The repair stage finds metal holes under the rules' least area, which the router's own check does not report, and routes the nets round them again (``settings::mend_metal_holes``, the derivative only).
- Every netlist run in Verilator reads the kit's flop primitives made nonblocking, and ``make compact-peak-netlist`` runs the peak stripe on the derivative's final netlist.
- The power breakdown splits each SRAM's Liberty power by its port clocks' edges.

What ships
----------

Revisions A and B ship the views of release 1.1, the grade those of release 1.3 and revision C those of release 1.4.
The derivative's views are built into ``build/pecten_pfc_compact/handoff/pecten_pfc_compact`` and checked against its layout.

Verdicts
--------

================================= ============ ============ ============ ============ ============
check                             revision A   revision B   grade        revision C   compact
================================= ============ ============ ============ ============ ============
whole sign-off run, make signoff  PASS (r38)   PASS (r38)   PASS (r38)   PASS (r38)   PASS (r38)
``signoff run --release``         PASS (r39)   PASS (r39)   PASS (r39)   PASS (r39)   PASS (r39)
power on the workload             139.5 mW     139.5 mW     160.6 mW     160.6 mW     127.1 mW
power at the peak                 147.0 mW     147.0 mW     not measured not measured 142.2 mW
setup func at ss_100C_1v60        +0.789 ns    +0.446 ns    +0.314 ns    +0.108 ns    +0.297 ns
hold at ff_n40C_1v95              +0.121 ns    +0.122 ns    +0.122 ns    +0.122 ns    +0.082 ns
DEF checksum                      ``fc417ff0`` ``6b3c6d1b`` ``48084b45`` ``1ace2c42`` ``14640ac4``
scan shift, capture, reset sims   pass         pass         pass         pass         pass, and
                                                                                      the gate
                                                                                      faults
clock report, SRAM read report    written      written      written      written      written
floorplan check on the final DEF  pass         pass         pass         pass         pass, with
                                                                                      the slot
views against the layout          pass         pass         pass         pass         pass
================================= ============ ============ ============ ============ ============

The peak of revisions A and B is revision B's, measured on its ECO layout (run r34).

Open
----

- The derivative's routing stage ends its global route with 75 tracks of overflow, the worst and the median of three builds, on edges that all have free tracks; detailed routing clears them (DR-39).
- The port gates' saving rests on the SRAM Liberty, which charges a deselected edge like a selected one, and a gate's enable stuck at 1 is observed by no test.
- The open points of release 1.4 stand.

Release 1.6
===========

Release 1.6 cuts the compact derivative's power and gives it a peak figure for the chip's supply plan.
Its layout is rebuilt by the whole flow with the slope hold in its RTL and its own power settings, and replaces release 1.5's (DEF ``ddcc94a0``, still buildable at commit 4b67819).
Revisions A and B, the grade and revision C are not changed: the shared flow scripts gain settings whose defaults leave their layouts as they were, and ``make signoff`` rebuilds them with the DEF checksums of run r26.

The goal of at most 135 mW on the workload is not met: the derivative draws 144.5 mW there, 6.3 mW less than release 1.5's 151.2 mW, and 158.6 mW at the peak, against 160.0 mW.
The goal stands open in ``signoff/pending`` with its cause, and the derivative's sign-off verdict is SIGNOFF OPEN; every other check passes.
The five products are built by one ``make signoff`` from a fresh clone at commit faab2c3, not moved during the run (run r35), and ``signoff run --release`` is run on all five from the working checkout (run r36).
Later commits change documents and run records only.

Changes
-------

- The locked limits give the derivative's power a goal of 135 mW and name its measure: the func mode, the tt_025C_1v80 corner and the run ``test=workload`` (design review DR-33).
- ``compact/slope_hold.patch`` holds the slope path's 630 registers through seven clock gates of their own for pixels that fail the brightness or variance test or lie on the border, and carries the hold to the qualify decision (DR-30). BRIGHT_THR and ``CTRL.BYPASS`` are now also read in cycle 9. ``make compact-slope-hold-compare`` checks the patched RTL against revision B's with threshold writes in flight.
- A peak stripe (``tests/peak_tb.sv``, ``scripts/peak_scene.py``) of a bright, textured scene, and ``make compact-power``, which simulates the final netlist on the workload and the stripe and reads the activity into the flow's power report (DR-31, DR-32).
- ``scripts/power_breakdown.py`` splits a power table by unit, by the flow's additions and by drive strength; ``make compact-power-signoff`` splits sign-off's own table (DR-36).
- The derivative repairs hold to 0.08 ns, keeps 1.25 ns of setup slack in stages 18 and 19 of the correction unit for a spare tapped in there (DR-35), mends slew and capacitance in its repair stage on the routed database, and keeps the next base's 78 spare clusters when its registers move.
- Power recovery after the tree, clock gates at their registers' centre, tree settings and net weights for switching power are settings of the flow that the derivative leaves off, since each was measured worse (run r33, DR-34).
- ``make signoff``'s derivative lane also runs the RTL comparison, the peak stripe, the dense-stage report and both power breakdowns, and CI runs the derivative's bench, coverage and mutants, the RTL comparison and the peak stripe.

What ships
----------

Revisions A and B ship the views of release 1.1, the grade those of release 1.3 and revision C those of release 1.4.
The derivative's views are built into ``build/pecten_pfc_compact/handoff/pecten_pfc_compact`` and checked against its layout.

Verdicts
--------

================================= ============ ============ ============ ============ ============
check                             revision A   revision B   grade        revision C   compact
================================= ============ ============ ============ ============ ============
whole sign-off run, make signoff  PASS (r35)   PASS (r35)   PASS (r35)   PASS (r35)   OPEN (r35),
                                                                                      power goal
``signoff run --release``         PASS (r36)   PASS (r36)   PASS (r36)   PASS (r36)   FAIL (r36),
                                                                                      power goal
power on the workload             139.5 mW     139.5 mW     160.6 mW     160.6 mW     144.5 mW
power at the peak                 147.0 mW     147.0 mW     not measured not measured 158.6 mW
setup func at ss_100C_1v60        +0.789 ns    +0.446 ns    +0.314 ns    +0.108 ns    +0.374 ns
hold at ff_n40C_1v95              +0.121 ns    +0.122 ns    +0.122 ns    +0.122 ns    +0.079 ns
DEF checksum                      ``fc417ff0`` ``6b3c6d1b`` ``48084b45`` ``1ace2c42`` ``b6fa2659``
scan shift, capture, reset sims   pass         pass         pass         pass         pass
clock report, SRAM read report    written      written      written      written      written
floorplan check on the final DEF  pass         pass         pass         pass         pass, with
                                                                                      the slot
views against the layout          pass         pass         pass         pass         pass
================================= ============ ============ ============ ============ ============

The peak of revisions A and B is revision B's, measured on its ECO layout (run r34).

Open
----

- The derivative's power goal: 144.5 mW on the workload against at most 135 mW, listed in ``signoff/pending``. The SRAMs take 91.4 mW of every figure, and the levers that the layout and the RTL allow gave 6.7 mW against the 16.2 mW asked.
- The derivative's routing stage ends its global route with 24 tracks of overflow, above release 1.5's 16, on edges that all have free tracks; detailed routing clears them.
- The open points of release 1.4 stand.

Release 1.5
===========

Release 1.5 adds the compact derivative ``pecten_pfc_compact``, revision B's function at 85 MHz as a hard macro of its own for a slot of 3,330 x 1,189 um, 35% smaller than the released outline.
It is built by the whole flow from a copy of revision B's RTL under the 85 MHz constraints, with the floorplan, placement settings, spare cells and checks that the specification derives (Compact derivative).
Revisions A and B, the grade and revision C are not changed: their flow scripts gain settings whose defaults leave their layouts as they were, and ``make signoff`` rebuilds them with the DEF checksums of run r26.

The five products are built by one ``make signoff`` from a fresh clone at commit 4b67819, not moved during the run (run r30), and ``signoff run --release`` is run on all five from the working checkout (run r31).
Every part of the ``make signoff`` run passed, the four released products came out with the DEF checksums of run r26, and all five give SIGNOFF PASS: the derivative is signed off.
Later commits change documents and run records only.

Changes
-------

- The derivative's design file, flow settings and floorplan additions are in ``compact/``, its sign-off configuration in ``signoff/pecten_pfc_compact.toml`` with the locked limits (the die at most 3,960,000 um2), and it builds in ``build/pecten_pfc_compact``.
- Its floorplan keeps the released arrangement in a die of 3329.94 x 1188.64 um: channels of 52 um between line buffers and 50 um between column sums, sized from the wires that cross them, a gap of 146.84 um between the groups for the register port and both far sides, and a spine of 229.5 um (design review DR-27).
- The register port's pins lie over the gap, and global placement holds the register block in the gap's rows and at its foot by a region, released afterwards so that later buffers sit with their cells (DR-28).
- The statistics front end's products are formed beside the column-sum unit by the placer; a region to hold them there made the first global route worse and is left out (DR-29). Global placement runs at a density of 0.45, routability-driven.
- Each load of a tie cell gets a tie of its own in the derivative, and no scan chain ends on a synchroniser's middle stage; both were sign-off failures of its first build (run r29).
- The derivative carries the next base's spare clusters: an AND2, an OR2 and a BUF_8 beside each BUF_4, and clusters at half the pitch over stages 18 and 19 of the correction unit, 78 clusters and 1,248 cells.
- ``make congestion`` globally routes a placed stage and counts the nets that cross each channel, the gap and the spine against their tracks, with a map.
- The floorplan check holds the derivative to its slot, its utilisation, the next base's clusters and the register block in the gap, and checks every product's pin order and spacing.
- ``make signoff`` runs in three lanes side by side, and CI in three lanes with the derivative's flow through placement, its early sign-off run, its floorplan check and its equivalence.

What ships
----------

Revisions A and B ship the views of release 1.1, the grade those of release 1.3 and revision C those of release 1.4.
The derivative's views are built into ``build/pecten_pfc_compact/handoff/pecten_pfc_compact`` and checked against its layout.

Verdicts
--------

================================= ============ ============ ============ ============ ============
check                             revision A   revision B   grade        revision C   compact
================================= ============ ============ ============ ============ ============
whole sign-off run, make signoff  PASS (r30)   PASS (r30)   PASS (r30)   PASS (r30)   PASS (r30)
``signoff run --release``         PASS (r31)   PASS (r31)   PASS (r31)   PASS (r31)   PASS (r31)
setup func at ss_100C_1v60        +0.789 ns    +0.446 ns    +0.314 ns    +0.108 ns    +0.661 ns
hold at ff_n40C_1v95              +0.121 ns    +0.122 ns    +0.122 ns    +0.122 ns    +0.129 ns
DEF checksum                      ``fc417ff0`` ``6b3c6d1b`` ``48084b45`` ``1ace2c42`` ``ddcc94a0``
scan shift, capture, reset sims   pass         pass         pass         pass         pass
clock report, SRAM read report    written      written      written      written      written
floorplan check on the final DEF  pass         pass         pass         pass         pass, with
                                                                                      the slot
views against the layout          pass         pass         pass         pass         pass
pins                              n/a          as A         as A         as the grade pin map, order
                                                                                      and spacing
================================= ============ ============ ============ ============ ============

The derivative compared with revision B
---------------------------------------

The specification's table (Compact derivative, Compared with revision B) gives die area, utilisation, cells, wire length by layer, global-route overflow, setup and hold, power and IR drop, each with its run.
In short: 35% less die area (3,958,100 against 6,051,840 um2), 69% utilisation at the floorplan against 45%, 24% more wire, 16 tracks of global-route overflow at the routing stage against none, +0.661 against +0.446 ns of setup, and 151.2 against 139.5 mW.

Open items
----------

- ``signoff/pending`` is empty; no limit was found to misstate the requirements.
- The derivative's routing stage starts detailed routing from a global route with 16 tracks of overflow, which detailed routing clears (run r28).
- The derivative's products region (DR-29) is not set, since the placer forms the products beside the column-sum unit and the region made global routing worse (run r28).
- The open items of release 1.4 stand: revision C's slack of 0.108 ns and the equivalence script's failure by no answer on a wrong map.

Release 1.4
===========

Release 1.4 closes revision C of the 100 MHz grade in metal only, on the grade's routed database as released in 1.3, whose base layers stay frozen.
Revisions A and B and the grade are not changed: ``make signoff`` rebuilds them with release 1.3's figures and DEF checksums.

The four products are built by one ``make signoff`` from a fresh clone at commit 00e3d6f, not moved during the run (run r26), and ``signoff run --release`` is run on all four from the working checkout (run r27).
Every part of the ``make signoff`` run passed, and all four products give SIGNOFF PASS in both runs: revision C is signed off.
Later commits change documents and run records, the line that ``make revc-equiv-wrong-map`` looks for in the equivalence script's output, and a check of ``scripts/map_registers.py`` against a map that names a flop or register twice; none of them changes a layout, netlist or view.

Changes
-------

- Revision C's registers: the stage 19 register that held the whole qualify test holds the common tests alone (``common_s19``), and two one-bit registers hold each channel's chroma test (``red_departs_s19``, ``blue_departs_s19``), low where the channel departs, as the grade's netlist has the tests.
  They load on every pix_clk edge without a clock gate, which is exact at the ports since stage 20 loads only under ``valid[19]`` (design review DR-23).
  The RTL patch is ``eco/revc_common_rtl.patch``; the bench patch and its four worked examples are unchanged.
- Revision C's ECO takes 13 spares and routes 27 nets: each chroma register is a spare flop on its ungated leaf with D straight from the tested net, each select a NOR2 and an inverter driving the grade's own select branches or a spare buf_4 (one, in cluster 85), and the qualify flop's gate takes the common tests' net in place of the tests (DR-24, DR-25).
- The ECO's circuit is chosen by timing before routing (``make revc-trial``): each candidate is made on the grade's routed database and timed with its nets estimated from the placed pins, scaled by the extracted-to-estimated ratio of release 1.3's routed change, and sign-off's extraction on the rest (DR-25).
- ``REVC_STRUCTURE`` in the Makefile picks revision C's RTL patch and the ECO plan's register structure, and so its map, together (DR-26).
- The equivalence script takes an ECO's map as a register correspondence (``--map``), and ``make revc-equiv-wrong-map`` sees it fail on a netlist whose two chroma flops have their inputs swapped.
- The change's bound on rerouted nets is 27, and ``signoff/pending`` is empty.

Revision C's three attempts
---------------------------

All three are metal-only changes on the same base; figures are func at ss_100C_1v60.

=============================== ======================== ========================= ==========================
figure                          attempt 1 (release 1.3)  attempt 2                 attempt 3 (kept)
=============================== ======================== ========================= ==========================
registers                       ``qualify_red_s19`` and  ``qualify_s19`` and the   ``common_s19`` and the
                                ``qualify_blue_s19``     two chroma registers      two chroma registers
blue's flop                     spare flop with a hold   spare flop on its         spare flop on its
                                mux and NOR2             ungated leaf, no gate     ungated leaf, no gate
how chosen                      rule of thumb of levels  timing of 8 candidates    timing of 8 candidates
                                and wire                 before routing            before routing
routed                          yes (run r22)            no: no-go before routing  yes (run r25)
worst setup                     -0.939 ns (sign-off)     -0.045 ns (trial)         +0.108 ns (sign-off)
new flops' D                    -0.939 ns (blue)         +0.058 ns (red, trial)    +0.106 ns (red), +0.332 ns (blue)
setup endpoints failing         2                        1, the qualify flop       0
                                                         (trial)
pins over slew or capacitance   21 and 1                 0 (trial)                 0
spares, nets rerouted           13, 31                   13, 26 (planned)          13, 27
equivalence script              no answer                not run                   pass, with the map
=============================== ======================== ========================= ==========================

Attempt 2 kept the qualify register's function and tapped the chroma nets beside it; the taps slowed the qualify flop's D by 0.49 ns, and its new flops' D slack was not clearly positive, so it was dropped before routing.
Attempt 3 moved the tests off the qualify flop, which then holds the common tests alone, and is kept.

What ships
----------

Revisions A and B ship the views of release 1.1, and the grade those of release 1.3.
Revision C's views are rebuilt into ``build/pecten_pfc_100mhz_revc/handoff/pecten_pfc_100mhz_revc``, the same 20 files, checked against its layout, and it ships signed off.

Verdicts
--------

========================================== ================== ================== ================== ==================
check                                      revision A         revision B         100 MHz grade      revision C
========================================== ================== ================== ================== ==================
whole sign-off run, ``make signoff``       SIGNOFF PASS (r26) SIGNOFF PASS (r26) SIGNOFF PASS (r26) SIGNOFF PASS (r26)
``signoff run --release``                  SIGNOFF PASS (r27) SIGNOFF PASS (r27) SIGNOFF PASS (r27) SIGNOFF PASS (r27)
setup func at ss_100C_1v60                 +0.789 ns          +0.446 ns          +0.314 ns          +0.108 ns
equivalence script of the ECO layout       n/a                pass               n/a                pass, with the map
the same on a swapped netlist              n/a                n/a                n/a                fails, as it must
go or no-go table before routing           n/a                n/a                n/a                go (candidate
                                                                                                    common-0)
metal-only wiring check                    n/a                n/a                n/a                pass
scan view, SCE check and shift             pass               pass               pass               pass
capture check                              pass               pass               pass               pass, by the map
four-state reset simulation                pass               pass               pass               pass
clock report                               written            written            written            written
floorplan check on the routed DEF          pass               pass               pass               pass
SRAM read report                           written            written            written            written
views against the layout                   pass               pass               pass               pass
outline and pins against revision A        n/a                pass               pass               pass (the grade's)
========================================== ================== ================== ================== ==================

Open items
----------

- Revision C's setup slack is 0.108 ns, limited by a 63 um tap on a nor2_1 and by the ungated leaf of the spare flop; the specification gives what the grade's next base layout would change for such a change, which is not built.
- Given a wrong map on the right netlist, the equivalence script fails because the checker gives no answer, not by a verdict of not equivalent.
- The open items of release 1.2 stand for the 85 MHz products and the grade.

Release 1.3
===========

Release 1.3 gives the 100 MHz grade spare cells in its base layout and freezes its base layers, and makes its first change, revision C, from those spares in metal only.
Revisions A and B at 85 MHz are unchanged, and ``make signoff`` rebuilds both with release 1.1's figures and layouts.

The four products are built by one ``make signoff`` from a fresh clone (run r23), started at commit fe5ee13 and brought to ce279e4 while revision A's parts ran, and ``signoff run --release`` is run on all four (run r24).
The grade gives SIGNOFF PASS.
Revision C misses 10 ns and the slew limit in metal only, so its sign-off is SIGNOFF OPEN with the misses in ``signoff/pending``, its release run fails on them, and it is not signed off.

Changes
-------

- A flow stage creates spare cell clusters in the grade after global placement (``flow/spares.tcl``): 86 clusters of 13 cells, in rows over the logic spine with odd rows set off by half a column, and further clusters where registers lie outside it (design review DR-18).
  Spare flops are stitched into the seven pix_clk chains and put on their ungated leaf by the tree, and get dont_touch after it; spare gates get it at creation (DR-19).
  Every spare keeps its master, place and orientation from placement to the end of the flow, and the floorplan check fails where a register lies more than 150 um from a cluster.
- The grade's synthesis now reads every constraint file: since release 1.2 it had been run with no pixel clock, because its layout constraints source the project's from a folder that synthesis was not given (run r20).
  Every synthesis step now fails on a constraint file that it could not run.
- The grade's routed layouts are extracted as sign-off extracts them, by OpenROAD's extractor with the kit's cut resistances, read before the constraints (run r21).
  Its flow timing now agrees with sign-off's, and its repair stage's 0.25 ns margin is sign-off's; the grade as built needs no repair.
- Revision C: each channel is blended only where its own chroma test holds, and REVISION reads 0x000C.
  Its model and bench change (``eco/revc_tb.patch``, with the specification's four worked examples checked as typed) landed before its RTL patch (``eco/revc_rtl.patch``) and its ECO (DR-22).
- Revision C's ECO (``make revc-eco``) plans the change on the grade's routed netlist, takes 13 spares, routes 31 nets in a session that holds every other net as special wiring, and splices their wiring into the grade's DEF (DR-20, DR-21).
  Its map of the flops it took serves the scan view, shift and capture checks.
- New checks and reports: the metal-only wiring check (``make revc-metal-only``), spare flops and an ECO's map in the capture check, spare clusters in the floorplan check, and the path-by-path comparison of the flow's timing with sign-off's (``make grade-path-compare``).
- CI runs revision C's design, bench, coverage and mutants and its STATUS test at 10 ns.

How the grade's figures moved
-----------------------------

======================================== ==================== ====================
figure                                   release 1.2 (r18)    release 1.3 (r23)
======================================== ==================== ====================
setup, func at ss_100C_1v60              +0.387 ns            +0.314 ns
setup, shift and capture                 +2.550 ns            +3.355 ns
hold, every mode                         +0.126 ns            +0.122 ns
cells at synthesis                       14,972               19,634
cell area in the layout                  317,881 um2          301,657 um2
spare cells                              none                 1,118 in 86 clusters
repair stage on the routed layout        1 added, 93 resized  none needed
scan chains on pix_clk                   683 or 684 flops     695 or 696 flops
SRAM read at ss (estimate)               +2.502 ns of 5.0 ns  +2.420 ns of 5.0 ns
power (estimate)                         162.9 mW             160.6 mW
static IR drop (estimate)                0.30%                0.29%
======================================== ==================== ====================

Setup fell by 0.073 ns although synthesis now maps for 10 ns, because the repair stage of release 1.2 aimed for 0.25 ns on the router's extraction, which read 0.19 ns below sign-off's, and so repaired beyond its margin; the grade as built now meets the margin without repair.
Cell area fell by 5% since placement no longer rebuilds and buffers logic that synthesis had mapped for area, and the spares add 7,300 um2.

What ships
----------

Revisions A and B ship the views of release 1.1.
The grade's views are rebuilt into ``build/pecten_pfc_100mhz/handoff/pecten_pfc_100mhz``, and revision C's into ``build/pecten_pfc_100mhz_revc/handoff/pecten_pfc_100mhz_revc``, the same 20 files each, checked against their layouts.
Revision C ships as not signed off, for the open items below.
The integration notes give what tells the four products apart.

Verdicts
--------

========================================== ================== ================== ================== ==================
check                                      revision A         revision B         100 MHz grade      revision C
========================================== ================== ================== ================== ==================
whole sign-off run, ``make signoff``       SIGNOFF PASS (r23) SIGNOFF PASS (r23) SIGNOFF PASS (r23) SIGNOFF OPEN (r23)
``signoff run --release``                  SIGNOFF PASS (r24) SIGNOFF PASS (r24) SIGNOFF PASS (r24) SIGNOFF FAIL (r24)
equivalence script of the ECO layout       n/a                pass               n/a                no answer
metal-only wiring check                    n/a                n/a                n/a                pass
scan view, SCE check and shift             pass               pass               pass               pass
capture check                              pass               pass               pass               pass, by the map
four-state reset simulation                pass               pass               pass               pass
clock report                               written            written            written            written
floorplan check on the routed DEF          pass               pass               pass               pass
SRAM read report                           written            written            written            written
views against the layout                   pass               pass               pass               pass
outline and pins against revision A        n/a                pass               pass               pass (the grade's)
========================================== ================== ================== ================== ==================

Open items
----------

- Revision C misses setup in func at ss_100C_1v60 by 0.939 ns at ``spare_85_flop`` (blue's qualify) and 0.450 ns at ``u_correct.qualify_s19`` (red's), and 21 pins break the 0.75 ns slew limit and one driver its capacitance limit.
  The ECO taps the net of the common tests, driven by a nand4_1, with 90 to 130 um of wire to two clusters, and can't resize it; the grade's base is not changed to help it (run r22, ``signoff/pending``).
- The equivalence script gives no answer on revision C's ECO netlist against its RTL (a first plan's difference at ``reg_rdata[0]`` was found by it and mended); the sign-off command's equivalence check passes.
- The open items of release 1.2 stand for the 85 MHz products and the grade.

Release 1.2
===========

Release 1.2 adds a second product of the block, the 100 MHz speed grade ``pecten_pfc_100mhz``, with revision B's function, a layout of its own in the same slot and the same pins.
Revisions A and B at 85 MHz are unchanged: their RTL, ECO, constraints and flow settings are those of release 1.1, and ``make signoff`` rebuilds both with release 1.1's figures.

All three products are built and signed off at commit 23eafbd by one ``make signoff`` from a fresh clone (run r18), and pass ``signoff run --release`` (run r19).
Later commits change documents, run records and the make rule that draws the grade's picture.

Changes
-------

- The grade's design file, constraints and flow settings are in ``grade_100mhz/``, and ``make grade-TARGET`` builds it in ``build/pecten_pfc_100mhz`` from a copy of revision B's RTL (design review DR-15).
  Its func and layout constraints are the 85 MHz files with pix_clk at 10.0 ns, and its shift and capture constraints are the 85 MHz ones.
- The grade was measured on revision B's RTL placed at 10 ns, with a histogram of the paths by unit and pipeline stage (DR-16, run r17).
  No path class failed, so the grade has no RTL patch and its schedule is the specification's (DR-17).
- The grade's flow keeps the released outline and adds a repair stage on the routed database, which sizes and buffers on the extracted wires of each corner and routes only the changed nets again.
- The flow reads each mode's constraints from a folder that a grade can give, and a grade's settings after the project's own; with neither, revision A's placed, clock-tree and routed layouts are byte for byte those of release 1.1.
- New reports: the path histogram (``make path-histogram``), the SRAM read paths of a routed layout at each corner (``make reva-sram-read``, ``make grade-sram-read``), and the floorplan check on the routed DEF.
- The STATUS test through the ports takes the pix_clk period as a define and sweeps 21 request phases at any clock ratio, which at 10 ns needs a stretched reg_clk phase between trials.
- The scan shift script's SCE check was seen failing on a netlist with one inverter between ``scan_en`` and one gate's SCE.
- CI runs the grade's lock, design, bench, coverage and mutants, and its STATUS test at 10 ns.

What ships
----------

Revisions A and B ship the views of release 1.1.
``make signoff`` builds the grade's views into ``build/pecten_pfc_100mhz/handoff/pecten_pfc_100mhz``: the same 20 files as each revision (GDS, LEF, timing and LVS netlists, Liberty per mode and corner, SPEF per corner, SDC per mode and the scan chain view), checked against its layout by ``make grade-check-views``.
The integration notes give how the grade differs from revision B.

Verdicts
--------

========================================== ====================== ====================== ======================
check                                      revision A             revision B             100 MHz grade
========================================== ====================== ====================== ======================
whole sign-off run, ``make signoff``       SIGNOFF PASS (r18)     SIGNOFF PASS (r18)     SIGNOFF PASS (r18)
``signoff run --release``                  SIGNOFF PASS (r19)     SIGNOFF PASS (r19)     SIGNOFF PASS (r19)
scan view, SCE check and shift             pass                   pass                   pass
capture check                              pass                   pass                   pass
four-state reset simulation                pass                   pass                   pass
clock report                               written                written                written
floorplan check on the routed DEF          pass                   pass                   pass
SRAM read report                           written                written                written
views against the layout                   pass                   pass                   pass
outline and pins against revision A        n/a                    pass                   pass
========================================== ====================== ====================== ======================

Figures
-------

Sign-off figures are the worst over every corner of the mode, from run r18.

================================== ========================= ========================= =========================
figure                             revision A                revision B                100 MHz grade
================================== ========================= ========================= =========================
pix_clk in func                    11.76 ns                  11.76 ns                  10.0 ns
setup, func                        +0.789 ns                 +0.446 ns                 +0.387 ns
setup, shift and capture           +2.034 ns                 +2.026 ns                 +2.550 ns
hold, every mode                   +0.121 ns                 +0.122 ns                 +0.126 ns
cells at synthesis                 18,436                    18,552                    14,972
ECO or repair cells                n/a                       143 added, 0 moved        1 added, 93 resized, 45 moved
SRAM read at ss (estimate)         +2.966 ns of 5.88 ns      +2.966 ns of 5.88 ns      +2.502 ns of 5.0 ns
power (estimate)                   139.5 mW                  139.5 mW                  162.9 mW
static IR drop (estimate)          0.27%                     0.27%                     0.30% (5.3 mV)
================================== ========================= ========================= =========================

Open items
----------

Nothing is open in ``signoff/pending``.
The open items of release 1.1 below stand for all three products, and these are added:

- At 10 and 40 ns the bench puts every reg_clk edge midway between pix_clk edges, so its crossing tests of the grade see one phase of the two clocks. The bench is locked for this release, and the block-level STATUS test of the grade sweeps 21 phases.
- The grade's worst paths are in the reciprocal refinement (``u_coef`` stages 13 and 14), with +0.387 ns at sign-off, and the grade has no RTL patch to widen it.

Release 1.1
===========

Release 1.1 completes the test architecture of both revisions, with the function unchanged.
Every clock gate now takes its test enable from ``scan_en`` alone, so the gates are open in shift and follow their own enables in capture, and ``test_mode`` only bypasses the reset synchronisers.
Capture is a sign-off mode of its own, a capture check runs on each routed layout, and each revision ships its scan chain view.
Revision A was rebuilt from the changed RTL (frozen at commit e9b71c6) through the whole flow, and revision B's ECO was applied again on the new routed database.

Both revisions are built and signed off at commit d3fee06 by one ``make signoff`` from a fresh clone (run r15), and pass ``signoff run --release`` (run r16).
Later commits change documents and run records only.

Changes
-------

- The clock gates' SCE is the ``scan_en`` port, through its buffer tree (design review DR-10).
- Mode ``capture``: ``scan_en`` at 0, ``test_mode`` at 1, both clocks at 40 ns, every port with its capture budget, and the crossings as the only exceptions (DR-12).
  Each capture cycle pulses exactly one of the two clocks and holds the other.
- The capture check (``make reva-capture-check`` and ``make revb-capture-check``) loads random states through every chain, pulses one capture cycle of one clock, unloads, and compares every flop with the synthesis netlist's functional next state, with the SRAM outputs unknown and the 480 SRAM read-data registers masked (DR-10, DR-11).
- The scan chain view ``pecten_pfc_chains.txt`` of each revision is traced from scan-in to scan-out in its routed netlist, and the shift and capture checks read their chains from it (DR-13).
  The shift check also requires every clock gate's SCE to be the ``scan_en`` net.
- Two netlists per revision: ``pecten_pfc.v`` for timing, without fill and tap cells, which links on the Liberty models alone, and ``pecten_pfc_lvs.v`` with every cell.
- Nine timing models per revision, one for each of func, shift and capture at each corner, and the capture SDC.
  The views check compares every port's arcs in each mode where the port is timed, the scan and reset ports included.
- A bench run through the block's ports sweeps a protocol error against a STATUS clear written on the register port (``make status-port-sim``).
- Revision B's ECO finds the register file's logic in the new synthesis and adds 143 cells against 135 in release 1.0 (DR-14).

What ships
----------

``make signoff`` builds the views of each revision, revision A into ``build/handoff/pecten_pfc_reva`` and revision B into ``build/handoff/pecten_pfc_revb``, 20 files each.

======================================= =========================================================================
file                                    contents
======================================= =========================================================================
``pecten_pfc.gds``                      the routed layout merged with the cells' and SRAMs' layouts
``pecten_pfc.lef``                      the abstract: outline, 138 pins on met2 to met4, obstructions
``pecten_pfc.v``                        the timing netlist, without fill and tap cells
``pecten_pfc_lvs.v``                    the LVS netlist, every cell with its supply connections
``pecten_pfc_MODE_CORNER.lib``          the timing model of func, shift and capture at each corner, each written
                                        with only that corner loaded
``pecten_pfc_CORNER.spef``              the extracted parasitics at each corner
``pecten_pfc_MODE.sdc``                 the constraints of func, shift and capture, flat
``pecten_pfc_chains.txt``               the scan chains in order with their ports, clock, edge and length, the
                                        masked registers and the count of unobserved cells
======================================= =========================================================================

The integration notes give the pin map, the power hook-up, the clocks, the test protocol and the accuracy of the timing models.

Verdicts
--------

========================================== ============================== ==============================
check                                      revision A                     revision B
========================================== ============================== ==============================
whole sign-off run, ``make signoff``       SIGNOFF PASS (run r15)         SIGNOFF PASS (run r15)
``signoff run --release``                  SIGNOFF PASS (run r16)         SIGNOFF PASS (run r16)
scan view, SCE check and shift             pass                           pass
capture check                              pass                           pass
four-state reset simulation                pass                           pass
clock report                               written                        written
views against the layout                   pass                           pass
equivalence of the layout with the RTL     proved by sign-off             proved by sign-off and
                                                                          ``make revb-equiv``
========================================== ============================== ==============================

Figures
-------

Sign-off figures are the worst over every corner of the mode, from run r15; release 1.0's are from run r12.

================================== ========================= ========================= ========================= =========================
figure                             revision A, 1.0           revision A, 1.1           revision B, 1.0           revision B, 1.1
================================== ========================= ========================= ========================= =========================
setup, func                        +0.848 ns                 +0.789 ns                 +0.419 ns                 +0.446 ns
setup, shift                       +2.734 ns                 +2.034 ns                 +2.729 ns                 +2.026 ns
setup, capture                     not a mode                +2.034 ns                 not a mode                +2.026 ns
hold, every mode                   +0.105 ns                 +0.121 ns                 +0.105 ns                 +0.122 ns
cells at synthesis                 18,297                    18,436                    18,541                    18,552
ECO cells added, moved, resized    n/a                       n/a                       135, 0, 18                143, 0, 16
chain lengths                      682 to 683, reg_clk 53    the same                  chain 2 687               chain 2 687
capture patterns, gates seen       n/a                       320, 41 of 41             n/a                       320, 41 of 41
die                                3465.18 x 1746.24 um      3465.64 x 1746.24 um      the same as A             the same as A
power                              140.1 mW (estimate)       139.5 mW (estimate)       140.1 mW (estimate)       139.5 mW (estimate)
================================== ========================= ========================= ========================= =========================

Hold is the same in every mode, at ff_n40C_1v95, and setup in shift and capture is that of the scan ports' budgets.
The die is 0.46 um wider than release 1.0's, since the floorplan follows the synthesized area.

Open items
----------

Nothing is open in ``signoff/pending``.
These are not covered, or rest on estimates:

- Every figure that depends on the SRAMs' timing or power is an estimate, since the kit gives the SRAMs a typical Liberty model only; timing at ss and ff derates it.
- DRC treats the SRAMs as the kit's black boxes and checks no density, so the chip's DRC must cover both over the block.
- Metastability is not simulated; the synchronisers are checked for structure only.
- The RTL check rests about 500 of 15,100 compare points on 20,000 random cycles; the equivalence check with the revision B RTL is a full proof.
- The capture check simulates without delays and shares the kit's combinational and clock-gate models with the netlist it checks; the SRAMs' read path is not observed in capture.
- The logic that feeds only the SRAM inputs, 745 cells, is not observed by capture.
- The block-level STATUS test rests on the documented latency of a protocol error (the cycle after its transfer), and its phase sweep moves nothing inside a zero-delay simulation, so the clear landed in the same pix_clk cycle at every phase.
- ECO budget: 143 of 150 cells are used, so seven remain for a later change.

Release 1.0
===========

Release 1.0 delivers the Pecten-PFC purple-fringe corrector as a flat sky130hd hard macro, ``pecten_pfc``, in two revisions.
Revision A is the base design.
Revision B adds the low-light term of the regulariser, ``REG = min(EPS + LOWLIGHT_GAIN * (SG >> 7), 65535)``, with the 4-bit LOWLIGHT_GAIN register at 0x24, and reads 0x000B from REVISION at 0x28 where revision A reads 0x000A.
It is built by a scripted ECO on revision A's routed database, with the same outline, pins, power grid, clock tree and SRAM placement.

Both revisions are built and signed off at commit 8c3c4f3 (run r12).
Later commits change documents and run records only.

What ships
----------

``make signoff`` builds the views of each revision from the RTL, revision A into ``build/handoff/pecten_pfc_reva`` and revision B into ``build/handoff/pecten_pfc_revb``.

======================================= =========================================================================
file                                    contents
======================================= =========================================================================
``pecten_pfc.gds``                      the routed layout merged with the cells' and SRAMs' layouts
``pecten_pfc.lef``                      the abstract: outline, 138 pins on met2 to met4, obstructions
``pecten_pfc.v``                        the routed netlist
``pecten_pfc_ss_100C_1v60.lib``         the timing model at each corner, each written with only that corner
``pecten_pfc_tt_025C_1v80.lib``         loaded
``pecten_pfc_ff_n40C_1v95.lib``
``pecten_pfc_CORNER.spef``              the extracted parasitics at each corner
``pecten_pfc_func.sdc``                 the constraints of each mode, flat, with nothing read from outside the
``pecten_pfc_shift.sdc``                folder
======================================= =========================================================================

``make check-views`` and ``make revb-check-views`` check each set against its layout (run r12).
The integration notes give the pin map, the power hook-up, the clocks and the accuracy of the timing models.

Verdicts
--------

========================================== ============================== ==============================
check                                      revision A                     revision B
========================================== ============================== ==============================
whole sign-off run, ``make signoff``       SIGNOFF PASS (run r12)         SIGNOFF PASS (run r12)
``signoff run --release``                  SIGNOFF PASS (run r13)         SIGNOFF PASS (run r13)
scan shift through every chain             pass                           pass
four-state reset simulation                pass                           pass
clock report                               written                        written
views against the layout                   pass                           pass
equivalence of the layout with the RTL     proved by sign-off             proved by sign-off and
                                                                          ``make revb-equiv``
========================================== ============================== ==============================

Figures
-------

All from run r12, over every mode and corner, unless marked.

=============================== ============================ ============================
figure                          revision A                   revision B
=============================== ============================ ============================
setup at ss_100C_1v60           +0.848 ns                    +0.419 ns
hold at ff_n40C_1v95            +0.105 ns                    +0.105 ns
clock-pin slew at tt_025C_1v80  133.8 ps (at most 150)       136.7 ps
stripe rate, latency            100%, 20 cycles              100%, 20 cycles
die                             3465.18 x 1746.24 um         the same
cells at synthesis              18,297                       18,541
ECO cells added, moved          n/a                          135, 0 (at most 150, 300)
static IR drop                  0.40% (estimate)             0.40% (estimate)
power                           140.1 mW (estimate)          140.1 mW (estimate)
=============================== ============================ ============================

Open items
----------

Nothing is open in ``signoff/pending``.
These are not covered, or rest on estimates:

- Every figure that depends on the SRAMs' timing or power is an estimate, since the kit gives the SRAMs a typical Liberty model only; timing at ss and ff derates it.
- DRC treats the SRAMs as the kit's black boxes and checks no density, so the chip's DRC must cover both over the block.
- Metastability is not simulated; the synchronisers are checked for structure only.
- The RTL check rests about 500 of 15,100 compare points on 20,000 random cycles; the equivalence check with the revision B RTL is a full proof.
- Scan is shifted through every chain, but scan capture is neither simulated nor timed as a mode of its own.
- The STATUS error against its clear is tested on the register file alone, with the error inputs driven directly.
- The views' check compares the data ports' timing arcs, not those of the scan, reset and test-control ports; the hand-off netlist keeps tap, fill and decap cells.
