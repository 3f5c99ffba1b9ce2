Run 36: release runs of release 1.6
===================================

``signoff run --release`` ran on each of the five configurations from the working checkout, on the layouts that the working build had made from the sources of commit faab2c3 (later commits change documents and run records only).
Those layouts have the checksums of run r35: revisions A's and B's those of run r18, the grade's ``48084b45``, revision C's ``1ace2c42`` and the derivative's ``b6fa2659``.
They ran beside run r35, at most two at a time, started only while the machine had 18 GB or more free, and none was stopped; each took 17 to 25 minutes.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - lock and record
     - setup, hold
   * - ``pecten_pfc``
     - SIGNOFF PASS, 31 checks passed
     - lock passed, figures within the record's bounds of release 1.1's
     - +0.789 ns, +0.121 ns
   * - ``pecten_pfc_revb``
     - SIGNOFF PASS, 32 checks passed
     - lock passed, figures within the record's bounds of release 1.1's
     - +0.446 ns, +0.122 ns
   * - ``pecten_pfc_100mhz``
     - SIGNOFF PASS, 31 checks passed
     - lock passed, figures within the record's bounds of release 1.3's
     - +0.314 ns, +0.122 ns
   * - ``pecten_pfc_100mhz_revc``
     - SIGNOFF PASS, 32 checks passed
     - lock passed, figures within the record's bounds of those recorded in run r25
     - +0.108 ns, +0.122 ns
   * - ``pecten_pfc_compact``
     - SIGNOFF FAIL, 30 checks passed, the power goal failed
     - lock passed (its limits, with the goal of 135 mW, equal the locked copy), figures within the record's bounds of those recorded in run r34
     - +0.374 ns, +0.079 ns

A release run allows nothing open, so the derivative's power goal, which ``signoff/pending`` lists and a plain run reports as open, fails it; every other check of the derivative passed.
Excerpt of the derivative's release run:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 217 s
    PASS  slack        66 of 66 items passed, 219 s
    PASS  power        4 of 4 items passed, 514 s
            pass total: 144.5 mW on the run test=workload, mode func, corner tt_025C_1v80
    PASS  ir           2 of 2 items passed, 673 s
    PASS  lvs          11 of 11 items passed, 725 s
    PASS  drc          3 of 3 items passed, 992 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 144.45 (at most 135) [open: the derivative draws 144.5 mW on the workload ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL pecten_pfc_compact (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

The power check reports the whole run ``test=workload``, with no window.

CI (``.ci/run``) from a fresh clone at commit faab2c3, with an empty ``HOME``, passed in 401 s beside run r35.
Its three lanes ran revision A's bench, coverage, mutants, STATUS tests and flow through placement with its checks; the grade's and revision C's configurations; and the derivative's lock, design, bench, coverage and mutants on its own RTL, its comparison with revision B's RTL (``slope_hold_compare: pass, 200 stripes, 1990290 pixels, 4069 writes in flight``), the peak stripe on its RTL, its flow through placement, its early sign-off run, its floorplan check with the slot and the equivalence of its globally placed netlist.
