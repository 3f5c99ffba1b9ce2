Run 03: clock tree, routing and GDS
===================================

Commit 1baaa49 (RTL b4c1a92), ``make gds handoff``, eight threads.

Clock tree
----------

Left to itself, the tree builder gave the SRAMs a tree of their own, clocked about 2.5 ns before the registers (1.5 against 4.2 ns at ss).
Hanging the macro clock pins on the register tree afterwards made their latency 6.8 ns, because the only ungated leaves lie in the spine, up to 2 mm away.
A ``clkbuf_4`` placed at each SRAM clock pin before the tree is built makes each macro a branch of its own, which the builder balances: the SRAM clock pins now arrive within the registers' own spread at every corner (4.10 to 4.29 ns at ss).
The timing-driven tree came out 2 ns deeper (6.3 ns at ss) with more skew and less slack, so the tree is built for skew alone, bounded at 150 ps, and timing is repaired after it.

====== =========== ========== ==========
clock  corner      skew       insertion
====== =========== ========== ==========
pix    ss_100C     0.195 ns   4.25 ns
pix    tt_025C     0.123 ns   2.34 ns
pix    ff_n40C     0.105 ns   1.56 ns
reg    ss_100C     < 0.01 ns  0.69 ns
====== =========== ========== ==========

The tree builder's own skew figure for pix_clk, 207 ps, misses the 150 ps bound it was given.

Routing
-------

Global-route capacity adjustments of 0.45 and 0.35 on met1 and met2 left two or three gcell edges over capacity; 0.30 on both, with 0.1 on met3 and met4, left none.
The power straps first ran to within 0.6 um of the SRAMs' met4 pins, and detailed routing kept 35 met4 spacing violations there; the straps now stop 3 um short of every macro, and routing is clean.

========================= ============ ============ ============ ======== ====== ==============
stage                     setup ss     setup ss     hold ff      overflow DRC    cell area um2
                          func         shift        func
========================= ============ ============ ============ ======== ====== ==============
placement (run 02)        +0.946       +2.183       n/a          n/a      n/a    274,969
tree, before repair       +0.050                    +0.035
tree, after repair        +0.542       +3.608       +0.139
global route              +0.928                    +0.150       0
final                     +0.829       +2.618       +0.122       0        0      290,826
========================= ============ ============ ============ ======== ====== ==============

TNS is 0 at every stage and corner. Repair added 711 hold buffers and 114 port buffers.

Sign-off, layout and timing groups
----------------------------------

``signoff run signoff/pecten_pfc.toml --only slack,electrical,clocks,placement,routing,antenna,macros,grid``::

    PASS  placement 4/4   PASS antenna 1/1   PASS slack 45/45   PASS macros 11/11
    PASS  clocks 16/16    PASS routing 6/6
    FAIL  grid        fail connected/VDD, connected/VSS: 2000 pins and shapes are cut off
    FAIL  electrical  fail slew/{func,shift}/{ss,tt,ff}: 172 pins over; worst u_linebuf.u_lb1.u_macro/addr1[3] 0.5437 ns (at most 0.04)
    figures: setup_slack_ns=0.928 hold_slack_ns=0.114 clock_skew_ns=0.204 clock_latency_ns=4.32
             clock_slew_ps=109 port_skew_ns=0.138 router_violations=0 utilisation_pct=47.4 placed_cells=25256

The slew failures are the SRAM address and mask pins against the kit's 0.04 ns limit, which no sky130hd cell meets; they are now listed as macro pins.
The grid failure is the SRAM supply rings.
Each ring sits in a pocket of its macro's abstract: an obstruction frame 0.14 um wide runs round every edge on met3 and met4, and the vccd1 ring lies inside the vssd1 ring on the same layers.
No met3 or met4 wire from outside can reach a ring without crossing the frame, so in the abstract the rings can be fed only from met5, which the specification leaves to the chip.
The drawn layout has no metal under the frame, so a corrected run-time abstract and met3/met4 feeds are the next fix.
With the macro supply pins taken off the nets, the grid itself passes ``check_power_grid``.

Not run in this record: DRC and LVS of the GDS, power and IR drop, gate-level simulation.
