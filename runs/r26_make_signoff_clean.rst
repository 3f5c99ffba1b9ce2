Run 26: make signoff from a fresh clone, release 1.4
=====================================================

``make signoff`` ran once in a fresh clone of the repository at commit 00e3d6f, checked out before the run and not moved during it, with ``build/`` a link to an empty folder, eight threads a step.
It started at 21:02 and ended at 23:08, after 2 hours and 6 minutes, beside run r27 and CI for its first two hours.

::

    signoff: gds, handoff, check-views, eco, revb-equiv, revb-handoff, revb-check-views,
      reva- and revb-scan-sim, -capture-check, -xprop-sim, -clock-report, -check-floorplan,
      -sram-read, revb-pins, reva-signoff, revb-signoff,
      grade-gds, grade-equiv, grade-handoff, grade-check-views, grade-scan-sim, grade-capture-check,
      grade-xprop-sim, grade-clock-report, grade-check-floorplan, grade-sram-read, grade-pins,
      grade-status-port-sim, grade-signoff, grade-path-compare,
      revc-trial, revc-eco, revc-routed-table, revc-equiv, revc-equiv-wrong-map, revc-metal-only,
      revc-handoff, revc-check-views, revc-scan-sim, revc-capture-check, revc-xprop-sim,
      revc-clock-report, revc-check-floorplan, revc-sram-read, revc-pins, revc-status-port-sim,
      revc-signoff (53 parts)
    SIGNOFF PASS pecten_pfc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc_revb: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS pecten_pfc_100mhz: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc_100mhz_revc: 31 passed; not applicable: lock, levels, faults
    signoff: every part passed

Every part ran and passed.
The lock is not applicable in a clone outside the working tree; the release runs of run r27 compared it.

Layouts
-------

================================ ============ ===========================================
layout                           checksum     as in
================================ ============ ===========================================
revision A, placed               ``5872e240`` run r18
revision A, after the clock tree ``e7084c3d`` run r18
revision A, routed               ``fc417ff0`` run r18
revision B, ECO                  ``6b3c6d1b`` run r18
the grade, repaired routed       ``48084b45`` run r23 (release 1.3)
revision C, ECO                  ``1ace2c42`` run r25 (the working build of release 1.4)
================================ ============ ===========================================

Checksums are the first eight hex digits of each DEF's SHA-256.

Revision C
----------

The clone's trial table equals run r25's byte for byte, and its ECO took the same 13 spares and routed the same 27 nets:

::

    trial: candidate common-0 chosen (*), worst slack of its endpoints +0.107 ns, 0 pins over a limit; GO at a margin of 0.100 ns on the new flops' D
    eco: 69 edits, 13 spare cells taken, 27 nets to route
    eco route: 27 nets routed, 0 spare diodes taken, 0 violations
    revision C func ss_100C_1v60: setup 0.106 (tns 0.000), hold 0.515 (tns 0.000)
    equiv: register correspondence from build/pecten_pfc_100mhz_revc/eco/spare_map.txt
    map registers: 3 flops named as their registers, 15 names replaced
    equiv: pass
    revc-equiv-wrong-map: pass, the equivalence script found the swapped netlist not equivalent
    metal only: pass
    capture: pass
    check spare cells: pass (86 clusters, 1118 cells, 11 gates in use, farthest register 122.7 um)
    SIGNOFF PASS pecten_pfc_100mhz_revc: 31 passed; not applicable: lock, levels, faults

The capture check compared revision C through the ECO's map (``spare_85_flop``, ``spare_66_flop`` and the qualify flop as ``common_s19``), and the equivalence script took the same map as its register correspondence (DR-26).

Sign-off figures
----------------

============== ============ ============ ============ ============== ============
product        setup func   hold         cell area    power          cells
============== ============ ============ ============ ============== ============
A              +0.789 ns    +0.121 ns    279,940 um2  139.5 mW       18,436
B              +0.446 ns    +0.122 ns    281,887 um2  139.5 mW       18,552
grade          +0.314 ns    +0.122 ns    301,657 um2  160.6 mW       19,634
revision C     +0.108 ns    +0.122 ns    301,657 um2  160.6 mW       19,618
============== ============ ============ ============ ============== ============

Setup is at ss_100C_1v60, at 11.76 ns for revisions A and B and 10.0 ns for the grade and revision C; hold is the least over every corner and mode; cells are those at synthesis.
These are release 1.1's figures for revisions A and B, release 1.3's for the grade, and run r25's for revision C.

Not checked
-----------

The lock, in the clone (run r27 compared it).
