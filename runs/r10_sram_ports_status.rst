Run 10: SRAM port use and the STATUS error against its clear
============================================================

Commit 899f007, RTL unchanged since b4c1a92.
``signoff run signoff/pecten_pfc.toml --only lock,design,bench,coverage,mutants``, ``--only mutants`` and ``--only gatesim``, ``signoff run signoff/pecten_pfc_revb.toml --only design,bench`` after ``make revb-rtl revb-tb``, and ``make status-sim`` on the RTL of both revisions.

SRAM port use
-------------

One mutant survived every bench run: ``~en0`` of ``pfc_sram_lb`` stuck at 0, which enables port 0 of every line-buffer macro in every cycle.
The extra reads return data that nothing uses, so no output showed them.
The specification now gives, under Port use, the access of every port in every cycle of a slot and states that every other port is idle.
Each macro model records what its ports registered at the last rising edge, and the bench compares all twenty ports with that rule on every falling edge of pix_clk, so the bench still reaches no signal inside the design.

================================ ================================ ================================
check                            before (commit 1ddd4a7)          after (commit 899f007)
================================ ================================ ================================
mutants, all modules             30 of 30 caught, 2 equivalent    30 of 30 caught, 2 equivalent
mutants, control logic           19 of 20 caught, 107 survives    20 of 20 caught, 107 by test=sync
bench                            12 runs pass                     12 runs pass, 3,894 to 78,036
                                                                  cycles of port checks each
================================ ================================ ================================

The check was seen to fail on a copy of the RTL with ``csb0`` of ``pfc_sram_lb`` tied to 0, built by hand outside the repository.
Every one of the twelve runs stopped at the error limit, the first error coming in the first cycle that the bench checks::

    ERROR at 364.560 ns, pixel cycle 31: line-buffer macro 0 port 0: idle expected (no slot), read of 0 seen

The bench also passes with the new check in the four-state simulator (all twelve runs) and in sign-off's gate-level simulation of the synthesised netlist (twelve runs from four starts each).
The gate-level run of the final netlist was not made, because this checkout holds no layout.

STATUS error against its clear
------------------------------

The bench has the most runs that sign-off allows and may not look inside the design, so the case is tested on the register file alone by ``tests/status_clear_tb.sv`` (``make status-sim``, part of ``make ci``).
The test drives the error inputs of ``pfc_regs`` directly and reads the two STATUS flip-flops by name after every pix_clk cycle.
It first writes 0x0003 to STATUS with both bits set and no error near, and takes the cycle in which both bits fall as the cycle of the clear.
147 reg_clk cycles are exactly 500 pix_clk cycles, so later requests made a multiple of 147 reg_clk cycles on meet the same phase.
On those requests it puts a single error on one bit one cycle before, in, and one cycle after the predicted cycle, while the other bit, with no error, must fall in exactly that cycle.
This is done for seven phases of reg_clk against pix_clk, 1.76 ns apart.

At every phase the clear took effect in the fourth pix_clk cycle after the reg_clk edge that took the request, which is the three-flip-flop synchroniser and the cycle of the take.

================ ======================== ===================== ==================
error in cycle   bit after cycles         STATUS read           interface document
                 clear-3 to clear+3                             requires
================ ======================== ===================== ==================
clear-1          1110000                  bit clear             bit clear
clear            1111111                  bit set               bit set
clear+1          1110111                  bit set               bit set
================ ======================== ===================== ==================

The same 42 outcomes hold for ROW_ERR and SOF_ERR and for the register file of revision B.
On a copy in which the clear wins (``row_error <= (err_row || row_error) && !clear_row_error``) the test fails at every phase, for example::

    status_clear: ERROR at 15303.020 ns: phase 0: ROW_ERR error in cycle 1287, clear in 1287: the bit is 0 after cycle 1287, expected 1

Not covered
-----------

The STATUS case is not lined up through the stream and register ports of the whole block, so the path from TLAST and TUSER to the error inputs rests on the bench's protocol run.
Simulation has no metastability, so the clear always lands four cycles after its request edge, where a real synchroniser can take one more.
The port check depends on the access records of the project's own SRAM models, so the bench no longer builds with any other model of the macros.

Run times on this machine, four threads: bench check 121 s, coverage 140 s, mutants 172 s, gate-level simulation of the synthesised netlist 138 s, the register-file test 7 s with its build.
