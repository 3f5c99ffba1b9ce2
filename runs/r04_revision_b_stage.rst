Run 04: the revision B regulariser stage
========================================

The revision B RTL (``eco/revb_rtl.patch`` on commit 1baaa49) was synthesised at the slow corner and placed by the same flow, to measure the stage that computes ``EPS + LOWLIGHT_GAIN * (SG >> 7)`` into the regulariser register (review finding 6).

======================================== ============
measure                                  slack
======================================== ============
synthesis estimate, before repair        -0.722 ns
placed, ss_100C_1v60, 5% OCV, scan flops +1.469 ns
======================================== ============

The placed path runs from ``u_coef.sg_s8[9]`` through the 4x10 product and the 17-bit sum into ``u_coef.regulariser_s9[14]``, 9.46 ns of arrival against 10.93 ns required.
Synthesis trades spare time for area, so the small logic of this stage is built from the slowest cells, and repair leaves a path that meets alone.
The stage misses the 1.5 ns reserve that the plan asks for by 0.03 ns.
The margin is listed as open.
The next step is to build this stage's cells for speed, which the ECO script can do since it places the new logic itself; the plan's remedy, moving revision A's stage boundary, is kept for the case where that fails.
