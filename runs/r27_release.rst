Run 27: release runs of release 1.4
====================================

``signoff run --release`` ran on each of the four configurations from the working checkout at commit 00e3d6f, one after the other, beside run r26, on the layouts that the working build had made from the same sources.
Those layouts have the checksums of run r26: revisions A's and B's those of run r18, the grade's ``48084b45`` and revision C's ``1ace2c42``.
Each run took 20 to 30 minutes.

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

Excerpt of revision C's release run:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  frozen       4 of 4 items passed, 200 s
    PASS  bench        16 of 16 items passed, 222 s
    PASS  electrical   28 of 28 items passed, 296 s
    PASS  slack        66 of 66 items passed, 297 s
    PASS  gatesim      24 of 24 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 481 s
    PASS  lvs          11 of 11 items passed, 759 s
    PASS  drc          3 of 3 items passed, 1336 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pecten_pfc_100mhz_revc: 32 passed; not applicable: levels, faults

Its worst setup path is ``u_correct.centre_s18[21]$_DFF_P_/Q`` to ``spare_85_flop/D`` at +0.10774 ns, and its goals read 0 cells added, removed, resized or moved and 27 nets rerouted of at most 27.

CI (``.ci/run``) ran from a fresh clone at the same commit with an empty ``HOME``, beside these runs and run r26, and passed in 12 minutes; it ran revision C's new RTL patch with its bench (16 of 16), coverage (3 of 3) and mutants (2 of 2).

Not checked
-----------

DRC treats the SRAMs as the kit's black boxes and does not check density, as in every earlier release run.
