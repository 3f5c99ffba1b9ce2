Run 13: the release runs of both revisions
==========================================

``signoff run signoff/pecten_pfc.toml --release`` and ``signoff run signoff/pecten_pfc_revb.toml --release``, one after the other, on the build of run r12 (commit 8c3c4f3, fresh clone).
The release bars leave nothing open, and ``signoff/pending`` was empty.

::

    SIGNOFF PASS pecten_pfc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pecten_pfc_revb: 32 passed; not applicable: levels, faults

Both reports mark the run as a release run.
Every figure equals that of run r12 (revision A setup +0.848 ns, revision B +0.419 ns, hold +0.105 ns in both), and the record check passed on each.
The runs took 17 and 18 minutes.

Not applicable in both: levels (no macro is a hardened block of the project's) and faults (no project-specific fault is listed); frozen applies to revision B only.
As in every run, DRC treats the SRAMs as black boxes without density, and power and IR drop are estimates on the SRAMs' typical models.
