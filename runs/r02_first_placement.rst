Run 02: floorplan and first placement
=====================================

Commit d6cfa22 on RTL 6eeab45, ``make place``, with scan flops, 41 clock gates, 5% derates, ideal clocks, at ss_100C_1v60.

Two floorplans were tried.
With the macro rows flush against the north and south core edges, all 300 port-1 read-data pins (on the far edge of every macro) broke their 27.6 fF load limit, at about 100 fF, because no row lay near them for a register or buffer.
A 48 um strip of rows between each macro row and the core edge cured it (derivation in the specification, Floorplan), and the strips are wide enough to get taps.

Before repair the worst path, at -1.46 ns, ran from the line buffer's leaving-pixel read registers through the 6:1 read mux into the 10x10 products of cycle 3 (``u_linebuf`` to ``u_stats.leave_terms_s4``).
Repair sized it to pass, so the RTL was left as it is.

====== ========= ========= ====== ======================================================
mode   WNS       TNS       hold   worst endpoint
====== ========= ========= ====== ======================================================
func   +0.946 ns 0         n/a    ``u_horiz.first_col_s6`` to ``u_horiz.box_s7[16]``
shift  +2.183 ns 0         n/a    reset release paths
====== ========= ========= ====== ======================================================

Placed: 23,550 cells and 43,900 taps, 274,969 um2 of standard cells, utilisation 45.0% at the floorplan and 47.1% after placement.
Eight chains of 682 or 683 flops on pix_clk and 53 on reg_clk, none ending on a synchroniser's first stage; scan_en drives 4,873 pins through 398 buffers.
The power grid left every SRAM's supply ring cut off from the met4 straps (PSM-9098), which run 03 takes up.
Hold was not judged before the clock tree.
