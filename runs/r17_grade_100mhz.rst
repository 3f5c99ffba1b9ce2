Run 17: the 100 MHz grade, measured, built and signed off
=========================================================

The grade ``pecten_pfc_100mhz`` was built by ``make grade-gds`` from revision B's RTL with no patch of its own, with pix_clk at 10.0 ns and the floorplan, placement, tree and repair settings of release 1.1, the outline fixed to the released one.
The runs were made at commits a9a7c64 to b5c3fe5; the first placement ran at six threads in ``build/pecten_pfc_100mhz``, the trials in ``build/trials_grade/``, and the build that the sign-off run below read was made again from an empty folder at eight threads, with the same figures.
The flow took 2 minutes 13 seconds from the RTL copy to GDS.

First placement
---------------

Synthesis at 10 ns gave 14,982 cells (4,836 registers), against 18,562 at 11.76 ns for the same RTL.
Placed, with ideal clocks on estimated wires, func at ss_100C_1v60 had a WNS of +0.484 ns and a TNS of 0.
``make grade-path-histogram`` counts the worst path to each endpoint under 1 ns of slack, by the unit and pipeline stage of its end register::

    unit         stage         < 0  0 to 0.25 0.25 to 0.5   0.5 to 1    worst
    u_coef       s14             0          0          1          5    0.484
    u_coef       s8              0          0          0         31    0.564
    u_coef       s15             0          0          0         16    0.643
    u_coef       s10             0          0          0         11    0.679
    u_coef       s9              0          0          0         18    0.694
    u_horiz      s7              0          0          0          9    0.702
    u_coef       s13             0          0          0          7    0.715
    u_correct    s20             0          0          0          4    0.719
    u_correct    s17             0          0          0         17    0.737
    u_colsum     s5              0          0          0          7    0.743
    u_stats      s4              0          0          0         19    0.759
    ...
    all                          0          0          1        160

The candidates that the plan named came out as follows:

============================================ ======================= =======================
path                                         plan, from 85 MHz       placed at 10 ns
============================================ ======================= =======================
sum products, ``sg_s8`` to ``srsg_s9``       about 1.3 ns short      +0.694 ns
regulariser, ``sg_s8`` to ``regulariser_s9`` about 0.3 ns short      +0.806 ns
``sg_s8`` to ``sbsg_s9`` and ``sgsg_s9``     part of the first       +0.717 and +0.774 ns
``seed_s13`` to ``reciprocal_s14``           not named               +0.484 ns
============================================ ======================= =======================

The plan subtracted 1.76 ns from revision B's slack at 85 MHz, which is that of revision A's netlist, mapped for 11.76 ns, with the low-light term added by the ECO beside registers that were placed without it.
Synthesis at 10 ns maps the sum products and the regulariser for the shorter period, and the term is placed with the rest, so no class of path failed at placement and none needed a fix in the floorplan or the RTL.

Tree, routing and repair
------------------------

The flow's own timing of func at ss_100C_1v60 after each stage:

================================ ======== ========= ======================================
stage                            setup    hold, ff  worst path
================================ ======== ========= ======================================
placement (ideal clocks)         +0.484   n/a       ``seed_s13`` to ``reciprocal_s14``
clock tree                       +0.233   +0.150    the same
routed                           +0.091   +0.131    the same
repaired on the routed database  +0.199   +0.130    ``mantissa_s12`` to ``error_s13``
================================ ======== ========= ======================================

From placement to routing the reciprocal path lost 0.39 ns, most of it to its clocks: its launch register is clocked 0.38 ns after its capture register at the slow corner, of which pessimism removal gives back 0.26 ns.
After routing, the histogram's worst classes are all in the reciprocal refinement and the stage after it (``u_coef`` s14 at +0.091, s13 at +0.132, s15 at +0.255), with 12 endpoints under 0.25 ns.

Two settings were tried.
A setup margin of 0.3 ns for repair at placement and after the tree gave +0.701 ns placed but +0.163 after the tree and +0.116 routed, a change within the spread between such runs, and was not kept.
The repair stage on the routed database (``flow/repair.tcl``) reads each corner's extracted SPEF and aims for 0.25 ns: it added 1 cell, resized 93 and moved 45, routed 278 nets again with no routing violation, and raised the routed +0.091 ns to +0.199 ns.
That stage is part of the grade's flow (``grade_100mhz/flow.tcl``); with no slack under its margins it keeps the layout as it is.

