Run 19: the release runs of release 1.2
=======================================

``signoff run signoff/NAME.toml --release`` for ``pecten_pfc``, ``pecten_pfc_revb`` and ``pecten_pfc_100mhz``, from the working checkout, so that the lock check compared the locked limits, the grade's included.
Revision A's run started at commit 23eafbd and the other two at 9a63245, which adds only a run record, a picture and the make rule that draws it.
The release bars leave nothing open, and ``signoff/pending`` was empty.
The runs read the working checkout's build, whose placed, routed and ECO DEFs of revisions A and B and synthesis netlist, placed, routed and repaired DEFs of the grade are byte for byte those of run r18's fresh clone.

::

    SIGNOFF PASS pecten_pfc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pecten_pfc_revb: 32 passed; not applicable: levels, faults
    SIGNOFF PASS pecten_pfc_100mhz: 31 passed; not applicable: frozen, levels, faults

Each report marks the run as a release run, and the record check passed on each against ``runs/signoff.csv``.

=============================== ================ ================ ================
figure                          revision A       revision B       100 MHz grade
=============================== ================ ================ ================
pix_clk period                  11.76 ns         11.76 ns         10.0 ns
setup, worst mode and corner    +0.789 ns        +0.446 ns        +0.387 ns
hold, worst mode and corner     +0.121 ns        +0.122 ns        +0.126 ns
power (estimate)                139.47 mW        139.50 mW        162.91 mW
cell area                       279,940 um2      281,890 um2      317,880 um2
wire length                     1,899,900 um     1,914,300 um     1,945,300 um
stripe rate, latency            100%, 20         100%, 20         100%, 20
wall time                       26 min           26 min           23 min
=============================== ================ ================ ================

Revision A's run started beside the fresh-clone run of r18 and beside the first minutes of the other two, which were stopped and run again one after the other once it had ended, so that the machine was not oversubscribed.

Not applicable: levels (no macro is a hardened block of the project's) and faults (no project-specific fault is listed); frozen applies to revision B only.
As in every run, DRC treats the SRAMs as black boxes without density, and power and IR drop are estimates on the SRAMs' typical models.
