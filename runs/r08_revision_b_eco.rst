Run 08: revision B as an ECO on the routed layout
=================================================

``make eco ECO_ADDED_LIMIT=160`` and ``make revb-equiv`` on the routed layout of run r07, then ``make revb-signoff ECO_ADDED_LIMIT=160``.
The limit is raised from the budget of 150 only so that the database is written for sign-off, whose goals hold the budget.

What the script does
--------------------

The regulariser term ``EPS + LOWLIGHT_GAIN * (SG >> 7)``, saturated to 16 bits, is synthesised alone under a loose clock, which gives the fewest gates (106), and copied into the routed database beside the regulariser register.
EPS is taken where it already arrives at the regulariser's input, so the buffered route from the register file stays as it was.
The first version took EPS at its register and placed the term between the register file and the coefficient unit, about 1 mm apart; that added 184 cells, 60 of them timing repair.
LOWLIGHT_GAIN is four flops on a leaf of the register file's gated clock, chained into a pix_clk scan chain after ``cfg_eps[0]``, with 14 gates of decode, write enable and read-back, which also return REVISION 0x000B.
Only new cells are placed and repaired, and only the nets they touch are rerouted.

Figures
-------

========================= =====================================
figure                    value
========================= =====================================
cells added               159 (budget 150)
cells moved, removed      0, 0
setup, ss_100C_1v60       +0.257 ns func, +2.610 ns shift
hold, ff_n40C_1v95        +0.106 ns
router violations         0
equivalence with the RTL  EQUIVALENT (``make revb-equiv``)
========================= =====================================

Tried and not kept, each judged on the script's own counts and slack: a term synthesised for 10 to 13 ns (144 to 174 gates, 167 to 194 cells added), repair by sizing and pin swaps alone (125 to 130 cells, setup still 1.8 to 2.8 ns short), the gain flops spread over three clock leaves (188 cells), and a design repair of the new nets (181 to 225 cells).

Sign-off
--------

The whole run of ``signoff/pecten_pfc_revb.toml``, with the revision B RTL, its bench patch and the ECO layout, started before the open items for revision B were written, so its failures print as FAIL::

    PASS  equiv        6 of 6 items passed, 130 s
    PASS  frozen       5 of 5 items passed, 163 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  bench        16 of 16 items passed, 166 s
    FAIL  electrical   17 of 19 items passed, 194 s
            fail slew/func/ss_100C_1v60: 14 pins over; worst eco_cell_12/B1 1.198 ns (at most 0.75), _28595_/Y 1.198 ns (at most 0.75)
    FAIL  clocks       14 of 16 items passed, 240 s
            fail slew/func/tt_025C_1v80: 162.41 ps (at most 150), u_regs.cfg_lowlight_gain[1]$_DFFE_PP0P_/CLK; 31 of 4836 pins over
    PASS  lvs          11 of 11 items passed, 638 s
    PASS  drc          3 of 3 items passed, 1122 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail cells_added: 159 (at most 150)
    ERROR record       0 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.43918 hold_slack_ns=0.10484 power_mw=140.11
    SIGNOFF FAIL pecten_pfc_revb (not signed off): 28 passed; failed: clocks, electrical, goals, record; not applicable: levels, faults

Each failure is an open item of revision B.
The slew misses come from new loads that the script does not repair: the read-back gate hangs on an existing gate's net, and the four gain flops share one clock leaf.
Spreading the flops over three leaves, or repairing the new nets' slew, each cost 20 to 60 more cells in the trials above, so the next fix has to win back cells first, for example by building the term from the wider cells that repair would choose anyway rather than letting repair add them.
