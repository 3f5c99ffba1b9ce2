Run 16: the release runs of release 1.1
=======================================

``signoff run signoff/pecten_pfc.toml --release`` and ``signoff run signoff/pecten_pfc_revb.toml --release``, one after the other, on the build of run r15 (commit d3fee06, fresh clone), from the working checkout, so that the lock check compared the locked limits.
The release bars leave nothing open, and ``signoff/pending`` was empty.

::

    SIGNOFF PASS pecten_pfc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pecten_pfc_revb: 32 passed; not applicable: levels, faults

Both reports mark the run as a release run.
Every figure equals that of run r15 (revision A setup +0.789 ns and hold +0.121 ns, revision B +0.446 ns and +0.122 ns, over func, shift and capture), and the record check passed on each against the figures recorded until then.
The runs took 26 and 29 minutes.

After the release runs, ``signoff --only size,placement,routing,power,slack --record`` on the same build wrote release 1.1's synthesis cells, areas, wire length, power and slacks to ``runs/signoff.csv`` in place of release 1.0's, so that later runs are compared with release 1.1.

Not applicable in both: levels (no macro is a hardened block of the project's) and faults (no project-specific fault is listed); frozen applies to revision B only.
As in every run, DRC treats the SRAMs as black boxes without density, and power and IR drop are estimates on the SRAMs' typical models.
