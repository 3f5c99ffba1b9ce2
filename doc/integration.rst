Pecten-PFC integration notes
============================

Pecten-PFC is delivered as one flat hard macro, ``pecten_pfc``, for the slot between the demosaic stage (west) and colour correction (east).
This document gives what chip integration needs: outline and pins, clocks and resets, timing budgets, power, test and the delivered views.

Outline and pins
----------------

================ ==========================================================
item             value
================ ==========================================================
die              3464.72 x 1746.24 um, origin at the lower left
core             3444.48 x 1724.48 um at (10.12, 10.88)
routing layers   met1 to met4; met5 is left to the chip
pixel input      west edge, y = 773 to 973 um, with pix_clk and pix_rst_n
pixel output     east edge, y = 773 to 973 um
register port    north edge, x = 2189 to 2425 um, with reg_clk and reg_rst_n
scan and test    south edge, x = 2189 to 2425 um
================ ==========================================================

The LEF abstract gives every pin shape.
The figures are those of the placed design and are final only once the layout is signed off.

Clocks and resets
-----------------

pix_clk runs at 85 MHz (11.76 ns) and reg_clk at 25 MHz, and the two are asynchronous.
All crossings are inside the block, in the register bridge, so the chip needs no constraint between the two clocks beyond treating them as asynchronous.
In shift mode both clocks run at 25 MHz.

Each reset is active low, asserted asynchronously and released through the block's own synchroniser.
Each must stay low for at least four cycles of the slower clock (160 ns at 25 MHz), with both clocks running.
The interface document states what a reset of one domain alone does.

Timing budgets
--------------

The block is closed against these budgets, measured from the mean clock arrival at the block's registers:

================================= ========== ================
ports                             clock      budget outside
================================= ========== ================
``s_axis_*`` inputs               pix_clk    4.7 ns
``m_axis_*``, ``s_axis_tready``   pix_clk    5.3 ns
``reg_*`` inputs and outputs      reg_clk    16 ns
``scan_in``, ``scan_out``         shift      10 ns
================================= ========== ================

Inputs are taken as driven by ``sky130_fd_sc_hd__buf_2`` and outputs as loaded with 20 fF.
Setup uncertainty is 0.35 ns on pix_clk and 1.0 ns on reg_clk, hold uncertainty 0.05 ns, with 5% on-chip variation.
The Liberty models of the block give its own arcs at the slow, typical and fast corners.

The SRAM macros have a typical Liberty model only.
Their slow- and fast-corner timing is therefore an estimate, derated by 10%, and so are the block's figures that depend on it.

Power
-----

The block has one supply, VDD and VSS, with met1 rails and met4 straps of 1.6 um at a 27.14 um pitch.
The met4 straps are the supply pins of the block.
The chip's met5 straps are expected to run east-west over the block at a 180 um pitch per net (VDD at y = 45 + 180k um, VSS at y = 135 + 180k um) and to feed the block where they cross its straps.
The block's IR-drop figures assume those feed points and 5 mW for each SRAM.
The SRAM supply rings are joined to the block's own grid on met3 and met4, so the chip's met5 need not reach them.
The LEF abstract of the block is written from the layout and does not depend on the SRAMs' own abstracts.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 hold the pix_clk registers and chain 7 the reg_clk registers, so no chain crosses a clock domain.
Shift mode has ``scan_en`` and ``test_mode`` at 1, and both clocks at 25 MHz.
``test_mode`` opens every clock gate and bypasses the reset synchronisers.
In functional use both pins are tied to 0.

Views
-----

``make handoff`` builds the views of each revision: GDS, LEF abstract, Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the final netlist, SPEF at each corner and the SDC of each mode.
