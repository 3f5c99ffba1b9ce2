Run 11: revision B within its budget, and its sign-off
======================================================

``make eco revb-equiv`` on the routed layout of run r07 at commit f1bf1ea, then ``signoff run signoff/pecten_pfc_revb.toml --record``.
Run r08 added 159 cells against the budget of 150, left 14 data pins over the 0.75 ns slew limit and 31 clock pins at 162 ps against 150 ps at tt.

Causes and fixes
----------------

The term of run r08 was mapped for least area under a loose clock, so its carry ran through ten full-adder cells and it started 6 ns short; repair then spent 35 cells on it.
Its timing path now sets its structure. ``eco/regulariser_term.py`` writes the term as library cells: 40 partial products and EPS are reduced to two rows by full adders, earliest bits first, the low nine columns are added by a ripple whose carries come from majority gates, and the upper seven columns are added for both carries and selected, with the saturation merged into the selecting AND-OR.
That is 117 gates against 106, and the term starts at +0.04 ns before repair instead of -6 ns.
The inputs' arrivals that the reduction orders by were read off the routed layout of run r07 (clock-to-output of the scan flops and the later clock of the register file's gate).

Repair now only sizes cells and swaps pins, on the new cells and on the existing drivers that the ECO loads.
Every other net is held, so repair adds no buffer, not even the hold buffer that it put on an untouched scan path in the first trials.
An existing cell keeps its place: a larger size stands only where it fits among its neighbours, else the next smaller one, down to its own.

The slew misses came from new loads far from weak drivers.
The read-back gates now sit at the read registers, the decode of 0x28 and its AND-OR among the address registers (a NOR4's weak rise cannot drive a long wire, and the address registers cannot grow in place), and the write data is tapped from the branch of its buffer tree nearest the gain flops.

The clock-pin misses came from the four gain flops placed away from their leaf.
``eco/clock_leaves.tcl`` times every leaf of the register file's gated clock at tt on the start layout, and the two with the lowest slew near the regulariser take two flops each, placed beside the leaf driver.

Trials
------

Each trial ran on run r07's layout; setup and hold are the flow's at ss_100C_1v60 and ff_n40C_1v95 after routing, slews at tt.

===== ================================================ ===== ===== ======= ======= ======= ================ ==================
trial change                                           added moved resized setup   hold    worst data slew  clock-pin slew
===== ================================================ ===== ===== ======= ======= ======= ================ ==================
r08   area-mapped term, buffering repair               159   0     0       +0.257  +0.106  1.198 ns         162 ps (one leaf)
t1    adder-netlist term, old repair with rebuilt      217   n/a   n/a     not run not run not run          not run
      logic
t2    sizing-only repair                               137   17    28      +0.133  +0.106  0.809 ns         not read
t5    slew sizing, 0x28 decode at the read gate        137   17    28      +0.070  +0.106  within limit     not read
t6    saturation merged into the selection (112 gates) 131   14    29      +0.055  +0.106  within limit     not read
t7    t6 without downsizing                            131   15    30      +0.013  +0.106  within limit     not read
t8    low ripple on majority gates (117 gates)         136   14    30      +0.265  +0.106  within limit     143.3 ps (one leaf)
t9    select column 8 instead of 9                     132   14    31      -0.032  +0.106  within limit     not read
t10   sizes only where a cell fits in place            135   0     17      +0.305  +0.106  0.880 ns         not read
t10b  0x28 decode among the address registers          136   0     16      +0.244  +0.106  within limit     not read
t11   two flops on each of two leaves                  136   0     18      +0.324  +0.106  within limit     134.4, 138.7 ps
===== ================================================ ===== ===== ======= ======= ======= ================ ==================

Trial t8 was also run through ``signoff --only frozen,goals,clocks,electrical,slack``: slack and slews passed (setup +0.384 ns), and frozen placement failed on 14 start cells that legalisation had moved after repair sized them, which t10 stopped.
t11 is what ``make eco`` builds.

Clock-pin slew at tt, from ``eco/clock_leaves.tcl`` before the change and on the ECO layout after it:

======================= ====== ====== ============ ===========
leaf                    before after  gain flops   from the
                                                   regulariser
======================= ====== ====== ============ ===========
clknet_leaf_0__00643_   126.0  126.1  none         154 um
clknet_leaf_1__00643_   124.4  138.7  bits 2 and 3 120 um
clknet_leaf_2__00643_   123.3  134.4  bits 0 and 1 53 um
======================= ====== ====== ============ ===========

Sign-off
--------

::

    PASS  frozen       5 of 5 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  electrical   19 of 19 items passed, 277 s
    PASS  slack        45 of 45 items passed, 277 s
    PASS  clocks       16 of 16 items passed, 335 s
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1240 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.41939 hold_slack_ns=0.10484 power_mw=140.1
    SIGNOFF PASS pecten_pfc_revb: 31 passed; not applicable: levels, faults, record

``make eco`` reported 136 cells added, 0 removed, 18 resized and 0 moved, and ``make revb-equiv`` EQUIVALENT.
The run took 21 minutes.
It used the bench of commit f1bf1ea, before the SRAM port check of run r10; its mutants check still listed the survivor that run r10 removed.
The whole of ``make signoff`` from a clean checkout repeats it on the final bench (run r12).
