Run 01: first synthesis at both radii
=====================================

Commit 6eeab45, ``make synth`` and ``make synth-r4``, slow corner (ss_100C_1v60), every register kept under its RTL name.

====== ======= ========= =============== ==========================
RADIUS cells   registers area (um2)      estimated slack at 11.76 ns
====== ======= ========= =============== ==========================
5      18,275  4,832     2,672,702       +0.02 ns
4      18,226  4,604     2,670,279       +0.04 ns
====== ======= ========= =============== ==========================

The area includes the ten SRAM macros (2,470,081 um2), so the standard cells take about 0.20 mm2.
The radii differ by 228 registers of the horizontal delay line and hardly at all in cells, as review finding 9 expected.
RADIUS 5 is built.
Both counts are far below the planned 39,000 cells, so the specification's planned size was corrected to the measured one, and no logic was added to reach a size.
The locked limit states 78,000 cells, which the size check allows 1.5 times; that figure is listed as open because it misstates the planned size.

The synthesis estimate puts the latest path from the first-row flag into the column update (``u_stats.first_row_s4`` to ``u_colsum.col_s5``), and says that a build for speed would have about 3.2 ns to spare, which it trades for area.
