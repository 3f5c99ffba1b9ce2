Run 07: SRAM supply feeds and the whole sign-off of revision A
==============================================================

Commit 0d518a0 (flow) with the configuration of cb0fa58, ``signoff run signoff/pecten_pfc.toml --record``, then once more without ``--record`` after the stale open items were removed.

Cause and fix
-------------

Run r05 failed grid, IR drop and LVS on one cause: the kit's SRAM abstracts wall the supply rings in an obstruction frame on met3 and met4, so the flow's met4 straps stopped short and each supply net was in eleven pieces.
The drawn SRAM layout has no metal under that frame along the north and south edges.
The run-time abstract now cuts the met4 obstruction back to the drawn metal there, reading it from the kit's GDS, and the power-grid script joins each strap that ends facing such an edge to the met3 ring side below it with a met4 stub and a via array, 636 stubs in all.
A KLayout DRC of windows round every changed edge, with the sign-off deck, found nothing; its first version caught stub vias stacked on the macros' own corner vias, which the abstract does not show, and the stubs now keep clear of the ring columns.

Figures
-------

================== ================ ================
figure             run r05          run r07
================== ================ ================
setup slack        +0.928 ns        +0.848 ns
hold slack         +0.114 ns        +0.105 ns
clock skew         0.204 ns         0.224 ns
port skew          0.138 ns         0.151 ns
IR drop            not computed     0.40% (7.1 mV)
LVS                VDD, VSS opens   clean
power              142.1 mW         140.1 mW
placed cells       25,256           25,739
utilisation        47.4%            47.3%
================== ================ ================

Setup fell by 80 ps because synthesis ran again with the inner stages kept for the equivalence check, which gives a netlist of 18,297 cells in place of 18,275, and the placement moved with it.

The recording run passed every check but failed four of them on open items that had nothing left under them (grid, IR drop, LVS opens, record)::

    FAIL  grid         7 of 8 items passed, 196 s
            fail pending/*: nothing fails under the pending row pecten_pfc:grid: remove the row
    PASS  drc          3 of 3 items passed, 1299 s
    SIGNOFF FAIL pecten_pfc (not signed off): 27 passed; failed: grid, ir, lvs, record; not applicable: frozen, levels, faults

Notes that stand: DRC treats the SRAMs as the kit's black boxes and did not check density; power and IR drop are estimates, because the SRAMs' power is only the 5 mW each of the limits; the RTL check rests 493 of 15,131 compare points on random cycles.

The run without ``--record``, on the same layout and the recorded figures, gave::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  placement    4 of 4 items passed, 147 s
    PASS  crossings    8 of 8 items passed, 150 s
    PASS  bench        16 of 16 items passed, 151 s
    PASS  antenna      1 of 1 items passed, 172 s
    PASS  grid         7 of 7 items passed, 197 s
    PASS  parasitics   3 of 3 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  electrical   19 of 19 items passed, 201 s
    PASS  corners      12 of 12 items passed, 201 s
    PASS  slack        45 of 45 items passed, 202 s
    PASS  constrained  19 of 19 items passed, 258 s
    PASS  clocks       16 of 16 items passed, 260 s
    PASS  exceptions   3 of 3 items passed, 262 s
    PASS  sdc          23 of 23 items passed, 262 s
    PASS  macros       11 of 11 items passed, 268 s
    PASS  routing      6 of 6 items passed, 305 s
    PASS  gatesim      24 of 24 items passed, 326 s
    PASS  mutants      2 of 2 items passed, 343 s
    PASS  power        4 of 4 items passed, 370 s
    PASS  rtl          7 of 7 items passed, 393 s
    PASS  ir           2 of 2 items passed, 563 s
    PASS  lvs          11 of 11 items passed, 676 s
    PASS  drc          3 of 3 items passed, 1240 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pecten_pfc: 31 passed; not applicable: frozen, levels, faults

The project's own checks passed on the same routed layout: the scan shift through all eight chains, the four-state reset simulation and the clock report at every corner and mode (``make scan-sim xprop-sim clock-report`` with the routed database).
The pieces of ``make signoff`` were run one by one on this layout; ``make signoff`` itself was not run from a clean checkout.
