Run 38: make signoff from a fresh clone, release 1.7
====================================================

``make signoff`` ran once in a fresh clone of the repository at commit c3096ec, checked out before the run and not moved during it, with ``build/`` an empty folder, eight threads a step.
It started at 11:05 and ended at 12:41, after 1 hour and 36 minutes (5,760 s), in three lanes side by side: revisions A and B, the grade with revision C, and the compact derivative.
CI and the release runs of run r39 ran beside it, and every one of its 73 parts ran and passed, all five products with SIGNOFF PASS.

::

    signoff: compact-gds, compact-equiv, compact-handoff, compact-check-views, compact-scan-sim,
      compact-capture-check, compact-gate-faults, compact-xprop-sim, compact-clock-report,
      compact-check-floorplan, compact-sram-read, compact-pins, compact-status-port-sim,
      compact-slope-hold-compare, compact-peak-sim, compact-peak-netlist, compact-dense-stages,
      compact-power, compact-signoff, compact-power-signoff (lane compact, 20 parts)
    signoff: gds, handoff, check-views, eco, revb-equiv, revb-handoff, revb-check-views,
      reva- and revb-scan-sim, -capture-check, -xprop-sim, -clock-report, -check-floorplan,
      -sram-read, revb-pins, reva-signoff, revb-signoff (lane reva, 22 parts)
    signoff: grade-gds, ..., revc-signoff (lane grades, 30 parts)
    signoff: grade-pins (after the lanes)
    SIGNOFF PASS pecten_pfc_compact: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc_revb: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS pecten_pfc_100mhz: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc_100mhz_revc: 31 passed; not applicable: lock, levels, faults
    signoff: every part passed

The derivative's lane gave the figures of run r37: 127.09 mW on the workload, setup +0.297 ns and hold +0.082 ns, the worst SRAM read +3.171 ns at ss_100C_1v60, 85 spare clusters with the farthest register 118.6 um from a centre, and::

    gate faults: pass, every stuck-at-0 fault of 12 gates caught
    peak: pass, 9328 interior pixels qualify of 9328, window cycles 3120 to 12822
    compact-pins: doc/pin_map_compact.rst matches the layout

The lock is not applicable in a clone outside the working tree; the release runs of run r39 compared it.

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
compact derivative, final        ``14640ac4`` run r37
================================ ============ ===========================================

Checksums are the first eight hex digits of each DEF's SHA-256.
The derivative of release 1.6 (``b6fa2659``) is built by the same command at its release commit, faab2c3.
