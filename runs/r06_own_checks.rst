Run 06: the project's own checks on bad inputs
==============================================

Each of the project's own checks was run once on an input damaged by hand, to see it fail, and on the real design, to see it pass.
The damaged inputs were made in the build folder and are not kept.

=================== ======================================================= =====================================================================
check               damaged input                                           outcome
=================== ======================================================= =====================================================================
``check-floorplan`` placed DEF with one macro flipped, one channel          fails three checks: macro orientation, ``no soft blockage covers the
                    blockage removed and one scan link cut                  channel between u_linebuf.u_lb3.u_macro and u_linebuf.u_lb4.u_macro``,
                                                                            ``chain 7 does not reach scan_out[7] (49 flops traced)``
``ci-flow``         constraints naming a port that does not exist and       fails on the unmatched name and the unconstrained endpoints
                    leaving an input without a delay
``equiv``           netlist with one ``and2_1`` changed to ``or2_1``        NOT-EQUIVALENT, exit 1, after 66 s, naming the changed gate
``scan-sim``        netlist with the scan input of the 300th flop of chain  the trace stops at 299 flops and chain 3 shifts 361 of 748 bits
                    3 tied to 0                                             wrong; the other seven chains pass
``xprop-sim``       netlist without the reset of ``u_regs.transfer_busy``   ``s_axis_tready`` and ``reg_ack`` unknown after reset
=================== ======================================================= =====================================================================

On the real design (run r03's layout) all five pass.
The four-state reset simulation first failed on the real placed netlist itself: ``m_axis_tuser`` and ``m_axis_tlast`` stayed unknown until the first beat, which commit b4c1a92 fixed in the RTL.

What these checks leave out: the reset simulation idles and makes one register read, so a missing reset on a pipeline register that the reset period clears, or on a state bit that no output shows while idle, is not caught; the scan simulation shifts and does not capture; equivalence is proved with scan held off, and shift paths rest on the scan simulation alone.
