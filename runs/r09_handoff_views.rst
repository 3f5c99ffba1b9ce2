Run 09: hand-off views of both revisions and their check
========================================================

Commits fab87f7 and 9b21c2e, on the routed layout of run r07 and the ECO layout of run r08: ``make handoff check-views``, ``make eco revb-equiv revb-handoff revb-check-views ECO_ADDED_LIMIT=160``, then ``make reva-scan-sim reva-xprop-sim reva-clock-report`` and the same three with the ``revb-`` prefix.
The limit is raised for the same reason as in run r08.
The whole sign-off runs were not part of this run.

Cause and fix
-------------

The hand-off of revision A had one SDC, for func only, and no check tied the views to the layout, and revision B had no views at all.
Each revision now gets its views in its own folder, each corner's Liberty and SPEF from a session with only that corner, and each mode's SDC written flat against the SPEF of all three corners.
The check compares the abstract with the routed DEF, each timing model with flat timing at its corner, and each SDC, read alone on the hand-off netlist and SPEF, with the project's constraints.

The first comparison put every clock-to-output arc about 5% off, late ones short and early ones long.
The model's delay arcs are nominal and are derated by the chip as a cell, while its setup and hold already hold the block's derate, so the check now applies the 1.05 and 0.95 derates of the constraints to the delay arcs.
A residue of up to 28 ps at ss_100C_1v60 remained on the outputs, which was the pin's own capacitance of 1.2 fF, left out of the load at which the model was looked up.

The SDC writer named the slow corner's library in every ``set_driving_cell``, and the first check read each SDC alone with all three corners loaded, which hid it.
Read alone at tt_025C_1v80, such an SDC stops the session with an error, so the hand-off SDC now leaves the library out and the check reads it at each corner in a session of its own (commit 9b21c2e).

Figures
-------

Both revisions give the same differences, since the ECO touches no boundary path:

=============================== ====================== ======================
check                           revision A             revision B
=============================== ====================== ======================
abstract against DEF            138 pins, 0 mismatches 138 pins, 0 mismatches
worst arc, ss_100C_1v60         +9.2 ps                +9.2 ps
worst arc, tt_025C_1v80         +6.5 ps                +6.5 ps
worst arc, ff_n40C_1v95         +2.2 ps                +2.2 ps
SDC read alone, slack change    0.0 ps                 0.0 ps
func setup, ss_100C_1v60        +0.598 ns              +0.257 ns
func hold, ff_n40C_1v95         +0.109 ns              +0.106 ns
scan chains traced and shifted  8, chain 2 of 683      8, chain 2 of 687
reset simulation                pass                   pass
pix_clk sinks, skew at ss       4799, 0.352 ns         4803, 0.363 ns
=============================== ====================== ======================

The four LOWLIGHT_GAIN flops sit in chain 2 of revision B, which the scan simulation was told to expect::

    scan: 4 flops of u_regs.cfg_lowlight_gain* in chains [2], 4 added
    scan: chain 2 on pix_clk: 687 planned, 687 traced, inversion 0, from \u_coef.ab_low_s15[8]$_DFF_P_ to \u_coef.cb_s10[32]$_DFF_P_
    scan: shift pass, 1438 cycles at 25 MHz

Bad inputs
----------

The damaged inputs were made in the build folder and are not kept.

================================== ==========================================================================
damaged input                      outcome
================================== ==========================================================================
ss Liberty, setup of               fails on that arc alone, model -1.9407 ns against flat -1.9907 ns, off by
``s_axis_tdata[5]`` 50 ps later    +0.0500 ns
LEF, ``m_axis_tdata[3]`` 10 um     ``pin m_axis_tdata[3]: shapes differ``, first at met3 (3464.38, 965.79)
north along the east edge          (3465.18, 966.09)
LEF, ``s_axis_tvalid`` moved to    ``pin s_axis_tvalid: sides ['north'] in the LEF, ['west'] in the DEF``
the north edge
tt Liberty cut off halfway         ``expected '(' at token 17149, found the end``
flat table with a short line       ``boundary_ff_n40C_1v95.txt:5: unparsed line``
revision B's netlist in the scan   ``chain 2: 687 flops in the netlist, 683 planned``, and the shift fails
simulation without ``--added``     with 377 of 747 bits wrong
func SDC with the slow library in  the session stops with an error at its line 464, and the check fails, as
``set_driving_cell``, read alone   the log does not show the SDC read and timed
at tt_025C_1v80
``make signoff`` with the default  ``eco`` stops at 159 cells, and ``revb-equiv``, ``revb-handoff``,
ECO limit, on a subset of parts    ``revb-check-views`` and ``revb-scan-sim`` are listed as not run
================================== ==========================================================================

Not checked
-----------

The two whole sign-off runs were not run.
Every other part of ``make signoff`` ran in one call from an empty build folder (``BUILD=build/clean ECO_ADDED_LIMIT=160`` with the two runs taken out of ``SIGNOFF_PARTS``) and passed in 6 min 20 s, with both routed DEFs and the synthesised netlist byte for byte equal to the copies of runs r07 and r08 in the build folder.
The design file of revision B names its RTL copy under ``build/``, so that call synthesised revision B from the copy in the main build folder.
With the budget of 150 cells, ``make signoff`` fails at ``eco`` and leaves out every part of revision B; ``ECO_ADDED_LIMIT=160`` lets them run.
The timing check leaves out the scan ports, the resets and the test controls, and compares the models at the flat timing's own slews and load only.
The hand-off netlist keeps the tap, fill and decap cells, and a tap cell has no Liberty model.
