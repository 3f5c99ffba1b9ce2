Run 29: the compact derivative's sign-off
=========================================

``make compact-gds`` built trial 13 of run r28 to GDS, eight threads a step, and ``signoff run signoff/pecten_pfc_compact.toml --record`` judged it.
The first run failed on two checks, each with one cause, and both were mended in the flow; the layout built with them gives SIGNOFF PASS.

First run: two failures
-----------------------

::

    FAIL  crossings    9 of 10 items passed, 265 s
            fail synchroniser/u_regs.request_toggle: u_regs.request_seen to u_regs.u_ack_sync.stage[0]: stage 2 of 3
            (u_regs.u_ack_sync.stage[1]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[7],
            u_regs.u_ack_sync.stage[2]
    FAIL  electrical   22 of 28 items passed, 526 s
            fail slew/func/ss_100C_1v60: 5 pins over; worst u_stats.enter_terms_s4[43]$_DFF_P_/D 1.444 ns (at most 0.75),
            u_stats.leave_terms_s4[43]$_DFF_P_/D 1.444 ns (at most 0.75)

Scan chain end.
The stitch orders each chain by location and kept only a synchroniser's first stage off the end of a chain.
In the derivative the register block lies in the gap, and the reg_clk chain's last flop by location was the middle stage of the acknowledge synchroniser, whose output then also drove ``scan_out[7]``.
The stitch now keeps every stage that feeds a further stage off the end (``inner_stage`` in ``flow/scan.tcl``): a first stage, or a flop whose D comes straight from such a stage and whose Q drives another flop's D straight.
The chain now ends on ``u_regs.transfer_wdata[11]``.

Tie cell.
Synthesis gives the constant bits of the products' registers (``enter_terms_s4`` and ``leave_terms_s4``, such as bit 43, which is bit 1 of G squared) one tie cell, ``_29793_``.
Placement put it at x = 332 um and the registers lie at x = 2,720 to 2,870 um; repair buffered the far end, but the 2.4 mm from the tie to the first buffers is driven by the tie itself, which repair does not buffer, and reached 1.444 ns of transition.
Each load of a tie cell now gets a tie of its own, 2 um from it, in the derivative's placement (``settings::tie_separation``, ``repair_tie_fanout``): 118 ties were added, and the spare clusters' ties, which are under dont_touch, keep their loads.

Both changes are in flow scripts that the released products share, and leave their layouts as they were: ``make eco``, ``make grade-gds`` and ``make revc-eco`` gave the DEF checksums of run r26 (``5872e240``, ``e7084c3d``, ``fc417ff0``, ``6b3c6d1b``, ``48084b45``, ``1ace2c42``).

Second run
----------

The layout built with both fixes (DEF checksum ``ddcc94a0``) gave SIGNOFF PASS with ``--record``, which wrote the derivative's figures to ``runs/signoff.csv``:

::

    PASS  crossings    10 of 10 items passed, 127 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  electrical   28 of 28 items passed, 138 s
    PASS  slack        66 of 66 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  lvs          11 of 11 items passed, 799 s
    PASS  ir           2 of 2 items passed, 860 s
    PASS  drc          3 of 3 items passed, 1086 s
    figures: ... die_area_um2=3.9581e+06 core_area_um2=3.862e+06 cell_area_um2=3.0992e+05 wire_length_um=2.3715e+06
      power_mw=151.15 period_ns=11.76 setup_slack_ns=0.66125 hold_slack_ns=0.12868 ...
    SIGNOFF PASS pecten_pfc_compact: 30 passed; not applicable: frozen, levels, faults, record

The project's own scripts then passed on that layout in the working build: ``make compact-equiv``, ``compact-scan-sim``, ``compact-capture-check``, ``compact-xprop-sim``, ``compact-clock-report``, ``compact-sram-read`` (+2.994 ns at ss_100C_1v60, an estimate), ``compact-handoff``, ``compact-check-views``, ``compact-check-floorplan``, ``compact-pins`` and ``compact-status-port-sim``.

============================== ============= =============
figure                         first run     second run
============================== ============= =============
setup, func, ss_100C_1v60      +0.576 ns     +0.661 ns
hold, ff_n40C_1v95             +0.117 ns     +0.129 ns
slew and capacitance           5 pins over   none
crossings                      1 item fails  pass
routing stage overflow         16            16
router violations              0             0
============================== ============= =============

Checks on bad inputs
--------------------

Each new part of the floorplan check was run once on a copy of this layout's DEF made wrong, and failed as it must:

======================================================= ===============================================================
input                                                   result
======================================================= ===============================================================
die 10 um wider than the slot                           ``check slot: FAIL``, die 3339.94 x 1188.64 um, beyond the slot
``s_axis_tdata[0]`` and ``[1]`` swapped                 ``check pin order: FAIL``, pixel input: pins out of order
``m_axis_tdata[5]`` moved to 1 um from its neighbour    ``check pin order: FAIL``, 1.00 um apart, under 2.0 um
``u_regs.cfg_eps[0]`` moved to x = 1,000 um             ``check register block: FAIL``, outside the gap
the grade's DEF held to the next base's clusters        ``check spare cells: FAIL``, every cluster not the planned cells
this DEF held to the released clusters                  ``check spare cells: FAIL``, every cluster not the planned cells
one pin of ``doc/pin_map_compact.rst`` moved by 2 um    ``make compact-pins`` fails: the committed map differs
======================================================= ===============================================================

The two spare-cluster cases first stopped the check with a Python error, since no cluster was left to measure the reach from; the check now reports that no cluster holds the planned cells and fails.