Sign-off
--------

A first whole run, on the routed layout before the repair stage, passed every check but ``record``, which had no row for the new configuration: setup +0.363 ns, hold +0.127 ns, 162.85 mW.
The sign-off command's setup slack is about 0.27 ns above the flow's, as for revision A (+0.489 in the flow against +0.789).

The run with ``--record`` on the repaired layout (build made again at eight threads) recorded the grade's figures in ``runs/signoff.csv``:

::

    SIGNOFF PASS pecten_pfc_100mhz: 30 passed; not applicable: frozen, levels, faults, record

=============================== =====================================
figure                          100 MHz grade
=============================== =====================================
setup, func, worst corner       +0.387 ns (ss_100C_1v60)
setup, shift and capture        +2.550 ns
hold, every mode                +0.126 ns (ff_n40C_1v95)
clock-pin slew                  113.6 ps (at most 150)
static IR drop                  0.30% (5.3 mV), an estimate
power                           162.9 mW, an estimate
cells at synthesis              14,972 by the sign-off command's count
cell area                       317,881 um2 (281,887 for revision B)
wire length                     1,945,275 um
stripe rate, latency            100%, 20 cycles
=============================== =====================================

The repair stage's +0.108 ns in the flow's timing came to +0.024 ns at sign-off (+0.363 before it, +0.387 after).

Own checks
----------

On the routed layout before repair, in the grade's first build, and again on the repaired layout, with the same results but for those given:

===================================== =====================================================================
check                                 result
===================================== =====================================================================
views (``grade-check-views``)         20 views, 4,560 arcs in 3 modes at 3 corners, worst +0.0095 ns, pass
scan view and shift                   8 chains, 683 or 684 flops and 53; 41 of 41 clock gates with SCE on
(``grade-scan-sim``)                  ``scan_en``; every chain shifted intact
capture (``grade-capture-check``)     320 patterns, 4,356 flops compared, 480 masked, 753 cells unobserved,
                                      41 of 41 gates seen closed and open, 0 mismatches
reset (``grade-xprop-sim``)           control outputs known 400 pix_clk cycles after both resets
clock report (``grade-clock-report``) pix_clk latency 3.58 to 4.30 ns at ss, slew at most 0.136 ns at tt
floorplan (``grade-check-floorplan``) 46.3% with taps and scan flops, macros, keep-outs, pins, layers, chains
SRAM read (``grade-sram-read``)       worst +2.502 ns at ss, +3.316 at tt, +3.605 at ff (estimates)
STATUS through the ports              840 trials over 21 request phases, pass
(``grade-status-port-sim``)
===================================== =====================================================================

The SRAM read path has half a pix_clk period, 5.0 ns at 100 MHz; on revision A's layout at 85 MHz the same report gives +2.966 ns at ss.

Bad inputs
----------

- The scan shift script on revision A's routed netlist with one inverter between a rebuffered ``scan_en`` net and the SCE pin of ``u_coef.u_gate_s10.u_gate``: ``scan: 40 of 41 clock gates take SCE from scan_en`` and ``scan: FAIL, clock gate u_coef.u_gate_s10.u_gate: SCE is scan_en inverted``.
- The floorplan check on revision A's routed DEF with one via from li1 turned into a wire on li1: ``check routing layers: FAIL`` (``wires on li1``). Each routed DEF has only one-point segments on li1, the vias down to the cell pins.
- The STATUS port test at 10 ns with ``ERROR_LATENCY=2``: 21 errors and FAIL; with the reg_clk stretch turned off, every trial at one phase and ``the request edge took 1 phases against pix_clk``, FAIL; with reg_clk moved within 20 ps of pix_clk at 11.76 ns, 360 edge errors and FAIL.

- The grade's own RTL patch, tried after run r18 in a scratch clone with a patch in ``grade_100mhz/rtl.patch`` that sets REVISION to 0x000C: ``make grade-rtl`` applied it after revision B's patch, and the grade's bench at 10 ns failed on it (``signoff --only bench``: 14 of 16 items, ``read of 28 returned 000c, expected 000b`` in ``+test=registers`` and ``+test=resets``).

Not done
--------

No RTL patch was written for the grade, since no path class failed; the grade's RTL is revision B's.
The flow's timing and the sign-off command's were not reconciled path by path.
