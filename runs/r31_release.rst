Run 31: release runs of release 1.5
===================================

``signoff run --release`` ran on each of the five configurations from the working checkout, on the layouts that the working build had made from the sources of commit 4b67819 (later commits change documents only).
Those layouts have the checksums of run r30: revisions A's and B's those of run r18, the grade's ``48084b45``, revision C's ``1ace2c42`` and the derivative's ``ddcc94a0``.
They ran two at a time at most, beside run r30 and CI; the first runs of revision A and of the grade were stopped when the machine's free memory fell to 3 GB and were run again from the start, and the figures below are those of the runs that ended.
Each run took 14 to 30 minutes.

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
     - SIGNOFF PASS, 31 checks passed
     - lock passed (its limits equal the locked copy), figures within the record's bounds of those recorded in run r29
     - +0.661 ns, +0.129 ns

Excerpt of the derivative's release run:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 200 s
    PASS  slack        66 of 66 items passed, 204 s
    PASS  ir           2 of 2 items passed, 430 s
    PASS  lvs          11 of 11 items passed, 478 s
    PASS  drc          3 of 3 items passed, 819 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pecten_pfc_compact: 31 passed; not applicable: frozen, levels, faults

CI (``.ci/run``) from a fresh clone at commit 35a6388, with an empty ``HOME``, passed in 606 s beside two of these runs.
Its three lanes ran revision A's bench, coverage, mutants, STATUS tests and flow through placement with its checks; the grade's and revision C's configurations; and the derivative's flow through placement, its early sign-off run, its floorplan check with the slot and the equivalence of its globally placed netlist.
