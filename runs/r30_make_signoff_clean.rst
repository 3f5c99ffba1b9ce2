Run 30: make signoff from a fresh clone, release 1.5
=====================================================

``make signoff`` ran once in a fresh clone of the repository at commit 4b67819, checked out before the run and not moved during it, with ``build/`` an empty folder, eight threads a step.
It started at 02:15 and ended at 03:39, after 1 hour and 24 minutes (5,017 s), in three lanes side by side: revisions A and B, the grade with revision C, and the compact derivative.
Release runs of run r31 ran beside it, two of them stopped to keep memory free for it (below).

::

    signoff: compact-gds, compact-equiv, compact-handoff, compact-check-views, compact-scan-sim,
      compact-capture-check, compact-xprop-sim, compact-clock-report, compact-check-floorplan,
      compact-sram-read, compact-pins, compact-status-port-sim, compact-signoff (lane compact, 13 parts)
    signoff: gds, handoff, check-views, eco, revb-equiv, revb-handoff, revb-check-views,
      reva- and revb-scan-sim, -capture-check, -xprop-sim, -clock-report, -check-floorplan,
      -sram-read, revb-pins, reva-signoff, revb-signoff (lane reva, 22 parts)
    signoff: grade-gds, grade-equiv, grade-handoff, grade-check-views, grade-scan-sim,
      grade-capture-check, grade-xprop-sim, grade-clock-report, grade-check-floorplan,
      grade-sram-read, grade-status-port-sim, grade-signoff, grade-path-compare,
      revc-trial, revc-eco, revc-routed-table, revc-equiv, revc-equiv-wrong-map, revc-metal-only,
      revc-handoff, revc-check-views, revc-scan-sim, revc-capture-check, revc-xprop-sim,
      revc-clock-report, revc-check-floorplan, revc-sram-read, revc-pins, revc-status-port-sim,
      revc-signoff (lane grades, 30 parts)
    signoff: grade-pins (after the lanes)
    SIGNOFF PASS pecten_pfc_compact: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc_revb: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS pecten_pfc_100mhz: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc_100mhz_revc: 31 passed; not applicable: lock, levels, faults
    signoff: every part passed

Every one of the 66 parts ran and passed.
The lock is not applicable in a clone outside the working tree; the release runs of run r31 compared it.
Each lane's output reaches the log when the lane ends, since make writes a lane's lines together.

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
compact derivative, final        ``ddcc94a0`` run r29
================================ ============ ===========================================

Checksums are the first eight hex digits of each DEF's SHA-256.
The flow scripts that release 1.5 changed (the settings, the floorplan, placement, scan stitch and spare cells) leave the four released layouts as they were.

The derivative
--------------

::

    check-floorplan: check slot: pass (die 3329.94 x 1188.64 um in 3330 x 1189 um)
    check register block: pass (159 registers in the gap)
    check spare cells: pass (78 clusters, 1248 cells, 0 gates in use, farthest register 119.5 um)
    compact-pins: doc/pin_map_compact.rst matches the layout
    SIGNOFF PASS pecten_pfc_compact: 30 passed; not applicable: lock, frozen, levels, faults

Its sign-off figures equal those of run r29: +0.661 ns of setup, +0.129 ns of hold, 309,918 um2 of cells and 151.2 mW.

Sign-off figures
----------------

============== ============ ============ ============ ============== ============
product        setup func   hold         cell area    power          cells
============== ============ ============ ============ ============== ============
A              +0.789 ns    +0.121 ns    279,940 um2  139.5 mW       18,436
B              +0.446 ns    +0.122 ns    281,887 um2  139.5 mW       18,552
grade          +0.314 ns    +0.122 ns    301,657 um2  160.6 mW       19,634
revision C     +0.108 ns    +0.122 ns    301,657 um2  160.6 mW       19,618
compact        +0.661 ns    +0.129 ns    309,918 um2  151.2 mW       18,552
============== ============ ============ ============ ============== ============

Setup is at ss_100C_1v60, at 11.76 ns for revisions A and B and the derivative and 10.0 ns for the grade and revision C; hold is the least over every corner and mode; cells are those at synthesis.

Memory
------

With three lanes each can reach its whole sign-off run at once, and two release runs of run r31 beside them brought the machine's free memory to 3 GB of 47.
The release runs of the grade and of revision A were stopped then, and run again after this run had ended; no process of this run was stopped or killed.
