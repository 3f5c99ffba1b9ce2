Pecten-PFC release 1.0
======================

Release 1.0 delivers the Pecten-PFC purple-fringe corrector as a flat sky130hd hard macro, ``pecten_pfc``, in two revisions.
Revision A is the base design.
Revision B adds the low-light term of the regulariser, ``REG = min(EPS + LOWLIGHT_GAIN * (SG >> 7), 65535)``, with the 4-bit LOWLIGHT_GAIN register at 0x24, and reads 0x000B from REVISION at 0x28 where revision A reads 0x000A.
It is built by a scripted ECO on revision A's routed database, with the same outline, pins, power grid, clock tree and SRAM placement.

Both revisions are built and signed off at commit 8c3c4f3 (run r12).
Later commits change documents and run records only.

What ships
----------

``make signoff`` builds the views of each revision from the RTL, revision A into ``build/handoff/pecten_pfc_reva`` and revision B into ``build/handoff/pecten_pfc_revb``.

======================================= =========================================================================
file                                    contents
======================================= =========================================================================
``pecten_pfc.gds``                      the routed layout merged with the cells' and SRAMs' layouts
``pecten_pfc.lef``                      the abstract: outline, 138 pins on met2 to met4, obstructions
``pecten_pfc.v``                        the routed netlist
``pecten_pfc_ss_100C_1v60.lib``         the timing model at each corner, each written with only that corner
``pecten_pfc_tt_025C_1v80.lib``         loaded
``pecten_pfc_ff_n40C_1v95.lib``
``pecten_pfc_CORNER.spef``              the extracted parasitics at each corner
``pecten_pfc_func.sdc``                 the constraints of each mode, flat, with nothing read from outside the
``pecten_pfc_shift.sdc``                folder
======================================= =========================================================================

``make check-views`` and ``make revb-check-views`` check each set against its layout (run r12).
The integration notes give the pin map, the power hook-up, the clocks and the accuracy of the timing models.

Verdicts
--------

========================================== ============================== ==============================
check                                      revision A                     revision B
========================================== ============================== ==============================
whole sign-off run, ``make signoff``       SIGNOFF PASS (run r12)         SIGNOFF PASS (run r12)
``signoff run --release``                  SIGNOFF PASS (run r13)         SIGNOFF PASS (run r13)
scan shift through every chain             pass                           pass
four-state reset simulation                pass                           pass
clock report                               written                        written
views against the layout                   pass                           pass
equivalence of the layout with the RTL     proved by sign-off             proved by sign-off and
                                                                          ``make revb-equiv``
========================================== ============================== ==============================

Figures
-------

All from run r12, over every mode and corner, unless marked.

=============================== ============================ ============================
figure                          revision A                   revision B
=============================== ============================ ============================
setup at ss_100C_1v60           +0.848 ns                    +0.419 ns
hold at ff_n40C_1v95            +0.105 ns                    +0.105 ns
clock-pin slew at tt_025C_1v80  133.8 ps (at most 150)       136.7 ps
stripe rate, latency            100%, 20 cycles              100%, 20 cycles
die                             3465.18 x 1746.24 um         the same
cells at synthesis              18,297                       18,541
ECO cells added, moved          n/a                          135, 0 (at most 150, 300)
static IR drop                  0.40% (estimate)             0.40% (estimate)
power                           140.1 mW (estimate)          140.1 mW (estimate)
=============================== ============================ ============================

Open items
----------

Nothing is open in ``signoff/pending``.
These are not covered, or rest on estimates:

- Every figure that depends on the SRAMs' timing or power is an estimate, since the kit gives the SRAMs a typical Liberty model only; timing at ss and ff derates it.
- DRC treats the SRAMs as the kit's black boxes and checks no density, so the chip's DRC must cover both over the block.
- Metastability is not simulated; the synchronisers are checked for structure only.
- The RTL check rests about 500 of 15,100 compare points on 20,000 random cycles; the equivalence check with the revision B RTL is a full proof.
- Scan is shifted through every chain, but scan capture is neither simulated nor timed as a mode of its own.
- The STATUS error against its clear is tested on the register file alone, with the error inputs driven directly.
- The views' check compares the data ports' timing arcs, not those of the scan, reset and test-control ports; the hand-off netlist keeps tap, fill and decap cells.
