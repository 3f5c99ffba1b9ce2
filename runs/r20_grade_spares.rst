Run 20: spare cells in the 100 MHz grade, and its synthesis with its constraints read
======================================================================================

The grade was rebuilt by the whole flow with the new spare cell stage (``flow/spares.tcl``), turned on by its settings.
Each build ran ``make grade-gds`` at eight threads from the working tree; a grade build from synthesis to GDS took 2 to 7 minutes here.
The figures are the flow's own, func at ss_100C_1v60, unless the sign-off command is named.

Spare clusters
--------------

The first grid took the plan's 200 um pitch over the spine (17 x 4 clusters) and added clusters where a register lay more than 130 um from a centre after global placement.
That added 21 clusters, mostly at the corners of grid cells, whose farthest point lies 141 um from a centre.
With the pitch as an upper bound (18 x 4 clusters, 191.4 x 197.1 um) and a cover of 140 um, 7 were added, but the floorplan check then failed:

::

    check spare cells: FAIL
        cluster 06 holds [...], not the planned cells
        u_horiz.delay[1043]$_DFF_P_ lies 166.4 um from the nearest spare cluster, over 150 um
        and 33 more

Registers moved up to 14 um from global placement to the routed layout, and the check took a cluster's centre as the mean of its cell centres, which lies off the row of cells that the stage centres.
Three spare flops had been sized up to sdfxtp_2 by placement repair before the tree, which is allowed, since a flop is free until the tree is built.
The stage now sets odd rows off by half a column, which brings the grid's farthest point to about 122 um, and adds clusters for a cover of 120 um; the check takes the centre of a cluster's cells' bounding box and accepts any drive of the flop.
The grade then had 85 clusters (74 on the grid, 11 added) and its farthest register lay 121.5 um from a centre; built as released (below), it has 86 clusters (12 added) and its farthest register lies 122.7 um from one.

With cluster 66 deleted from that routed DEF, the check failed as it must:

::

    check spare cells: FAIL
        u_coef.mean_g_s16[3]$_DFF_P_ lies 165.5 um from the nearest spare cluster, over 150 um
        u_correct.bright_s17$_DFF_P_ lies 161.5 um from the nearest spare cluster, over 150 um
        ... 20 registers in all

The chain check failed too on that DEF, since cluster 66's flop had left a chain open.

Extraction
----------

The grade's first sign-off run with spares (setup +0.367 ns, hold +0.105 ns) failed only on the record of its figures, and the flow's timing of the same layout gave 0.000 ns.
Run r21 traced the difference to the router's own extraction.
With the grade's routed layouts extracted by OpenROAD's extractor and the kit's cut resistances, the flow's timing of that layout gave +0.366 ns.
The repair stage then worked on sign-off's slack: the grade rebuilt so was repaired from +0.227 to +0.270 ns (11 cells added, 5 resized), and its sign-off run gave SIGNOFF PASS at +0.270 ns (commit 8905924).

Synthesis without the pixel clock
---------------------------------

Sizing the grade by stage showed 14,982 cells at synthesis against 18,562 for the same RTL at 11.76 ns.
The synthesis log of the grade, from release 1.2 on, holds eight warnings of this kind:

::

    Warning: [SDC-002] grade_100mhz/flow.sdc:6: couldn't read "/work/main/constraints/clocks.sdc": no such file in the folders that may be read (...)
    Warning: [SDC-002] grade_100mhz/flow.sdc:17: set_input_delay: -clock must name one clock
    Note: [FLOW-040] 14982 cells, 4836 of them registers, area 2664060.8; the clock of 10.42 ns is met with 6.91 ns to spare

The grade's layout constraints source the project's files from ``constraints/``, which the synthesis tool was not given, so it had no pixel clock and mapped for area.
Placement's repair then rebuilt the arithmetic for 10 ns, which is why the release 1.2 layout held 30,898 cells and its worst paths were rebuilt cones.
``tools/synth.tcl`` now gives the folder, and every synthesis step fails on a warning that names a constraint file.
Revisions A and B read their constraints from that folder already: their netlists came out the same byte for byte.

===================================== ============ ============ ============
grade, func at ss_100C_1v60           release 1.2  spares,      spares,
                                      (run r18)    unread SDC   SDC read
===================================== ============ ============ ============
cells at synthesis                    14,972       14,972       19,634
spare cells                           0            1,105        1,118
placed setup slack                    +0.484       +0.540       +0.651
routed setup slack, flow              +0.091       +0.227       +0.313
repair stage                          1 added      11 added     none needed
final setup slack, sign-off           +0.387       +0.270       +0.313
cells in the layout                   30,898       not counted  28,242
===================================== ============ ============ ============

The routed figures of the last two columns are on sign-off's extraction, the first column's on the router's.
Cells in the layout leave out taps, fill and the SRAMs.
The last column's sign-off figure is that of run r23.

Layouts of revisions A and B
----------------------------

After each change of the shared flow (the spare stage, the extraction setting and the synthesis script), ``make eco`` rebuilt revisions A and B, and their placed, CTS and routed DEFs and revision B's ECO DEF kept the checksums of run r18 (``5872e240``, ``e7084c3d``, ``fc417ff0``, ``6b3c6d1b``).

Not checked
-----------

The 150 um reach rests on DR-18's transition figure for a NAND2_1; the slew of an existing small driver that a change taps is not bounded by it, and run r22 shows that it is the limit.
The grade with spares and the release 1.2 grade were not timed against each other path by path.
