Run 35: make signoff from a fresh clone, release 1.6
=====================================================

``make signoff`` ran once in a fresh clone of the repository at commit faab2c3, checked out before the run and not moved during it, with ``build/`` an empty folder, eight threads a step.
It started at 08:03 and ended at 09:20, after 1 hour and 16 minutes (4,565 s), in three lanes side by side: revisions A and B, the grade with revision C, and the compact derivative.
CI and the release runs of run r36 ran beside it, and every one of its 71 parts ran and passed, the four released products with SIGNOFF PASS and the derivative with SIGNOFF OPEN.
Four earlier starts of the run, at commits 02b28f7, daf2f46, e748d3b and 6efb05d, were stopped unfinished when the derivative's builds of run r34 found a fault that called for a change to the flow; none of them had reached a sign-off run.

::

    signoff: compact-gds, compact-equiv, compact-handoff, compact-check-views, compact-scan-sim,
      compact-capture-check, compact-xprop-sim, compact-clock-report, compact-check-floorplan,
      compact-sram-read, compact-pins, compact-status-port-sim, compact-slope-hold-compare,
      compact-peak-sim, compact-dense-stages, compact-power, compact-signoff,
      compact-power-signoff (lane compact, 18 parts)
    signoff: gds, handoff, check-views, eco, revb-equiv, revb-handoff, revb-check-views,
      reva- and revb-scan-sim, -capture-check, -xprop-sim, -clock-report, -check-floorplan,
      -sram-read, revb-pins, reva-signoff, revb-signoff (lane reva, 22 parts)
    signoff: grade-gds, ..., revc-signoff (lane grades, 30 parts)
    signoff: grade-pins (after the lanes)
    SIGNOFF OPEN pecten_pfc_compact (not signed off): 29 passed; open: goals; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc_revb: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS pecten_pfc_100mhz: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc_100mhz_revc: 31 passed; not applicable: lock, levels, faults
    signoff: every part passed

The derivative's power check reported the whole run ``test=workload``, with no window: ``pass total: 144.5 mW on the run test=workload, mode func, corner tt_025C_1v80``.
Its only open item is the power goal, 144.45 mW against at most 135 mW, which ``signoff/pending`` lists; every other check passed, its record within the bounds of the figures recorded in run r34, and every project script of its lane passed.
The lock is not applicable in a clone outside the working tree; the release runs of run r36 compared it.

Layouts
-------

================================ ============ ===========================================
layout                           checksum     as in
================================ ============ ===========================================
revision A, placed               ``5872e240`` run r26 (run r18)
revision A, after the clock tree ``e7084c3d`` run r26 (run r18)
revision A, routed               ``fc417ff0`` run r26 (run r18)
revision B, ECO                  ``6b3c6d1b`` run r26 (run r18)
the grade, repaired routed       ``48084b45`` run r26 (run r23)
revision C, ECO                  ``1ace2c42`` run r26 (run r25)
compact derivative, final        ``b6fa2659`` run r34
================================ ============ ===========================================

Checksums are the first eight hex digits of each DEF's SHA-256.
The derivative of release 1.5 (``ddcc94a0``) is built by the same command at its release commit, 4b67819.
