Run 18: release 1.2, one make signoff for three products from a clean checkout
===============================================================================

``make signoff`` at commit 23eafbd, in a fresh clone whose ``build/`` was an empty folder, with eight threads.
It took 90 minutes 19 seconds of wall time on this machine (299 minutes of processor time), beside the release runs of run r19 for most of it, and every part passed::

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
    signoff: reva-check-floorplan
    signoff: reva-sram-read
    signoff: revb-check-floorplan
    signoff: revb-sram-read
    signoff: revb-pins
    signoff: reva-signoff
    signoff: revb-signoff
    signoff: grade-gds
    signoff: grade-equiv
    signoff: grade-handoff
    signoff: grade-check-views
    signoff: grade-scan-sim
    signoff: grade-capture-check
    signoff: grade-xprop-sim
    signoff: grade-clock-report
    signoff: grade-check-floorplan
    signoff: grade-sram-read
    signoff: grade-pins
    signoff: grade-status-port-sim
    signoff: grade-signoff
    signoff: every part passed

The wall time is this machine's figure and differs from one machine to another; run r15 took 68 minutes here for the two revisions of release 1.1.

Revisions A and B are release 1.1's: revision A's placed, clock-tree and routed DEFs and revision B's ECO DEF are byte for byte those of run r15, and the ECO again added 143 cells, removed none, resized 16 and moved none.
The grade's synthesis netlist and its placed, routed and repaired DEFs are byte for byte those of run r17's build at eight threads, and its repair stage again added 1 cell, resized 93 and moved 45.

Verdicts
--------

::

    SIGNOFF PASS pecten_pfc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc_revb: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS pecten_pfc_100mhz: 30 passed; not applicable: lock, frozen, levels, faults

The lock check was not applicable because the clone lies outside the folder that holds the locked limits, so nothing was compared there; the release runs of run r19 compared them.
The record check passed on all three against ``runs/signoff.csv``.

=============================== ======================= ======================= =======================
figure                          revision A              revision B              100 MHz grade
=============================== ======================= ======================= =======================
pix_clk in func                 11.76 ns                11.76 ns                10.0 ns
setup, func, ss_100C_1v60       +0.789 ns               +0.446 ns               +0.387 ns
setup, shift and capture        +2.034 ns               +2.026 ns               +2.550 ns
hold, every mode, ff_n40C_1v95  +0.121 ns               +0.122 ns               +0.126 ns
static IR drop (estimate)       0.27%                   0.27%                   0.30% (5.3 mV)
power (estimate)                139.5 mW                139.5 mW                162.9 mW
cells at synthesis              18,436                  18,552                  14,972
cell area                       279,940 um2             281,890 um2             317,880 um2
ECO or repair                   n/a                     143 added, 0 moved      1 added, 93 resized,
                                                                                45 moved
=============================== ======================= ======================= =======================

Own checks
----------

==================================== ======================= ======================= =======================
check                                revision A              revision B              100 MHz grade
==================================== ======================= ======================= =======================
views                                20, 4,560 arcs, pass    20, 4,560 arcs, pass    20, 4,560 arcs, pass
timing netlist                       25,282 cells            25,425 cells            30,898 cells
clock gates with SCE on ``scan_en``  41 of 41                41 of 41                41 of 41
scan shift from the view             8 chains intact         8 chains, chain 2 687   8 chains, 683 or 684
capture, 320 patterns                4,352 flops compared,   4,356 compared, 480     4,356 compared, 480
                                     480 masked, 41 gates    masked, 41 gates        masked, 41 gates
unobserved cells                     745                     745                     753
four-state reset simulation          pass                    pass                    pass
floorplan check, routed DEF          pass                    pass                    pass
SRAM read, ss (estimate)             +2.966 ns of 5.88       +2.966 ns of 5.88       +2.502 ns of 5.0
outline and pins as revision A       n/a                     pass                    pass
equivalence with the RTL             sign-off                sign-off, revb-equiv    sign-off, grade-equiv
STATUS through the ports at 10 ns    n/a                     n/a                     840 trials, 21 phases
==================================== ======================= ======================= =======================

The figures before and after release 1.2 are tabled in the release notes (Release 1.2, Figures).
As in every run, DRC treats the SRAMs as black boxes without density, and power and IR drop are estimates on the SRAMs' typical models.
