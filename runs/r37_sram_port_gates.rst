Run 37: gated line-buffer port clocks on the derivative, release 1.7
====================================================================

The derivative was built by the whole flow at eight threads a step from its RTL with the slope hold and ``compact/sram_gate.patch``, which gives each of the twelve line-buffer port clocks a clock gate whose enable is the port's select OR a previous-select register on the gated clock.
Its flow places each gate, its register and its enable's OR at the macro's clock pin after global placement (``settings::sram_gates_at_pins``).
The first build found one fault, which was mended at its cause; the second build is release 1.7's layout.

============ ============ ================================================= ==============================================
build        DEF          sign-off and checks                               cause and fix
============ ============ ================================================= ==============================================
1            ``a9f2e438`` SIGNOFF FAIL: one met3 hole of 0.105 um2 at       the detailed router closed a loop of one net
                          (2246.73, 316.14) against m3.7's 0.2 um2; the     (``net13981``) round the hole, which its own
                          goal's pending row with nothing failing under     check does not report; the repair stage now
                          it, and the record of release 1.6's figures       finds holes under each metal's least area
                                                                            (``scripts/metal_holes.py``) and routes the
                                                                            nets round them again; the row is removed and
                                                                            the figures recorded
2            ``14640ac4`` SIGNOFF PASS, 31 passed, 127.09 mW; every         release 1.7's layout
                          project script passes
============ ============ ================================================= ==============================================

The first build's synthesis, placement and routing ran before the estimate below was written into the specification; the estimate takes only run r32's figures and the select shares that the plan gives.

Repair of the second build::

    repair: routed setup 0.296 ns, hold 0.078 ns, against margins of 0.100 and 0.000 ns
    repair: 4 pins over a slew or capacitance limit
    metal holes: met3 hole of 0.105 um2 at (2246.560, 315.985) to (2246.905, 316.290), nets net13981
    repair: 1 nets around small metal holes routed again
    metal holes: 0 holes, 0 nets around them
    repair: cells added 32, resized 5, moved 0, nets routed again 72

``signoff run signoff/pecten_pfc_compact.toml`` on the second build gave::

    PASS  drc          3 of 3 items passed, 691 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=127.09 period_ns=11.76 setup_slack_ns=0.29684 hold_slack_ns=0.082371 ...
    SIGNOFF PASS pecten_pfc_compact: 31 passed; not applicable: frozen, levels, faults

The project's scripts then passed on the layout: ``make compact-equiv``, ``compact-handoff``, ``compact-check-views``, ``compact-scan-sim``, ``compact-capture-check`` (60 of 60 clock gates seen closed and open), ``compact-gate-faults``, ``compact-xprop-sim``, ``compact-clock-report``, ``compact-check-floorplan`` (85 clusters, 1,360 cells, farthest register 118.6 um), ``compact-sram-read``, ``compact-pins``, ``compact-status-port-sim``, ``compact-slope-hold-compare`` (200 stripes, 4,069 writes in flight), ``compact-peak-sim``, ``compact-peak-netlist``, ``compact-dense-stages`` and ``compact-power``.

Power
-----

=================================== ============== ============== ==============
figure                              estimate       workload       peak
=================================== ============== ============== ==============
line-buffer SRAMs, Liberty          7.0 mW         6.99 mW        7.20 mW
saving on them against release 1.6  21.3 mW        21.3 mW        21.1 mW
gates, registers and ORs            0.15 mW        see below      see below
total                               123.3 mW       127.09 mW      142.23 mW
release 1.6                                        144.45 mW      158.55 mW
=================================== ============== ============== ==============

The workload is sign-off's figure, split by ``make compact-power-signoff``; the peak is the flow's report on the same layout, which gives 127.08 mW for the workload.
The saving on the line-buffer macros is the estimate's, but the total is 3.8 mW above it.
The clock class is 18.99 mW against 16.51 mW: the tree builder made 992 buffers against 672 in release 1.6, and a trial build with the gates left where global placement put them (``settings::sram_gates_at_pins`` off, through the tree only) made 927, so most of the rise comes with the new netlist's placement, whose wire at global placement is 6% longer (2.470 m against 2.323 m of half-perimeter).
Repair and hold buffers draw 9.81 mW against 8.78 mW, and the coefficient unit 11.88 mW against 11.12 mW.
The 60 clock gates draw 0.35 mW against 0.39 mW for release 1.6's 48, so the twelve new gates are within the stage gates' own change.

