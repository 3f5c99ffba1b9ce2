Run 12: one make signoff for both revisions from a clean checkout
=================================================================

``make signoff`` at commit 8c3c4f3, in a fresh clone whose ``build/`` was an empty folder, with eight threads.
It took 43 minutes 15 seconds of wall time (146 minutes of processor time), and every part passed::

    signoff: gds
    signoff: handoff
    signoff: check-views
    signoff: eco
    signoff: revb-equiv
    signoff: revb-handoff
    signoff: revb-check-views
    signoff: reva-scan-sim
    signoff: reva-xprop-sim
    signoff: reva-clock-report
    signoff: revb-scan-sim
    signoff: revb-xprop-sim
    signoff: revb-clock-report
    signoff: reva-signoff
    signoff: revb-signoff
    signoff: every part passed

The ECO built the same layout as in run r11 (136 cells added, 0 removed, 18 resized, 0 moved, the same slacks), and the routed layout of revision A gave the same figures as run r07.

Verdicts
--------

::

    SIGNOFF PASS pecten_pfc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pecten_pfc_revb: 32 passed; not applicable: levels, faults

=============================== ============================ ============================
figure                          revision A                   revision B
=============================== ============================ ============================
setup, ss_100C_1v60             +0.848 ns                    +0.419 ns
hold, ff_n40C_1v95              +0.105 ns                    +0.105 ns
clock-pin slew, tt_025C_1v80    133.8 ps (at most 150)       136.7 ps
port skew, pix_clk at ss        0.151 ns (at most 0.5)       0.152 ns
static IR drop, VSS             0.40% (7.1 mV), estimate     0.40% (7.1 mV), estimate
power                           140.1 mW, estimate           140.1 mW, estimate
die area                        6,051,036 um2 (at most       the same
                                6,100,000)
cells added and moved           n/a                          135 and 0 (at most 150 and 300)
synthesis                       18,297 cells                 18,541 cells
=============================== ============================ ============================

Sign-off counts 135 added cells where the ECO script counts 136, since the script counts the one antenna diode of its routing too.
The worst revision B setup path runs from ``u_regs.cfg_lowlight_gain[1]`` to ``u_coef.regulariser_s9[14]``, through the new term.

The project's own scripts on both layouts:

======================== ================================================ ================================================
script                   revision A                                       revision B
======================== ================================================ ================================================
``scan-sim``             8 chains traced and shifted intact, 1430 cycles  8 chains, chain 2 of 687 flops, 1438 cycles
``xprop-sim``            every control output known after both resets     the same
``clock-report``         4799 pix_clk sinks, spread 0.352 ns at ss        4803 pix_clk sinks
``check-views``          138 pins, 0 mismatches; worst arc +9.2 ps at ss  the same
                         against 25 ps
``revb-equiv``           n/a                                              EQUIVALENT
======================== ================================================ ================================================

What was not run: the DRC of both runs treats the SRAMs as black boxes and checks no density, and power and IR drop rest on the SRAMs' typical models, as the notes of both runs say.
