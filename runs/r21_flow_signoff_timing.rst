Run 21: the flow's setup timing against sign-off's, path by path
================================================================

The 100 MHz grade's repaired layout of release 1.2, as built and signed off in run r18 at commit 23eafbd, was timed again path by path.
The scripts of this run ran from the working tree on commit aaf7145, at four threads.
The flow's timing of func at ss_100C_1v60 (``flow/timing.tcl``) gives a worst setup slack of +0.199 ns, and the sign-off command +0.387 ns on the same layout.
``flow/path_compare.tcl`` writes the paths to the flow's 20 worst setup endpoints in full with clocks expanded, and the paths to the same endpoints again with the flow's timer on the sign-off run's own SPEF.
``scripts/path_compare.py`` sets both against the sign-off run's slacks and path report, endpoint by endpoint.
Every figure below is from this run unless another run is named.

Cause
-----

The two timings differ in their extraction and in nothing else that reaches these paths.
The flow's SPEF comes from the router's own extraction engine, which reads the kit's max calibre rules too but finds other capacitances with them.
Sign-off extracts the layout afresh from its DEF with the same rules and the kit's via resistances.
On the sign-off run's SPEF the flow's timer gives +0.386 ns, within 1.4 ps of sign-off at each of the 20 endpoints, so the timer, the constraints, the derates, pessimism removal and the SRAM views agree.

The router's SPEF of the repaired layout holds 343.6 pF of net capacitance against 326.5 pF in sign-off's (+5.2%), with 18.5% more to ground and 17.5% less in coupling.
The excess grows with the pins on a net (median per net, signal nets):

============ ======== ==============
pins on net  nets     excess
============ ======== ==============
2            17,374   +0.30 fF
3            8,233    +0.62 fF
5            945      +0.97 fF
8            222      +1.76 fF
12 or more   686      +3.81 fF
============ ======== ==============

The data paths of the 20 endpoints are 22 to 42 stages of small gates, so their loads are 1.8% to 7.9% heavier in the flow on the stages that both timings share (4.9% on average), and the cells are slower by that load.
A path with many short nets loses most, 0.21 to 0.25 ns from ``u_coef.mantissa_s12`` to ``error_s13`` over 35 to 41 stages.
The regulariser path from ``sg_s8`` to ``regulariser_s9``, 22 stages of larger cells, loses least at 0.136 ns.

Components over the 20 endpoints
--------------------------------

The flow's timing against its timer on the sign-off run's SPEF, from the summary of ``scripts/path_compare.py``, as the effect on slack:

================================= ========== ========== ==========================
component                         mean (ns)  largest    share of slack difference
================================= ========== ========== ==========================
slack                             -0.245     -0.314     100%
cell delays of the data path      -0.243     -0.322     99.0%
net (wire) delays of the data     +0.002     +0.017     -0.7%
launch clock latency              +0.020     +0.034     -8.0%
capture clock latency             -0.023     -0.035     9.4%
clock reconvergence pessimism     -0.001     -0.002     0.4%
library setup time                0.000      -0.003     -0.1%
clock uncertainty                 0          0          0
================================= ========== ========== ==========================

The other candidates were looked at one by one:

===================== ============================================================= ================================
candidate             flow and sign-off                                             effect on the 20 paths
===================== ============================================================= ================================
derates               the same 5% early and late on cells and nets, 10% on the      none
                      SRAMs, in the flow's constraints and in the sign-off run's
                      ``effective.sdc``
pessimism removal     on in both, 0.109 to 0.192 ns a path                          2.4 ps at most
SRAM views            the flow's copies differ from the kit's Liberty only by the   none, no path passes an SRAM
                      0.04 ns max_transition on three pins