By port clock on the workload (``scripts/power_breakdown.py``), port 0 of each line-buffer macro has 0.316 to 0.349 edges a cycle and port 1 0.142 to 0.158, against one on the free clock; the column-sum ports keep one.

Timing
------

Every gated net has the ``sram_clock`` buffer and a root buffer of the tree builder on it (``clkbuf_0__00685_`` to ``clkbuf_0__00696_``), which drives the previous-select register, and each gate stands within 20 um of its macro's clock pin.

Clock report, func, line-buffer clock pins (ns, ranges over the six macros)::

    port corner   gate in       gate out      macro pin     launch        capture
    0    ss_100C  4.38 to 4.57  4.66 to 4.90  4.95 to 5.18  5.04 to 5.17  4.93 to 5.04
    1    ss_100C  4.45 to 4.65  4.75 to 4.95  5.01 to 5.21  4.89 to 5.17  4.94 to 5.08
    0    ff_n40C  1.60 to 1.71  1.70 to 1.81  1.80 to 1.92  1.83 to 1.90  1.82 to 1.86
    1    ff_n40C  1.65 to 1.74  1.75 to 1.84  1.84 to 1.93  1.80 to 1.89  1.83 to 1.87
    release 1.6, ss_100C, no gate:            4.68 to 4.81  4.72 to 4.83  4.69 to 4.83

=============================================== ============== ==============
figure                                          release 1.6    release 1.7
=============================================== ============== ==============
SRAM read, worst, ss_100C_1v60                  +3.495 ns      +3.171 ns
                                                (``u_lb3``)    (``u_lb2``)
hold at the line-buffer macro inputs, ff        +0.223 ns      +0.217 ns
hold at any SRAM input, ff                      +0.169 ns      +0.175 ns
clock-path slew, worst, ss_100C_1v60            0.276 ns       0.293 ns
pix_clk spread of arrivals, ss_100C_1v60        0.287 ns       0.510 ns
setup, func, ss_100C_1v60 (sign-off)            +0.374 ns      +0.297 ns
hold, ff_n40C_1v95 (sign-off)                   +0.079 ns      +0.082 ns
stage 18, worst slack                           +2.948 ns      +1.858 ns
stage 19, worst slack                           +1.617 ns      +1.964 ns
spare BUF_4 tapped in, cost, stages 18 and 19   1.221, 1.085   1.094, 0.562 ns
=============================================== ============== ==============

Release 1.6's figures at the macros come from the same reports run on its layout of run r34 (DEF ``b6fa2659``); a rebuild at faab2c3 in a worktree of its own gave the same checksum.

Test
----

The scan view of release 1.7 counts 396 unobserved cells, and the rule of release 1.6 gives 384 on the same netlist: the twelve ORs of the gates' enables are the difference.
Release 1.6's netlist gives 444 under either rule, since no SRAM clock is gated there.
On a copy of release 1.7's netlist with each previous-select register moved to its gate's free clock, the view failed::

    scan view: 12 clock gates of SRAM clocks, 0 of them clocking a scan flop
    scan view: FAIL, u_linebuf.u_lb0.u_gate0.u_gate gates an SRAM clock and clocks no scan flop, so a gate that fails to open is not observed

``make compact-gate-faults`` forces each fault through the whole capture check (320 patterns); the columns count load errors in shift, flop mismatches and output mismatches:

=============================== ============ ================ ============ ========
fault, on each of the 12 gates  shift        flops            outputs      caught
=============================== ============ ================ ============ ========
gate output stuck at 0          29,760 to    0                0 to 10,560  12 of 12
                                222,080
enable stuck at 0               0            116 to 148       0            12 of 12
enable stuck at 1               0            0                0            0 of 12
=============================== ============ ================ ============ ========

