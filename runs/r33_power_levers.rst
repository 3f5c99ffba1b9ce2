Run 33: the derivative's power levers, tried one by one
=======================================================

Each lever was first tried on its own build of the derivative (``make compact-repair`` in a build folder of its own, four threads a step, with the lever's settings added to ``compact/flow.tcl``), and judged by the flow's own power report on the repaired, routed layout (``make compact-power``): the layout's netlist simulated again on the bench's workload and on the peak stripe, read by report_power with the flow's extracted SPEF.
On release 1.5's settings this build reproduced the released layout exactly (DEF ``ddcc94a0``) and its report gave 151.14 mW on the workload, against sign-off's 151.15 mW, so the flow's figures are compared without correction.
The clock tree's settings were also tried on release 1.5's placement alone, where the report reads the clock class on placement estimates.
Those tree settings and builds t1 and t2 ran while the breakdown of run r32 was being made, before its estimates were written; the other builds ran after.

Clock
-----

Tree settings on release 1.5's placement (``flow/cts.tcl``; clock power on placement estimates, 10.1 mW in the released build):

=============================================== ======= ========= ============== ========== ===========
setting                                         buffers wire      insertion      skew       clock power
=============================================== ======= ========= ============== ========== ===========
as released                                     740     176.4 mm  3.98 to 4.22   241 ps     10.1 mW
clock gates at their registers' centre          935     173.1 mm  5.03 to 5.28   253 ps     10.6 mW
leaf clusters of 32 sinks                       778     180.5 mm  4.42 to 4.64   223 ps     10.4 mW
leaf clusters of 20 sinks within 80 um          1,421   187.4 mm  4.60 to 4.86   266 ps     11.3 mW
leaves aimed at 0.25 ns of slew                 1,113   183.7 mm  5.84 to 6.09   248 ps     11.3 mW
leaf clusters of 40 sinks within 150 um         849     173.3 mm  4.23 to 4.70   468 ps     9.3 mW
skew bound of 0.25 or 0.35 ns                   740     176.4 mm  3.98 to 4.22   241 ps     10.1 mW
=============================================== ======= ========= ============== ========== ===========

Global placement had left ten of the 41 clock gates 600 to 970 um from their registers' centre (``u_horiz.u_gate_s7`` 970 um, ``u_colsum.u_gate_s5`` 850 um, ``u_coef.u_gate_s8`` 846 um).
Moved to the centre, they shortened the gated nets, but the tree then had to reach them from the root and came out 1 ns later, with 195 more buffers.
Every sink is on a gate's own net, so the sinks are already clustered by gate.
Larger leaf clusters gave the only saving, 0.8 mW, with 468 ps of skew and 300 ps of slew at a register, which the plan rules out, and the skew bound did not bind: the builder's tree already has 241 ps under a bound of 150 ps, as the released tree does, and it is the same under any bound.
No tree setting was kept.

Whole builds
------------

=== ================================================ ========= ======== ======== ========= ====== ======= ======= ========
no. settings                                         workload  peak     clock    hold      setup  hold    GR      GR wire
                                                                        buffers  buffers                  tracks
=== ================================================ ========= ======== ======== ========= ====== ======= ======= ========
t0  as released                                      151.14    160.02   740      1,900     +0.661 +0.129  16      2.962 m
t1  power recovery at placement, hold margin 0.08    154.24    n/a      1,102    2,878     +0.215 +0.062  8       2.908 m
t2  t1, clock gates at their registers' centre       153.45    n/a      982      1,875     +0.250 +0.087  5       2.951 m
a1  power recovery after the tree, hold margin 0.08  151.02    159.88   740      1,661     +0.588 +0.084  10      2.952 m
t5  slope hold                                       145.13    159.39   778      1,699     +0.636 +0.124  9       2.889 m
t4  slope hold, hold margin 0.08                     145.00    159.24   778      1,703     +0.701 +0.090  15      2.872 m
t3  slope hold, a1's settings                        144.89    158.99   778      1,692     +0.271 +0.090  24      2.871 m
t6  t4, clock gates at their registers' centre       145.85    160.33   858      1,354     +0.669 +0.090  35      2.868 m
t7  t4, 1,000 nets weighted 4                        150.08    165.99   978      1,487     +1.099 +0.086  196     3.268 m
t8  t4, 300 nets weighted 2                          147.49    162.32   1,020    1,179     +0.496 +0.076  774     3.082 m
t9  t3, setup reserve of 1.25 ns in stages 18, 19    144.86    159.00   778      1,708     +0.267 +0.090  26      2.873 m
=== ================================================ ========= ======== ======== ========= ====== ======= ======= ========

Power is in mW, with the SRAMs' 50 mW; slacks are the flow's at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) in func after the repair stage, and GR is the routing stage's global route.
The trials built at four threads, so their layouts differ in detail from a build at eight.

