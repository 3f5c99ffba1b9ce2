Run 15: release 1.1, one make signoff for both revisions from a clean checkout
==============================================================================

``make signoff`` at commit d3fee06, in a fresh clone whose ``build/`` was an empty folder, with eight threads.
It took 68 minutes 25 seconds of wall time on this machine (231 minutes of processor time), part of it beside a CI run, and every part passed::

    signoff: gds
    signoff: handoff
    signoff: check-views
    signoff: eco
    signoff: revb-equiv
    signoff: revb-handoff
    signoff: revb-check-views
    signoff: reva-scan-sim
    signoff: reva-capture-check
    signoff: reva-xprop-sim
    signoff: reva-clock-report
    signoff: revb-scan-sim
    signoff: revb-capture-check
    signoff: revb-xprop-sim
    signoff: revb-clock-report
    signoff: reva-signoff
    signoff: revb-signoff
    signoff: every part passed

The wall time is this machine's figure and differs from one machine to another; run r12 took 43 minutes here for release 1.0, with no capture checks and no third mode.
The layouts are those of run r14, with the same figures: the ECO added 143 cells, removed none, resized 16 and moved none.

Verdicts
--------

::

    SIGNOFF PASS pecten_pfc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc_revb: 31 passed; not applicable: lock, levels, faults

The lock check was not applicable because the clone lies outside the folder that holds the locked limits, so nothing was compared there; the release runs of run r16 compared them.

=============================== ============================ ============================
figure                          revision A                   revision B
=============================== ============================ ============================
setup, func, ss_100C_1v60       +0.789 ns                    +0.446 ns
setup, shift                    +2.034 ns                    +2.026 ns
setup, capture                  +2.034 ns                    +2.026 ns
hold, every mode, ff_n40C_1v95  +0.121 ns                    +0.122 ns
clock-pin slew, tt_025C_1v80    126.3 ps (at most 150)       127.9 ps
port skew, pix_clk at ss        0.136 ns (at most 0.5)       0.141 ns
static IR drop                  0.27% (4.9 mV), estimate     0.27%, estimate
power                           139.5 mW, estimate           139.5 mW, estimate
cells at synthesis              18,436 (4,832 registers)     18,552 (4,836 registers)
ECO                             n/a                          143 added, 0 moved, 16 resized
=============================== ============================ ============================

Own checks
----------

==================================== ============================= =============================
check                                revision A                    revision B
==================================== ============================= =============================
views                                20 views, 4,560 arcs, pass    20 views, 4,560 arcs, pass
clock gates with SCE on ``scan_en``  41 of 41                      41 of 41
scan shift from the view             8 chains intact               8 chains intact, chain 2 687
capture                              320 patterns, 4,352 flops     320 patterns, 4,356 flops
                                     compared, 480 masked, 41 of   compared, 480 masked, 41 of
                                     41 gates closed and open      41 gates closed and open
four-state reset simulation          pass                          pass
equivalence with the RTL             sign-off                      sign-off and ``make revb-equiv``
==================================== ============================= =============================

The figures before and after release 1.1 are tabled in the release notes (Release 1.1, Figures).
As in every run, DRC treats the SRAMs as black boxes without density, and power and IR drop are estimates on the SRAMs' typical models.
