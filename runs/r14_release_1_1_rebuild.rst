Run 14: release 1.1 rebuilt, capture mode, revision B re-applied
================================================================

Revision A rebuilt from the changed RTL (commit e9b71c6: every clock gate's test enable is ``scan_en`` alone) through the whole flow with ``make gds``, revision B re-applied by ``make eco revb-equiv`` on the new routed layout, then both whole sign-off runs, the hand-off views and their check, the scan views, and the scan shift and capture checks of both revisions, all in one build folder at eight threads.
The flow of revision A took 73 s from synthesis to GDS.
The runs were made between commits e9b71c6 and e35ae6a, as each fix landed, and the layouts of the last ones are those that run r15 rebuilt from a fresh clone of d3fee06.

Revision A
----------

Synthesis gave 18,446 cells (4,832 registers), and every clock gate's SCE is the ``scan_en`` port in the synthesis netlist.
The flow's own timing after routing:

======= ================ ================ ================
mode    setup, ss_100C   hold, ff_n40C    setup, tt_025C
======= ================ ================ ================
func    +0.489           +0.084           +3.736
shift   +1.916           +0.084           +5.592
capture +1.916           +0.084           +5.592
======= ================ ================ ================

The first whole sign-off run failed two checks.
``constrained`` found that the false paths between the clocks, which the first capture constraints declared for the one-clock capture rule, took away the bounds of the register bridge's crossings::

    fail crossings/capture: pix_clk to reg_clk: no bound on the paths to u_regs.reg_rdata[0]$_DFFE_PP0P_/D, ...

The capture constraints now keep the crossings' own bounds and hold exceptions as the mode's only exceptions, with the one-clock rule as their second reason, and ``signoff --only constrained,exceptions,sdc`` then passed (26, 3 and 33 items).
``record`` failed on the three figures that a third mode changes (timed endpoints 20,981 to 31,470, exceptions 18 to 20, excepted endpoints 918 to 1,586); they were recorded with ``--record`` on a run of the constraint checks alone, which writes only those figures.
Every other check passed: setup +0.789 ns, hold +0.121 ns, 139.47 mW.

Revision B
----------

The ECO script of release 1.0 stopped on the new layout: synthesis of the changed RTL had built the register file's write take as an AND3 through an inverter, and the read-data register's input as an OAI21, neither of which the script's pattern matching knew.
Each change below came from reading the layout or a timing path, and each was judged by the flow's timing after routing.

===== ========================================================== ===== ===== ======= ======= ======= ==============
trial change                                                     added moved resized setup   hold    data slew, ss
===== ========================================================== ===== ===== ======= ======= ======= ==============
e1    release 1.0 script, which stopped at the write take        n/a   n/a   n/a     n/a     n/a     n/a
e2    write take found through one inverter; read take decoded   138   0     16      +0.076  +0.084  not read
      again from the bridge's registers and ORed onto read_hold
e3    e2 with the repair margin at 0.6 ns                        138   0     18      +0.088  +0.084  not read
e4    SG registers that can't grow in place drive the term        142   0     16      +0.348  +0.084  0.846 ns on one
      through a buffer                                                                                    reset net
e5    a driver over the slew limit that can't grow hands its     143   0     16      +0.332  +0.084  within limit
      new loads to a buffer
===== ========================================================== ===== ===== ======= ======= ======= ==============

In e2 the worst path ran from ``u_coef.sg_s8[11]`` to ``u_coef.srsg_s9[32]``, a path of revision A that was +0.489 ns before the ECO.
The term's four partial products of SG[11] sat 150 um from the register, a ``sdfxtp_2`` whose ``_4`` size does not fit in place, and the added wire (46 fF) raised its clock-to-output from 0.75 to 1.11 ns.
The estimate that repair works on before routing put that path above the 0.3 ns margin, which is why a larger margin (e3) changed nothing.
In e4, SG[8], SG[11], SG[12] and SG[16] feed the term through a buffer beside the register.

Sign-off of e4 failed only the slew limit, on the reset net of ``cfg_eps[0]``, which the gain flop's reset had joined:
a hold buffer (``buf_1``) drives it, and its ``buf_2`` size does not fit in place::

    fail slew/func/ss_100C_1v60: 8 pins over; worst u_regs.cfg_lowlight_gain[0]$_DFFE_PP0P_/RESET_B 0.8459 ns (at most 0.75), ...

In e5 the gain flop's reset comes from a buffer beside that driver.
e5 is what ``make eco`` builds, and ``make revb-equiv`` proved it equal to the revision B RTL.
Its whole sign-off run passed every check but ``record`` (the three figures above, recorded the same way): 143 cells added, none moved, 16 resized, setup +0.446 ns, hold +0.122 ns, no slew miss.

Test checks
-----------

``make reva-scan-sim reva-capture-check revb-scan-sim revb-capture-check`` passed on both layouts in 4 minutes:

======================================= ============ ============
item                                    revision A   revision B
======================================= ============ ============
chains, from the scan view              8            8
chain lengths                           682 to 683,  chain 2 687
                                        chain 7 53
clock gates with SCE on ``scan_en``     41 of 41     41 of 41
masked flops                            480          480
unobserved cells                        745          745
capture patterns (pix_clk, reg_clk)     256, 64      256, 64
flops compared in each pattern          4,352        4,356
clock gates seen closed and open        41 of 41     41 of 41
mismatches, unknowns, held-clock moves  0            0
======================================= ============ ============

Each new check failed on its bad inputs, made from copies of these layouts' netlists and views (``build/bad_r14``)::

    one gate's SCE on test_mode, capture:  capture: FAIL, 475 mismatches, 117 gate states unlike the reference, 1 of 41 clock gates not seen both closed and open
    one gate's SCE on test_mode, shift:    scan: FAIL, clock gate u_colsum.u_gate_s3.u_gate: SCE comes from the port test_mode, not from scan_en
    masked centre_word_s3[40] dropped:     capture: FAIL, 121 unknown values captured, 121 unknown values in the reference
    chain 3 one flop short, capture:       capture: FAIL, 1 scan flops of the netlist are in no chain of the view, such as u_horiz.box_s7[129]$_DFF_P_
    chain 3 one flop short, shift:         scan: chain 3 FAIL, 375 of 749 bits wrong from cycle 681, expected length 681, the output fits length 682
    revision B view with revision A's chain 2 (683), shift:
                                           scan: chain 2 FAIL, 377 of 747 bits wrong from cycle 683, expected length 683, the output fits length 687
    the same view, capture:                capture: FAIL, 4 scan flops of the netlist are in no chain of the view, such as u_regs.cfg_lowlight_gain[0]$_DFFE_PP0P_

The release 1.0 netlists, whose gates take ``scan_en | test_mode``, fail both new checks as well (capture: 262,071 mismatches, 41 of 41 gates never closed).

Hand-off views
--------------

``make handoff check-views revb-handoff revb-check-views`` passed both revisions: 20 views each, the timing netlist (25,282 and 25,425 instances) linked on Liberty alone with each corner's SPEF without a message, and 4,560 arcs compared over func, shift and capture at three corners, worst 9.4 ps on clock-to-output of ``m_axis_tdata[16]`` at ss_100C_1v60, scan ports within 8.1 ps, reset arcs within 0.1 ps.
The views check was seen to fail on a shift model with a scan arc moved by 0.2 ns on the layouts of release 1.0::

    FAIL, shift ss_100C_1v60: setup scan_in[3] rise max: model -2.2638 ns, flat -2.4638 ns, off by +0.2000 ns

Not checked here
----------------

The capture check simulates without delays, so the timing of the capture cycle rests on the capture constraints.
Its reference shares the kit's combinational and clock-gate models with the netlist it checks, and only the flops are its own.
The SRAMs' read path is not checked in capture: their outputs are unknown and the read-data registers masked, and only their inputs are compared before the capture edge.
