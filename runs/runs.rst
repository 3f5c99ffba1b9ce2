Runs
====

Each run that decided something has a record beside this table.
Slacks are in ns at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, in the func mode, from the flow's own reports, except r05, r07 and r11 to r19, whose figures are the sign-off command's worst over every mode and corner.

===== ============================ ================= ======= ===== ======= ======== ===== ============= ========
run   what                         stage reached     WNS     TNS   hold    overflow DRC   std-cell area commit
===== ============================ ================= ======= ===== ======= ======== ===== ============= ========
r01   first synthesis, RADIUS 5, 4 synthesis         n/a     n/a   n/a     n/a      n/a   202,621 um2   6eeab45
r02   floorplan, first placement   placement         +0.946  0     n/a     n/a      n/a   274,969 um2   d6cfa22
r03   clock tree, routing, GDS     GDS               +0.829  0     +0.122  0        0     290,826 um2   1baaa49
r04   revision B regulariser stage placement         +1.469  0     n/a     n/a      n/a   n/a           1baaa49
r05   first whole sign-off         sign-off          +0.928  0     +0.114  0        0     290,830 um2   891cce0
r06   own checks on bad inputs     n/a               n/a     n/a   n/a     n/a      n/a   n/a           1baaa49
r07   SRAM feeds, sign-off         SIGNOFF PASS      +0.848  0     +0.105  0        0     284,070 um2   cb0fa58
r08   revision B ECO, sign-off     SIGNOFF FAIL      +0.439  0     +0.105  0        0     285,780 um2   0177cb6
r09   hand-off views, A and B      views checked     n/a     n/a   n/a     n/a      n/a   n/a           9b21c2e
r10   SRAM ports, STATUS test      n/a               n/a     n/a   n/a     n/a      n/a   n/a           899f007
r11   revision B within budget     SIGNOFF PASS      +0.419  0     +0.105  0        0     286,003 um2   f1bf1ea
r12   make signoff, revision A     SIGNOFF PASS      +0.848  0     +0.105  0        0     284,070 um2   8c3c4f3
r12   make signoff, revision B     SIGNOFF PASS      +0.419  0     +0.105  0        0     286,003 um2   8c3c4f3
r13   release runs, A and B        SIGNOFF PASS      +0.419  0     +0.105  0        0     n/a           8c3c4f3
r14   release 1.1 rebuild, A       SIGNOFF FAIL      +0.789  0     +0.121  0        0     279,940 um2   e9b71c6
r14   release 1.1 ECO, B           SIGNOFF FAIL      +0.446  0     +0.122  0        0     281,890 um2   6b850bf
r15   make signoff, revision A     SIGNOFF PASS      +0.789  0     +0.121  0        0     279,940 um2   d3fee06
r15   make signoff, revision B     SIGNOFF PASS      +0.446  0     +0.122  0        0     281,890 um2   d3fee06
r16   release runs, A and B        SIGNOFF PASS      +0.446  0     +0.121  0        0     n/a           d3fee06
r17   100 MHz grade, first build   SIGNOFF PASS      +0.387  0     +0.126  0        0     317,881 um2   b5c3fe5
r18   make signoff, revision A     SIGNOFF PASS      +0.789  0     +0.121  0        0     279,940 um2   23eafbd
r18   make signoff, revision B     SIGNOFF PASS      +0.446  0     +0.122  0        0     281,890 um2   23eafbd
r18   make signoff, 100 MHz grade  SIGNOFF PASS      +0.387  0     +0.126  0        0     317,880 um2   23eafbd
r19   release runs, A, B, grade    SIGNOFF PASS      +0.387  0     +0.121  0        0     n/a           23eafbd
r20   grade with spares, SDC read  SIGNOFF PASS      +0.314  0     +0.122  0        0     301,657 um2   1188552
r21   flow against sign-off        n/a               +0.313  0     n/a     n/a      n/a   n/a           1188552
r22   revision C, metal-only ECO   GDS               -0.941  -1.39 +0.122  n/a      0     n/a           3157666
r23   make signoff, revision A     SIGNOFF PASS      +0.789  0     +0.121  0        0     279,940 um2   ce279e4
r23   make signoff, revision B     SIGNOFF PASS      +0.446  0     +0.122  0        0     281,887 um2   ce279e4
r23   make signoff, 100 MHz grade  SIGNOFF PASS      +0.314  0     +0.122  0        0     301,657 um2   ce279e4
r23   make signoff, revision C     SIGNOFF OPEN      -0.939  -1.39 +0.122  0        0     301,657 um2   ce279e4
r24   release runs, four products  PASS; C FAIL      -0.939  -1.39 +0.121  0        0     n/a           ce279e4
r25   revision C, attempts 2 and 3 SIGNOFF PASS      +0.108  0     +0.122  0        0     301,657 um2   5f72678
r26   make signoff, revision A     SIGNOFF PASS      +0.789  0     +0.121  0        0     279,940 um2   00e3d6f
r26   make signoff, revision B     SIGNOFF PASS      +0.446  0     +0.122  0        0     281,887 um2   00e3d6f
r26   make signoff, 100 MHz grade  SIGNOFF PASS      +0.314  0     +0.122  0        0     301,657 um2   00e3d6f
r26   make signoff, revision C     SIGNOFF PASS      +0.108  0     +0.122  0        0     301,657 um2   00e3d6f
r27   release runs, four products  SIGNOFF PASS      +0.108  0     +0.121  0        0     n/a           00e3d6f
r28   derivative, 13 floorplans    GDS               +0.576  0     +0.117  16       0     n/a           4dc1833
r29   derivative, sign-off         SIGNOFF PASS      +0.661  0     +0.129  16       0     309,918 um2   a2c75e0
r30   make signoff, revision A     SIGNOFF PASS      +0.789  0     +0.121  0        0     279,940 um2   4b67819
r30   make signoff, revision B     SIGNOFF PASS      +0.446  0     +0.122  0        0     281,887 um2   4b67819
r30   make signoff, 100 MHz grade  SIGNOFF PASS      +0.314  0     +0.122  0        0     301,657 um2   4b67819
r30   make signoff, revision C     SIGNOFF PASS      +0.108  0     +0.122  0        0     301,657 um2   4b67819
r30   make signoff, derivative     SIGNOFF PASS      +0.661  0     +0.129  16       0     309,918 um2   4b67819
r31   release runs, five products  SIGNOFF PASS      +0.108  0     +0.121  n/a      0     n/a           4b67819
r32   derivative's power, split    power check       +0.661  0     +0.129  16       n/a   309,918 um2   61bf7f6
r33   derivative's power levers    GDS, 13 builds    +0.267  0     +0.090  26       0     n/a           1826834
r34   derivative 1.6, sign-off     SIGNOFF OPEN      +0.374  0     +0.079  24       0     310,801 um2   6efb05d
r35   make signoff, revision A     SIGNOFF PASS      +0.789  0     +0.121  0        0     279,940 um2   faab2c3
r35   make signoff, revision B     SIGNOFF PASS      +0.446  0     +0.122  0        0     281,887 um2   faab2c3
r35   make signoff, 100 MHz grade  SIGNOFF PASS      +0.314  0     +0.122  0        0     301,657 um2   faab2c3
r35   make signoff, revision C     SIGNOFF PASS      +0.108  0     +0.122  0        0     301,657 um2   faab2c3
r35   make signoff, derivative     SIGNOFF OPEN      +0.374  0     +0.079  24       0     310,801 um2   faab2c3
r36   release runs, five products  4 PASS, 1 FAIL    +0.108  0     +0.079  n/a      0     n/a           faab2c3
r37   derivative 1.7, build 1      SIGNOFF FAIL      +0.297  0     +0.082  75       1     319,768 um2   fa0bebb
r37   derivative 1.7, build 2      SIGNOFF PASS      +0.297  0     +0.082  75       0     319,768 um2   fa0bebb
r38   make signoff, revision A     SIGNOFF PASS      +0.789  0     +0.121  0        0     279,937 um2   c3096ec
r38   make signoff, revision B     SIGNOFF PASS      +0.446  0     +0.122  0        0     281,887 um2   c3096ec
r38   make signoff, 100 MHz grade  SIGNOFF PASS      +0.314  0     +0.122  0        0     301,657 um2   c3096ec
r38   make signoff, revision C     SIGNOFF PASS      +0.108  0     +0.122  0        0     301,657 um2   c3096ec
r38   make signoff, derivative     SIGNOFF PASS      +0.297  0     +0.082  75       0     319,768 um2   c3096ec
r39   release runs, five products  5 PASS            +0.108  0     +0.082  n/a      0     n/a           c3096ec
===== ============================ ================= ======= ===== ======= ======== ===== ============= ========

