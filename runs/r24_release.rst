Run 24: release runs of release 1.3
====================================

``signoff run --release`` ran on each of the four configurations from the working checkout, on the layouts that it had built from the same commits' sources as run r23, so that the project's copies of the limits were compared with the locked ones.
The grade's and revision C's layouts in the working build have the checksums of run r23's (``48084b45`` and ``3ed2faa7``), and revisions A's and B's those of run r18.
The runs went side by side with run r23 and CI, at three or four cores each, and took about 37 minutes each.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - lock and record
   * - ``pecten_pfc``
     - SIGNOFF PASS, 31 checks passed
     - lock passed, figures within 2% of release 1.1's
   * - ``pecten_pfc_revb``
     - SIGNOFF PASS, 32 checks passed (second run)
     - lock passed, figures within 2% of release 1.1's
   * - ``pecten_pfc_100mhz``
     - SIGNOFF PASS, 31 checks passed
     - lock passed, figures within 2% of those recorded at commit 1188552
   * - ``pecten_pfc_100mhz_revc``
     - SIGNOFF FAIL, 30 checks passed, slack and electrical failed
     - lock passed, figures within 2% of those recorded at commit d74ed10

Revision C fails the release bars on its open items, as it must, since an open item fails a release run:

::

    FAIL  electrical   22 of 28 items passed
            fail slew/func/ss_100C_1v60: 21 pins over; worst spare_85_nor_1/B 1.527 ns (at most 0.75) [open: ...]
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst _31540_/Y 51.04 fF (at most 48.53) [open: ...]
    FAIL  slack        65 of 66 items passed
            fail setup/func/ss_100C_1v60: -0.93936 ns (at least 0), u_correct.centre_s18[0]$_DFF_P_/Q to spare_85_flop/D [open: ...]

Revision B's first release run ended in an error of the routing check, whose rule run was killed (``openroad exited with -9``) while four sign-off runs, run r23 and CI shared the machine's memory; run again with fewer runs beside it, it passed.

Not checked
-----------

The release runs read the working build, not run r23's; their layouts have the same checksums.