``setRC.tcl``         estimates only, as every net is read from the SPEF, but the   0.1 ps on the worst path
                      via resistances that it leaves in the database (via3 0.377
                      and via4 0.006 ohm against the kit's 3.41 and 0.38) were
                      replaced by the kit's in a trial
clock uncertainty     0.35 ns on pix_clk in both                                    none
port budgets          read before the extraction reaches the flow's timer, so the   none, no port path is among
                      reference register is picked on a tree without wires          the 20
SDC                   ``grade_100mhz/func.sdc`` in both, and the layout steps       none
                      alone read ``grade_100mhz/flow.sdc``
===================== ============================================================= ================================

The port budgets still matter at sign-off.
The clock gate ``u_stats.u_gate_s1`` (from ``s_axis_tuser``, eighth at sign-off) has +0.441 ns in the flow and +0.451 ns at sign-off.
The router times an output budget against the reference register's early latency with pessimism removal, where sign-off takes its late latency, which puts ``m_axis_tdata[7]`` 0.247 ns lower on the same SPEF and reference register.

The repair stage
----------------

The repair stage aims for 0.25 ns in the flow's timing, and the flow's slack of each path lies 0.14 to 0.31 ns below sign-off's, by path.
The paths that it mended in the flow gained at sign-off too, but its worst path there was one that the flow already had at the margin:

====================================== ======= ======== ======= ========
endpoint                               flow,   flow,    sign-   sign-off,
                                       routed  repaired off,    repaired
                                                        routed
====================================== ======= ======== ======= ========
``u_coef.reciprocal_s14[14]``          +0.091  +0.260   +0.419  +0.516
``u_coef.reciprocal_s14[15]``          +0.124  +0.256   +0.444  +0.504
``u_coef.error_s13[12]``               +0.132  +0.207   +0.366  +0.427
``u_coef.error_s13[6]``                +0.139  +0.239   +0.363  +0.449
``u_coef.regulariser_s9[12]``          +0.250  +0.250   +0.388  +0.387
worst                                  +0.091  +0.199   +0.363  +0.387
====================================== ======= ======== ======= ========

The flow's figures are from ``flow/endpoints.tcl`` on the routed and repaired layouts of run r18, the sign-off figures from a timing run of the sign-off command on each.
The repaired layout's is run r18's, and the routed layout's was made in this run and agrees with run r17's +0.363 ns.
At sign-off the regulariser path, with the smallest offset, comes to the front once the ``error_s13`` and ``reciprocal_s14`` paths are mended, so the gain there is the 0.024 ns between them.
Where a path was mended, sign-off saw 45% to 117% of the flow's gain (``reciprocal_s14[14]`` +0.097 ns against +0.169).

Alignment
---------

No setting of the router brings its extraction to sign-off's.
Its older engine (``set_extraction_version e6c046fa`` in a trial copy of the grade's settings) gives the same total capacitance as sign-off, but still 0.14 ns of mean slack difference and 0.08 ns on each clock latency (flow worst +0.283 ns).
A shorter coupling reach or context depth in the router's extraction leaves 3 to 5% of extra capacitance.
Two settings differed from sign-off without a reason: the via resistances that the platform's wire settings leave in the database (via3 0.377 and via4 0.006 ohm against the kit's 3.41 and 0.38), and the reading of the SPEF after the constraints, which picks the reference register of a port budget on a tree without wires.
Alone, neither moved the 20 worst paths by more than 0.1 ps on run r18's layout.

So the grade's settings now take its routed layouts' parasitics from OpenROAD's own extractor, which reads the layout's DEF, with the kit's cut resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm), and read them before the constraints (``settings::extraction openrcx`` and ``settings::cut_resistances`` in ``grade_100mhz/flow.tcl``).
Revisions A and B keep the router's extraction, and their layouts are unchanged (run r20).
Each corner's extraction takes about 15 seconds.

On the grade with spares as then built, the flow's timing gave +0.366 ns against sign-off's +0.367 ns.
``make grade-path-compare`` on the grade of run r20 as released (synthesised with its constraints), after its sign-off run:

::

    over 20 endpoints, the flow against its timer on the sign-off run's SPEF
                           mean  largest
      slack             -0.0037  -0.0749
      launch latency    -0.0037  -0.0748    99.9% of the slack difference
      cell delays        0.0000  -0.0000    -0.0% of the slack difference
      net delays         0.0000  -0.0000    -0.0% of the slack difference
      capture latency    0.0000   0.0000    -0.0% of the slack difference
      crpr               0.0000   0.0000    -0.0% of the slack difference
      uncertainty        0.0000   0.0000    -0.0% of the slack difference
      that timer against the sign-off run: slack mean -0.0009, largest -0.0017 ns
      derates: the same in the flow's and the sign-off run's constraints

The one endpoint that still differs is the clock gate ``u_stats.u_gate_s1`` on the input ``s_axis_tuser`` (+0.288 ns against +0.363 ns at sign-off), whose budget ``flow/path_compare.tcl`` takes against its reference register's latency before the tree's wires are read, as the flow's timing did before this run (75 ps).
On the other 19 endpoints the two agree within 2 ps.
The flow's own timing (``flow/timing.tcl``), which now reads the wires first, gives the grade +0.313 ns, and sign-off +0.314 ns.

With the flow's timing now sign-off's, the repair stage's margin of 0.25 ns is sign-off's too: the grade of run r20 before its synthesis change was repaired to +0.270 ns in the flow and signed off at +0.2701 ns.

Bad inputs
----------

``scripts/path_compare.py`` stopped with exit 1 on each of these:

- the flow's report cut after 400 lines: ``the last path has no slack, so the report was cut short``
- the second report without its last path: ``no path to u_coef.error_s13[15]$_DFF_P_/D``
- a line ``clock uncertainty margin`` in place of ``clock uncertainty``: ``cannot read '-0.3500   13.4142   clock uncertainty margin'``
- the routed layout's sign-off folder given with the repaired layout's reports: ``signoff_spef_paths.txt was not timed on .../parasitics/ss_100C_1v60.spef``.

Not checked
-----------

Only setup in func at ss_100C_1v60 was compared, and not hold at ff_n40C_1v95 or the other modes.
Why the router's engine adds capacitance at each pin was not traced into the engine.
The router's extraction still serves revisions A and B, whose flow timing stays about 0.3 ns below sign-off's.
The sign-off command's own output paths were not seen in full, since its report holds five paths a group.
That it reads the reference register's late latency was inferred from the slacks, with the same reference register forced in the flow's timer.