The r04 slack is that of the regulariser stage alone.
The layout picture ``final.png`` is of run r14's routed design of revision A, drawn by ``make runs/final.png``.
The pictures ``revb.png`` and ``revb_eco.png`` are of run r14's ECO layout, with the cells that the ECO adds in cyan, drawn by ``make runs/revb.png``.
The two r14 sign-off runs failed only on checks that their fixes then passed (the capture mode's crossing bounds, and the record of the figures that the capture mode changes), as the record of run r14 gives.
The picture ``grade_100mhz.png`` is of the 100 MHz grade's repaired layout as built in run r17, drawn by ``make runs/grade_100mhz.png``.
The r17 and later slacks of the grade are at its 10 ns period, and r19 gives the least over the three products. The r17 slack is that of the sign-off run on the repaired layout; the grade's placed slack at 10 ns, its histogram and its first sign-off run before the repair stage are in the record of run r17.
The r20 slacks are those of the grade as released in 1.3, from its sign-off run with ``--record``; the record of run r20 gives the grade's earlier builds of that run.
The r21 slack is the flow's own timing of that layout, which sign-off gives as +0.314 ns.
The r22 slacks are revision C's in the flow's timing on sign-off's extraction (sign-off: -0.939 ns), with its hold at ff_n40C_1v95.
The picture ``grade_100mhz.png`` is of the grade as built in run r20, drawn by ``make runs/grade_100mhz.png``, and ``grade_100mhz_spares.png`` marks its 86 spare clusters (``make runs/grade_100mhz_spares.png``).
The pictures ``revc.png`` and ``revc_eco.png`` are of revision C's layout of run r22, with the grade's spares in yellow and the 13 that the ECO takes in cyan (``make runs/revc.png``).
The r23 and r24 figures are the sign-off command's; r24 gives the least slack and hold over the four products, and revision C's misses are those open in ``signoff/pending``.
The r25 figures are those of revision C's sign-off run with ``--record`` on the layout of attempt 3, kept; the record of run r25 gives the trial table of 16 candidates, attempt 2 dropped before routing, and the routed figures before sign-off.
The r26 and r27 figures are the sign-off command's; r27 gives the least slack and hold over the four products.
The pictures ``revc.png`` and ``revc_eco.png`` are now of run r25's layout, with the 13 spares that it takes in cyan (``make runs/revc.png``).
The r28 figures are the flow's, of trial 13 as built then, and the overflow is that of its routing stage's global route; the record of run r28 gives every trial's figures at placement and global route.
The r29 figures are the derivative's sign-off run with ``--record`` after the two fixes that its first run called for; its first run failed on the crossings and slew checks, as the record of run r29 gives.
The pictures ``compact.png`` and ``compact_congestion.png`` are of the derivative's final layout of run r29, at the scale of ``final.png`` (``make runs/compact.png``), and of the demand of its first global route against capacity (``make runs/compact_congestion.png``).
The r30 and r31 figures are the sign-off command's, and r31 gives the least slack and hold over the five products; the derivative's overflow is that of its routing stage's global route, which detailed routing clears.
The r32 figures are those of release 1.5's derivative, whose power the run splits; r33's are those of its build t9, and the record of run r33 gives every build's figures with its power on the workload and at the peak.
The r34 figures are the derivative's sign-off run with ``--record`` on its fourth build, SIGNOFF OPEN with only the power goal open; the record of run r34 gives the three builds before it and the faults that each found.
The pictures ``compact.png``, ``compact_congestion.png`` and ``compact_power.png`` are of the derivative's layout of run r34 (``make runs/compact.png``, ``runs/compact_congestion.png`` and ``runs/compact_power.png``), the last its power density on the workload from sign-off's per-instance table.
The r35 and r36 figures are the sign-off command's; r36 gives the least slack and hold over the five products, and its derivative fails the release bar on its open power goal alone, as the record of run r36 gives.
The r37 figures are the derivative's sign-off runs on its two builds of release 1.7; the first build ran on the working tree of commit fa0bebb before its repair stage mended metal holes, and failed on one met3 hole, and the record of run r37 gives the builds at four and twelve threads, which came out the same.
The pictures ``compact.png``, ``compact_congestion.png`` and ``compact_power.png`` are now of the derivative's layout of run r37.
The r38 and r39 figures are the sign-off command's; r39 gives the least slack and hold over the five products, and the record of run r39 gives revision B's first release run, which the kernel stopped for lack of memory.