Buffers and sizes.
Power recovery (``repair_timing -recover_power``) at placement downsized 1,134 cells and upsized 985, and took the placement's setup slack from +1.04 to +0.27 ns; the tree built on it then had 1,102 buffers and 5.1 ns of insertion against 740 and 4.0 ns, and the clock class rose 2.5 mW (t1).
After the tree, with the clock nets, the clock gates and stages 18 and 19 held, it kept 0.3 ns of setup and changed little (a1 against release 1.5's settings at four threads, 0.12 mW).
Hold repair to 0.08 ns in place of 0.15 ns left 240 fewer hold buffers and 0.09 ns of hold at the fast corner (a1, t4), and saved about 0.1 mW.
Placement's setup repair itself resizes thousands of cells together (``Resized 12225 instances: 9518 up``, with two endpoints failing before it); the flow's commands give it no way to size only the failing paths, so this was left as it is.

Wire.
``scripts/power_nets.py`` ranks the synthesised nets by the switching power of their drivers and of the repair buffers behind them in t5's layout, and leaves out drivers at x = 1,918 to 2,132 um; the first 1,000 carry 7.1 mW of the 14.3 mW.
Weighted 4 in global placement (``settings::power_nets``), they pulled their cells together and stretched the rest: the global route's wire grew 14% and its overflow to 196 tracks (t7).
300 nets weighted 2 overflowed by 774 tracks (t8).
No weighting was kept.

Slope hold.
The RTL change alone saved 6.0 mW on the workload (t5 against t0) and 0.6 mW at the peak, where it was to save nothing; the peak figure moves by that much between layouts of the same RTL (t4 against t3).

Reserve in stages 18 and 19.
The tap costs of run r32, 1.23 ns into stage 18 and 0.81 ns into stage 19, set a reserve of 1.25 ns.
Without it, the worst slack through stage 19 fell to 0.34 ns (t3) and 0.91 ns (t5), where a tapped BUF_4 after an o21ai_0 would miss by 1.09 ns (t3).
The flow now times the paths into those registers against the period less the reserve (``settings::spare_reserve``), so repair keeps it (t9), at no cost in power and with 16 more tracks of overflow.

================ ======== ============== =================== ====================
layout           stage    worst slack    drives on the 55    tap cost
                          (ss_100C_1v60) worst paths
================ ======== ============== =================== ====================
release 1.5      18       +2.432 ns      1: 328, 2: 172      1.226 ns
release 1.5      19       +1.359 ns      1: 174, 2: 108      0.812 ns
t5               18       +1.011 ns      1: 221, 2: 207      1.009 ns
t5               19       +0.913 ns      1: 121, 2: 116      0.710 ns
t3               18       +1.129 ns      1: 110, 2: 294      0.553 ns
t3               19       +0.339 ns      1: 142, 2: 95       1.468 ns
t9               18       +3.946 ns      1: 285, 2: 191      0.564 ns
t9               19       +1.575 ns      1: 177, 2: 73       1.037 ns
================ ======== ============== =================== ====================

The drives are counted over the cells that drive a net on each register's worst path (``make compact-dense-stages``).

Settings taken into the derivative: the slope hold, hold repair to 0.08 ns, power recovery after the tree with 0.3 ns kept, and the reserve of 1.25 ns in stages 18 and 19.