On the copy with the registers on the free clock every one of the 24 stuck-at-0 faults escaped, and the script failed (``gate faults: FAIL, 24 problems``).
An enable stuck at 1 clocks its port on every edge while the port stays deselected, so it is not observed by any test; it is listed in the integration notes.

The peak stripe in Verilator
----------------------------

Verilator 5.046 runs the kit's sequential primitives (``udp_dff$P``, ``$PR`` and ``$PS`` in its ``primitives.v``) as blocking updates, and schedules them ahead of an SRAM model's ``always @(posedge clk)`` input registers on the same edge, so a model can register a flop's value from after the edge.
On the netlist of an earlier derivative build, probed cycle by cycle against the RTL, the first difference was the column-sum macros' registered ``csb1`` at the pix_clk edge of cycle 536, which sets ``u_stats.slot_s1``: the netlist registered the new select.
From cycle 540 the column-sum macros took ``csb0``, ``web0`` and ``din0`` one edge early, so each column's sum was written at the previous column's address, and the next row read it back; R and B then differ from pixel (5, 5) on, while G, which comes straight from the line buffer, stays right.
One flop, an inverter and a register on the same edge show it alone: Verilator with the kit's primitives fails and the four-state simulator passes.
The gates are not the cause, but a gate in the same form fails the same way.

Release 1.7's netlist in Verilator with the kit's primitives fails the same way (``peak: FAIL, 9345 errors``), and with the primitives made nonblocking (``scripts/verilator_primitives.py``) it passes (``peak: pass, 9328 interior pixels qualify of 9328, window cycles 3120 to 12822``, ``make compact-peak-netlist``); the four-state simulator passes it with the kit's own, in ``make compact-power``.
Every netlist run in Verilator, the scan shift included, now reads the nonblocking primitives.
Sign-off's gate simulation, with models of its own, passed on the derivative's layout.

Routing
-------

=========== ============ ================================ ==================
threads     DEF          routing stage's global route     detailed routing
=========== ============ ================================ ==================
4           ``14640ac4`` 75 tracks on 75 edges            0 violations
8           ``14640ac4`` 75 tracks on 75 edges            0 violations
12          ``14640ac4`` 75 tracks on 75 edges            0 violations
=========== ============ ================================ ==================

The three builds differ only in ``THREADS`` and give the same layout, so the worst and the median are 75 tracks; release 1.7's layout is the eight-thread build, as ``make signoff`` runs.
Every overflowing edge has free tracks after rerouting, and detailed routing and the repair stage end with no violation.
The overflow lies on horizontal met1 and met3 edges of the spine at x = 1,500 to 1,700 um (``flow/congestion.rpt``), where 88% of the spine's horizontal tracks are taken, against 64% in release 1.6.
The new netlist's global placement put 54 cells of the correction unit and 1,737 buffers of repair and the tree in that span, against one and 1,259 in release 1.6, so the coefficient unit's nets to the correction unit and the pix_clk trunk cross there.
The line-buffer channels carry at most 71 wires on 130 tracks after the tree (``make compact-congestion CONGESTION_STAGE=cts``), so the port gates' enables made no hot spot there.
No fix was tried, since detailed routing clears the overflow and the span is set by where global placement put the units.

``runs/compact.png`` is the layout at the scale of ``final.png``, ``runs/compact_power.png`` its power density on the workload over 20 um tiles, black to white at 400 mW/mm2 (the densest tile is 350 mW/mm2), from sign-off's per-instance table, and ``runs/compact_congestion.png`` the demand of its first global route against capacity.

Not done or not met
-------------------

- The overflow of 75 tracks is above release 1.6's 24, and its aim of zero is not met.
- The clock tree draws 2.5 mW more than release 1.6's, from the tree that the new placement called for; no tree setting was tried, since run r33 found none that kept skew and slew.
- The saving rests on the SRAM Liberty, which charges a deselected edge like a selected one, so part of it is the model's pessimism removed.
- An enable stuck at 1 is observed by no test.
- The derivative carries 85 spare clusters, seven more than the next base's 78, since the registers at port 1's clock pins lie beyond the grid's reach.
