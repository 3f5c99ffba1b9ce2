Run 39: release runs of release 1.7
===================================

``signoff run --release`` ran on each of the five configurations from the working checkout, on the layouts that the working build had made from the sources of commit c3096ec (later commits change documents and run records only).
Those layouts have the checksums of run r38: revisions A's and B's those of run r18, the grade's ``48084b45``, revision C's ``1ace2c42`` and the derivative's ``14640ac4``.
They ran beside run r38, started only while the machine had 18 GB or more free, and each took 20 to 32 minutes.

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
     - lock passed (its limits, with the goal of 135 mW, equal the locked copy), figures within the record's bounds of those recorded in run r37
     - +0.297 ns, +0.082 ns

The first release run of revision B was stopped by the kernel for lack of memory at 11:50 and 12:00, while it ran beside the grade's release run and the three lanes of run r38: its routing check's router was killed first (``openroad exited with -9``), then the run itself, with 26 of its checks passed and the routing check in error.
It ran again alone after the others had ended, at 12:49, and that run is the one in the table.
The script that started the runs waited for 18 GB before each start but let two run at once, and two release runs beside the lanes took more than that; none of run r38's parts was stopped.

Excerpt of the derivative's release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  power        4 of 4 items passed
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=127.09 period_ns=11.76 setup_slack_ns=0.29684 hold_slack_ns=0.082371 ...
    SIGNOFF PASS pecten_pfc_compact: 31 passed; not applicable: frozen, levels, faults
