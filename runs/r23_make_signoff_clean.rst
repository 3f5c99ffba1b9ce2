Run 23: make signoff from a fresh clone, release 1.3
=====================================================

``make signoff THREADS=8`` ran in a fresh clone with an empty ``build/`` (a link to an empty folder), started at commit fe5ee13.
While revision A's parts ran, the clone was fast-forwarded three times, to 3157666, 1188552 and d74ed10, and then to ce279e4; the commits in between change revision C's ECO plan and the goal on its rerouted nets, the grade's and revision C's recorded figures, ``signoff/pending``, the tool notes and the make rule of ``ci-revc``, none of which a part that had already run reads.
Every part after revision A's sign-off ran on the last of them.
It ran beside other sign-off runs and CI on the same machine, and took 149 minutes.

Result
------

::

    SIGNOFF OPEN pecten_pfc_100mhz_revc (not signed off): 29 passed; open: slack, electrical; not applicable: lock, levels, faults
    signoff: FAIL, revc-equiv
    make: *** [Makefile:1010: signoff] Error 1

Every part passed but revision C's equivalence script, which gives no answer and stands in ``signoff/pending``.
Revision C's sign-off run is SIGNOFF OPEN: all that failed (setup, slew and capacitance) is on the pending list.

Parts
-----

The 50 parts ran in the order of ``make -n signoff``: revision A's flow, views and checks, revision B's ECO, views and checks, both sign-off runs, the grade's flow, equivalence, views and checks, its sign-off run and path comparison, then revision C's ECO, equivalence, wiring check, views, checks and sign-off run.
From the log:

::

    SIGNOFF PASS pecten_pfc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pecten_pfc_revb: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS pecten_pfc_100mhz: 30 passed; not applicable: lock, frozen, levels, faults
    capture: 0 flops compared through the map, 86 spare flops against 0      (the grade)
    capture: 2 flops compared through the map, 85 spare flops against 0      (revision C)
    check spare cells: pass (86 clusters, 1118 cells, 0 gates in use, farthest register 122.7 um)
    check spare cells: pass (86 clusters, 1118 cells, 12 gates in use, farthest register 122.7 um)
    metal only: 13 spare cells taken: 1 buf, 1 flop, 2 inv, 2 mux, 1 nand, 5 nor, 1 xor
    metal only: 31 nets in the change, 31 with new wiring, 29543 other nets compared
    metal only: pass
    sram: worst read slack 2.420 ns at ss_100C_1v60                           (the grade and revision C)
    status_port: pass, 840 trials over 21 request phases                      (the grade and revision C)
    equiv: FAIL, exit 2 (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or broken)   (revision C's equivalence script)

The lock is not applicable in a clone outside the working tree; the release runs of run r24 compared it.

Revisions A and B
-----------------

Revision A's placed, CTS and routed DEFs and revision B's ECO DEF have the checksums of run r18 (``5872e240``, ``e7084c3d``, ``fc417ff0``, ``6b3c6d1b``), and both sign-off runs gave release 1.1's figures:

============== ============ ============ ============ ==============
revision       setup func   hold         cell area    power
============== ============ ============ ============ ==============
A              +0.789 ns    +0.121 ns    279,940 um2  139.5 mW
B              +0.446 ns    +0.122 ns    281,887 um2  139.5 mW
============== ============ ============ ============ ==============

The grade and revision C
------------------------

The grade's routed DEF (``48084b45``) and revision C's ECO DEF (``3ed2faa7``) are those of the working build from which runs r20 and r22 were recorded, and the grade's sign-off run gave the figures recorded at commit 1188552: setup +0.314 ns at 10 ns, hold +0.122 ns, shift and capture +3.355 ns, 160.6 mW, 19,634 cells at synthesis.
The path comparison gave the figures of run r21.
Revision C's sign-off run passed the frozen items (base layers, pins, outline and clock tree unchanged), its goals (0 cells added, removed, resized or moved, 31 nets rerouted of 31), equivalence of the ECO netlist with its RTL, the bench with the four worked examples, gate simulation, coverage, mutants, antennas, DRC, LVS and IR drop, and its figures matched those recorded at commit d74ed10 (setup -0.939 ns, hold +0.122 ns, 160.65 mW).

Not checked
-----------

The equivalence script gives no answer on revision C's ECO netlist, and is listed in ``signoff/pending``; the sign-off command's equivalence check passes on it.
Revision C's sign-off is SIGNOFF OPEN, for the setup, slew and capacitance misses listed in ``signoff/pending``.
