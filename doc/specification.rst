Pecten-PFC specification
========================

Pecten-PFC removes purple fringes from demosaiced RGB in an automotive camera ISP.
For every pixel it fits red and blue to green over a square window with a local linear model.
Where the pixel lies near a bright edge and its chroma departs from the fitted prediction, the pixel is blended toward that prediction.
The block is one flat sky130hd hard macro, ``pecten_pfc``, with ten SRAM macros, and runs at an 85 MHz pixel clock.

The ports, registers and reset behaviour that verification needs are given in the interface document.
This document gives the function, the schedule, the memories, clocking and resets, the floorplan and the power plan.

Algorithm
---------

Window and sums
~~~~~~~~~~~~~~~

The window radius ``RADIUS`` is a parameter of the RTL, 5 or 4 (the value built is given under Sizing).
The window side is ``N1 = 2*RADIUS+1`` and the pixel count is ``N = N1*N1`` (121 or 81).
``VSHIFT`` is 14 at RADIUS 5 and 13 at RADIUS 4, so that ``2**VSHIFT`` is near ``N*N``.

For the window centred on pixel c the six box sums are taken over its N pixels:

============ ============================ ======
sum          terms                        width
============ ============================ ======
``SG``       G                            17
``SR``       R                            17
``SB``       B                            17
``SGG``      G*G                          27
``SRG``      R*G                          27
``SBG``      B*G                          27
============ ============================ ======

The sums are built from column sums over N1 rows (G, R and B in 14 bits, the products in 24 bits, 114 bits per column).
All arithmetic is integer.
``floor`` rounds toward minus infinity, ``>>>`` is an arithmetic shift (a floor division by a power of two), and ``clamp(x, lo, hi)`` limits x to the range.

Fit
~~~

The register values named in capitals are those of the interface document.

=============== =========================================================== ==============
quantity        definition                                                  range
=============== =========================================================== ==============
``V0``          ``N*SGG - SG*SG``                                           0 to 2**32-1
``REG``         ``EPS`` (revision A)                                        16 bits
``V``           ``V0 + (REG << VSHIFT)``                                    33 bits
``CR``          ``N*SRG - SR*SG``                                           33 bits signed
``CB``          ``N*SBG - SB*SG``                                           33 bits signed
``MR``          ``floor(SR / N)``, likewise ``MG``, ``MB``                  0 to 1023
=============== =========================================================== ==============

``V0`` is N*N times the window's green variance, and the Cauchy-Schwarz bound keeps it and ``|CR|`` below 2**32.
In revision B the regulariser is ``REG = min(EPS + LOWLIGHT_GAIN * (SG >> 7), 65535)``.

Reciprocal
~~~~~~~~~~

The slopes ``AR = CR / V`` and ``AB = CB / V`` are signed fixed-point numbers with 10 fraction bits (Q5.10).
They are formed from a normalised reciprocal of V, bit-exactly as follows.
If ``V`` is 0, both slopes are 0.
Otherwise:

1. ``p`` is the position of the leading one of V (0 to 32).
2. ``M = (V << (32 - p)) >> 17``, so that ``2**15 <= M < 2**16``.
3. ``i = (M >> 8) & 127`` and ``Y0 = T[i]``, with ``T[i] = (floor(2**25 / (257 + 2*i)) + 1) >> 1`` (32,832 to 65,281).
4. ``P = M * Y0`` and ``E = (2**32 - 1 - P) >> 15``.
5. ``Y1 = (Y0 * E) >> 16``.
6. ``CRS = sat18(CR << (10 - p))`` when p is at most 10, else ``sat18(CR >>> (p - 10))``. ``CBS`` likewise.
7. ``AR = sat16((CRS * Y1) >>> 16)``, ``AB`` likewise.

``sat18`` and ``sat16`` clamp to the signed range of 18 and 16 bits.
Y0 is a 7-bit table estimate of ``2**16 / m`` for the mantissa ``m = M / 2**15``, and steps 4 and 5 are one Newton step, which leaves Y1 within about 2**-15 of the true reciprocal.
Where CRS saturates, the product in step 7 saturates too, so the clamp in step 6 never changes a slope that is in range.

Prediction and blend
~~~~~~~~~~~~~~~~~~~~

With ``Rc``, ``Gc`` and ``Bc`` the centre pixel:

============ ===============================================================
quantity     definition
============ ===============================================================
``DG``       ``Gc - MG`` (signed)
``PR``       ``clamp(MR + ((AR * DG + 512) >>> 10), 0, 1023)``
``PB``       ``clamp(MB + ((AB * DG + 512) >>> 10), 0, 1023)``
``R'``       ``Rc + ((STRENGTH * (PR - Rc)) >>> 4)`` if the pixel qualifies, else ``Rc``
``B'``       ``Bc + ((STRENGTH * (PB - Bc)) >>> 4)`` if the pixel qualifies, else ``Bc``
``G'``       ``Gc``
============ ===============================================================

STRENGTH is 0 to 16, so R' and B' lie between the centre value and the prediction, and need no clamp.

A pixel qualifies when all of these hold:

- it is an interior pixel (below),
- ``CTRL.BYPASS`` is 0,
- ``MG >= BRIGHT_THR``,
- ``V0 >= (VAR_THR << VSHIFT)``,
- ``|Rc - PR| >= CHROMA_THR`` or ``|Bc - PB| >= CHROMA_THR``.

The variance test uses ``V0``, before the regulariser is added.
Were it made on V, an EPS or low-light term at or above VAR_THR would let every flat window qualify, and a small coloured detail would be pulled toward the window mean.

Borders
~~~~~~~

Rows and columns are counted from the first pixel of each stripe.
With stripe width W and frame height H, a pixel (x, y) is interior when ``RADIUS <= x < W - RADIUS`` and ``RADIUS <= y < H - RADIUS``.
Every other pixel has no full window and leaves unchanged.
The stripe engine overlaps stripes by at least 2*RADIUS columns so that the interior columns cover the frame.

Stream
------

Stripes
~~~~~~~

A stripe is W x H pixels (STRIPE_WIDTH and FRAME_HEIGHT), sent row by row, one pixel per transfer.
Geometry registers are sampled on the first transfer of a stripe and hold for the whole stripe.

After a pixel-domain reset the block is unsynchronised.
While ``CTRL.ENABLE`` is 1 it holds ``s_axis_tready`` high and discards every transfer until one with TUSER set, which becomes pixel (0, 0) of a stripe.
After the last pixel of a stripe, (W-1, H-1), the block runs ``RADIUS*W + RADIUS`` flush slots with ``s_axis_tready`` low.
The first transfer after the flush starts the next stripe, whether or not it carries TUSER.
TUSER marks the start of a frame and is only required on the first stripe after a reset.

The output is the input stream delayed by ``RADIUS*W + RADIUS`` slots and the pipeline, so every stripe leaves complete, with as many pixels as entered, its last beat 20 cycles after its last flush slot.

Flow control
~~~~~~~~~~~~

There is no backpressure within a stripe and the consumer takes one pixel per clock.
Every position-dependent register (counters, the horizontal delay line, the box sums) advances only on a slot, which is an input transfer or a flush cycle.
A gap in ``s_axis_tvalid`` within a stripe leaves the same gap in the output.

The output beat for pixel (x, y) carries the TUSER bit that entered with (x, y).
``m_axis_tlast`` is high on column W-1 of every output row, from the block's own counters.

Protocol errors
~~~~~~~~~~~~~~~

TLAST is expected exactly on column W-1.
TLAST on any other column, or its absence on column W-1, sets ``STATUS.ROW_ERR``.
TUSER on any transfer but the first of a stripe sets ``STATUS.SOF_ERR``.
Neither changes the framing, which follows the width and height registers, so the output stream stays well formed.
The TUSER bit still travels with its pixel.
A transfer discarded while unsynchronised sets no STATUS bit.

Schedule
--------

Cycle 0 is the input transfer of the pixel at (x+RADIUS, y+RADIUS).
Each row of the table is the logic of one cycle, registered at its end.
The output register is loaded at the end of cycle 19, and the corrected pixel (x, y) is on ``m_axis`` in cycle 20.
The latency is therefore exactly 20 cycles, the limit.

===== ======================= ==============================================================================
cycle unit                    logic
===== ======================= ==============================================================================
0     statistics              input transfer into the input register
1     line buffer, column sum SRAM accesses: write entering pixel, read leaving pixel, centre pixel and column sum
2     line buffer, column sum SRAM read, data after the falling edge into registers at the macro pins
3     statistics              six 10x10 products (entering and leaving pixel)
4     column sum              column update ``col + entering - leaving``
5     horizontal              difference of the new column and the column leaving the window; column write-back
6     horizontal              box-sum accumulation
7     coefficient             SG*SG, SR*SG, SB*SG on the low half of SG; N multiples; means
8     coefficient             the same on the high half, and their sum; regulariser register
9     coefficient             V0, V, CR, CB, variance test
10    coefficient             leading one of V, mantissa M
11    coefficient             table Y0, shifted and saturated CRS, CBS
12    coefficient             P and E
13    coefficient             Y1
14    coefficient             CRS*Y1, CBS*Y1 as partial products on bytes of Y1
15    coefficient             sum of the partial products, shift and saturate, AR, AB
16    correction              DG, AR*DG and AB*DG as partial products on bytes of the slope
17    correction              sum of the partial products with the rounding constant and MR, clamp, PR, PB
18    correction              chroma tests, qualify, PR-Rc, PB-Bc
19    correction              blend, output register
===== ======================= ==============================================================================

No cycle holds two multiplies in series.
The regulariser register is loaded in cycle 8 from EPS, and in revision B from EPS, LOWLIGHT_GAIN and a copy of SG registered at the end of cycle 7.
Revision B therefore changes only that register's input, which has a whole cycle.

Memories
--------

Line buffer
~~~~~~~~~~~

Six 512x32 two-port SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``) hold twelve rows.
Row r of a stripe is stored in macro ``r mod 6``, half ``(r div 6) mod 2``, at address ``half*256 + column``.
Word bits 29 to 0 hold R, G and B as on the input, bit 30 holds the pixel's TUSER, and bit 31 is 0.

In the cycle after its transfer the entering pixel on row y is written on port 0 of macro ``y mod 6``.
The leaving pixel, row y-N1 in the same column, is read on port 0 of macro ``(y+1) mod 6``, which is never the one being written.
The centre pixel is read on port 1, addressed from the output-side row and column counters.
At a row wrap the centre row can lie in the macro being written, but always in the other half.
Twelve rows are stored and 2*RADIUS+2 are needed.

Column sums
~~~~~~~~~~~

Four 256x32 two-port SRAMs (``sky130_sram_1kbyte_1rw1r_32x256_8``) hold 128 bits per column, macro k holding bits 32k+31 to 32k.
The column word is ``{14'b0, BG, RG, GG, B, R, G}`` from bit 113 down (products 24 bits, values 14 bits).
Port 1 reads the column in cycle 1 and port 0 writes its update back in cycle 5.
The next read of the same column is at least W slots later, and W is at least 16, so no address is read and written in one cycle within a stripe.
The first row of a stripe can read a column in the cycle in which the previous stripe's last flush slots write it back, and that read data is ignored.

Stripe start
~~~~~~~~~~~~

Neither memory is cleared, and both still hold the previous stripe.
On row 0 the column update ignores the read data, and for rows below N1 the leaving term is zero.
At column 0 of every row the box sums restart, and for columns below N1 the leaving column term is zero.
Windows that these leave incomplete belong to border pixels, so no output depends on old memory contents.
Flush slots enter as zero pixels.

Port use
~~~~~~~~

Every slot makes the same SRAM accesses, and no port is enabled at any other time.
A slot at position p of its stripe, counted over the W*H transfers and then the flush slots, lies in row ``y = p div W`` and column ``x = p mod W``.
Its centre pixel, from position ``RADIUS*W + RADIUS`` on, is pixel ``k = p - RADIUS*W - RADIUS`` of the stripe, in row ``c = k div W`` and column ``k mod W``.
Cycles are those of the schedule, counted from the slot's transfer or flush cycle.
The chip select is asserted in the cycle given, and the macro registers the access on the rising edge that ends it.

======================== ==== ===== ====== ===================================================
macro                    port cycle access address
======================== ==== ===== ====== ===================================================
line buffer y mod 6      0    1     write  row y, column x
line buffer (y+1) mod 6  0    1     read   row y-N1, column x
line buffer c mod 6      1    1     read   row c, column k mod W, only in slots that have a
                                           centre pixel
each column sum          1    1     read   column x
each column sum          0    5     write  column x
======================== ==== ===== ====== ===================================================

A line-buffer row r is addressed as given under Line buffer, with the divisions rounded toward minus infinity, so the negative rows that the leaving pixel has at the top of a stripe are addressed too.
The leaving pixel is read in every slot, on rows below N1 as well, although its data is then ignored, and the flush slots write their zero pixels.

A port that the table does not enable in a cycle is idle in it.
In a slot's cycle 1 that leaves port 0 of the four other line-buffer macros idle, and port 1 of the five others, or of all six before the first centre pixel.
No access is made for a transfer discarded before synchronisation, in an input gap, between stripes or during a pixel-domain reset, and the reset also cancels the accesses of the slots still in the pipeline.
A stripe of S slots (``S = W*H + RADIUS*W + RADIUS``) therefore makes S writes and S reads on the line buffers' port 0, W*H reads on their port 1, and on each column-sum macro S reads on port 1 and S writes on port 0.

Line-buffer macro k is the instance ``u_linebuf.u_lb<k>.u_macro`` and column-sum macro k the instance ``u_colsum.u_cs<k>.u_macro``.

SRAM timing
~~~~~~~~~~~

The macros register their inputs on the rising edge and give read data after the falling edge, so a read has half a cycle before the next rising edge.
Every SRAM input comes from a register, and every read is captured in a register placed at the macro's pins with no logic in between.
The typical-only Liberty of the macros makes their timing an estimate at the slow and fast corners, so a 10% derate is applied to them.

Clocks and resets
-----------------

========== ======== ===============================================================================================
clock      period   use
========== ======== ===============================================================================================
pix_clk    11.76 ns datapath, SRAMs, register file (func); 10.0 ns in the 100 MHz grade; 40 ns in shift and capture
reg_clk    40 ns    register port, asynchronous to pix_clk
========== ======== ===============================================================================================

The two clocks are asynchronous.
Every crossing is in the register block: a toggle request and a toggle acknowledge, each through three flip-flops, and the reset state of each domain through two.
Transfer and read-data registers are held stable while the toggle crosses, and are read only after it.

Each domain has an active-low reset, asserted asynchronously and released through a two-flop reset synchroniser, which test mode bypasses.
A reset of one domain clears only that domain's flip-flops.
The other domain sees it as a synchronous clear of its side of the bridge, two flip-flops later.
The toggle takes one flip-flop more, so a toggle cleared by a reset is never taken for a new request or acknowledge.

Clock trees
~~~~~~~~~~~

Each clock has one tree from its west or north pin, built for skew alone and bounded at 150 ps, and timing is repaired after it against the tree as built.
The SRAM clock pins each get a buffer of their own before the tree is built, so that the builder balances every macro with the registers instead of giving the macros an early tree of their own.
The clock gates are balanced as branches of the same tree.

====== =========== =========== ==========
clock  corner      skew        insertion
====== =========== =========== ==========
pix    ss_100C     0.195 ns    4.25 ns
pix    tt_025C     0.123 ns    2.34 ns
pix    ff_n40C     0.105 ns    1.56 ns
reg    ss_100C     below 10 ps 0.69 ns
====== =========== =========== ==========

The figures are those of run r03, midway between early and late arrival; the builder's own figure for pix_clk at ss is 207 ps, above its bound.
Port budgets count from the mean arrival at the registers, so the insertion delay needs no allowance at the ports.

Clock gating
~~~~~~~~~~~~

Integrated clock gates with a test enable (``sky130_fd_sc_hd__sdlclkp``) gate the pipeline's data registers by stage, qualified by the slot valid, the horizontal delay line and the register file.
The test enable is driven by ``scan_en`` alone, so every gate is open in shift and follows its own enable in capture.
Capture therefore tests the enable logic behind each gate.
This change came after the RTL freeze of release 1.0, for the design review's finding DR-10, and the RTL of release 1.1 is frozen at commit e9b71c6.

Test
~~~~

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, each within one clock domain, so no lockup latch is needed.
Every flip-flop is on a chain.
Chains 0 to 6 hold the pix_clk flip-flops and chain 7 the reg_clk flip-flops.

======= =========== ============= ============================ ======================================
mode    ``scan_en`` ``test_mode`` ``pix_rst_n``, ``reg_rst_n`` clocks
======= =========== ============= ============================ ======================================
func    0           0             from the system              pix_clk 11.76 ns, reg_clk 40 ns
shift   1           1             1                            both at 40 ns
capture 0           1             1                            one pulse of one clock, the other held
======= =========== ============= ============================ ======================================

``test_mode`` selects the reset bypass only, so in test both resets come straight from their ports and are held inactive.
Each capture cycle pulses exactly one of the two clocks and holds the other.
No path between the domains then launches and captures in one capture cycle, which is why the capture mode's only timing exceptions are the crossings between the clocks.
A pattern that pulsed both clocks could race on the short reg_clk to pix_clk paths at ff, and could see the acknowledge synchroniser take a value launched in the same cycle.

The SRAM read-data registers (``u_linebuf.leave_word_s3``, ``u_linebuf.centre_word_s3`` and ``u_colsum.read_s3``) capture memory content that shift has left unknown, so their captured values are masked.
The logic that feeds only the SRAM inputs is not observed by capture.
The chain order, the masked registers and the count of unobserved cells of each revision are given in its scan view.

The layout is repaired for the three modes at once against one set of constraints (``constraints/flow.sdc``).
It leaves ``scan_en`` and ``test_mode`` free instead of holding them, so the shift paths, the reset bypass and every clock gate under its own enable are timed together, with pix_clk at its functional period, which is tighter than the 40 ns of shift and capture.
Sign-off then holds the two pins by case analysis in each mode, and hold in capture at ff_n40C_1v95 is the same as in func.

Sizing
------

At the first synthesis the block came to 18,275 cells (4,832 registers) at RADIUS 5 and 18,226 cells (4,604 registers) at RADIUS 4, at the slow corner with every register kept.
RADIUS 5 is built, since it is the nearer to the planned size and is the radius the figures of the requirements assume.
Both counts are far below the first estimate of 39,000 cells, so the planned size is corrected to the measured one, about 18,300 cells at synthesis, rather than met by added logic.
The specification's cell limit of 37,000 is twice that size, and its outline limit of 6,100,000 um2 is the outline that 45% utilisation gives at the floorplan.
Placement adds scan flops, repair buffers and the scan-enable tree, about 23,500 cells before taps.

The 100 MHz grade is synthesised for 10 ns and grows by stage as follows (standard cells, taps, fill and the ten SRAMs aside, counted in each stage's DEF of the grade's build in run r20):

=============================================== ========= =======
stage                                           added     cells
=============================================== ========= =======
synthesis at 10 ns                                        19,634
scan (flops swapped for their scan twins)       0         19,634
global placement, timing-driven buffering       4,892     24,526
spare cells                                     1,118     25,644
placement repair (design rules and setup)       100       25,744
clock tree (clock and port buffers)             695       26,439
hold repair at the clock tree                   1,055     27,494
routing repair (hold, setup, antenna diodes)    748       28,242
repair stage on the routed database             0         28,242
=============================================== ========= =======

Release 1.2 synthesised the grade to 14,972 cells, against 18,562 for the same RTL at 11.76 ns, because its synthesis did not read the pixel clock.
The grade's layout constraints source the project's constraint files, and the synthesis tool reads only in the folders that it is given, so every sourced file failed with a warning and synthesis mapped for area alone, with ripple adders of full-adder cells.
Placement then rebuilt and buffered that logic to reach 10 ns, so the timing netlist held 30,898 cells, against 25,425 for revision B, whose netlist was synthesised for its clock.
Synthesis now reads every constraint file and fails on a file that it could not run, and the grade comes to 19,634 cells at synthesis and 28,242 in the layout.

Floorplan
---------

The floorplan follows the data flow from the west edge, where pixels enter, to the east edge, where they leave.

============================ =============================================================
item                         value
============================ =============================================================
die                          3465.64 x 1746.24 um (6,051,840 um2), release 1.1
core                         3445.40 x 1724.48 um, 10.12 um in from the die edge in x
utilisation                  45.0% at the floorplan (cells and macros over the core)
line-buffer macros           three along the north edge (R0) and three along the south
                             edge (MX), in the western two thirds
column-sum macros            two along the north edge (R0) and two along the south edge
                             (MX), in the eastern third
logic spine                  between the macro rows, about 790 um high
macro halo                   10 um
channel between macros       60 um, under a soft placement blockage
strip outside each macro row 48 um of standard-cell rows between the macros and the core edge
============================ =============================================================

The core is sized for 45% utilisation of the synthesized area, so it follows the netlist: release 1.0's die was 3465.18 um wide.

The core area is the synthesised cell area plus the macro area (2.47 mm2), divided by 0.45, in a 2:1 outline.
Each macro is turned so that its port-0 edge, with the write data, the leaving-pixel read and the control pins, faces the spine.
The far-side pins (port-1 read data along the top edge in R0, port-1 address along the east edge) leave through the channels and the outer strips.

Channel width: one macro's far side has 35 signal pins, and the side pins of two macros add 16, so 51 wires cross a channel.
On met2 and met4 at 3.26 tracks per um with half of them usable, 51 wires need 31 um, and two halos make 51 um, rounded up to 60 um.
Outer strip: the 35 far-side wires run along met3 at a 0.68 um pitch, half usable, which needs 48 um.
The strip also holds the read-data registers of the port-1 reads, since a macro's read data has only half a cycle to reach them.
With the macros flush against the core edge, every one of the 300 far-side read-data pins exceeded its 27.6 fF load limit, because no row lay close enough for a register or buffer.

Pins: the pixel input and pix_clk at mid-height on the west edge, the pixel output at mid-height on the east edge, the register port and reg_clk on the north edge above the gap between the two macro groups, where the register block is placed, and scan and test pins on the south edge below it.

Power
-----

The block has one supply, VDD and VSS.
Cells are fed by met1 rails and met4 straps of 1.6 um at a 27.14 um pitch, which are also the block's supply pins.
Signals and the block's own supply stay on met1 to met4, and met5 is the chip's.
The chip's met5 straps are taken to run east-west at a 180 um pitch for each net (VDD at y = 45 + 180k um, VSS at y = 135 + 180k um), and the IR analysis feeds the grid at their crossings with the block's met4 straps.
Each SRAM is taken to draw the power of its Liberty model, 4.72 mW for a 512-word macro and 3.28 mW for a 256-word one at 85 MHz, with 5 mW added to it, 91.4 mW for the ten.

The SRAM supply rings lie on met3 and met4 inside an obstruction frame of the kit's abstracts, which would leave them reachable only from met5.
The drawn layout has no metal under the frame along the north and south edges, so the flow's run-time abstract cuts the met4 obstruction back to the drawn metal there, and met4 stubs from the straps that end facing those edges join the met3 ring sides through vias.
The rings are therefore fed by the block itself, on met3 and met4 only.

Revision B
----------

Revision B is made on the routed database of revision A by a scripted ECO, within the requirements' budget of 150 added and 300 moved cells, with the SRAMs, pins and clock tree frozen and the new flops on existing clock leaves and scan chains.
The budget is spent as follows:

================================================================================================== =====
part                                                                                               cells
================================================================================================== =====
partial products ``LOWLIGHT_GAIN[i] & SG[7+j]``                                                    40
reduction of the products and EPS to two rows (full adders)                                        36
sum of the two rows: half adders, majority and XOR3 gates, carry select, saturation                41
LOWLIGHT_GAIN flops, each with its hold multiplexer                                                8
decode of 0x24 and 0x28, write select, read take, read-back of LOWLIGHT_GAIN and of REVISION bit 0 13
buffers on the SG taps of registers that can't take a larger size in place                         4
buffer for the new load of a driver over the slew limit that can't grow in place                   1
total                                                                                              143
================================================================================================== =====

The term has the whole of cycle 8.
In the routed layout of revision A, SG's copy leaves its scan flops about 1.2 ns after the regulariser's clock edge and LOWLIGHT_GAIN about 1.6 ns after it, since the register file's gated clock arrives 0.45 ns later, so the term has about 9.4 ns at ss_100C_1v60 once the uncertainty of 0.35 ns and the regulariser's setup time are taken off.
A ripple of full adders over the 14 columns above the partial products takes about 10 ns at that corner on its own, so the upper seven columns are added for either carry and selected, and the low ripple's carries come from majority gates.
The term then needs about 9 ns after placement, and existing cells are only resized in place, where their larger size fits.
An SG register smaller than the _4 size that can't take it in place drives the term through a buffer beside it, since the term's branch runs about 150 um to the partial products, and the estimate before routing misses its delay on the register's own critical path by up to 0.3 ns.
Release 1.1 spends 143 of the 150 cells (release 1.0 spent 135), so seven remain for a later change.

100 MHz grade
-------------

A second product of the block, ``pecten_pfc_100mhz``, runs pix_clk at 10.0 ns in the func mode.
Its function is revision B's and its REVISION register reads 0x000B.
It is built by the whole flow from a copy of revision B's RTL, to which a patch of the grade's own would apply, and its layout is its own, in the same outline with the same pins and power grid.
reg_clk, the shift and capture modes, the port budgets, the latency of 20 cycles and the stripe rate are those of the 85 MHz products, and the schedule is the one above.
An SRAM read has half of the 10 ns cycle, 5.0 ns.
Release 1.2 has no RTL patch for the grade, since revision B's RTL meets 10 ns once synthesised and placed for it (run r17).
The flow's settings that differ are the fixed outline and a repair stage on the routed database, which aims for 0.25 ns of setup slack.

Spare cells
-----------

The 100 MHz grade carries spare cells, so that a change after its base layers are frozen needs new metal and via masks only.
Revisions A and B have none.

A spare gate drives a new net to gates in or near its own cluster, and an existing net is tapped from its driver to the cluster, so the distance from any register to the nearest cluster bounds the wire that a change adds.
A NAND2_1 spare driving 320 um of route (about 55 fF) has about 0.8 ns of transition at ss_100C_1v60, over the 0.75 ns limit, so no register may lie more than 150 um from the centre of a cluster.
Clusters lie in rows over the logic spine (3,445 x 789 um), at most 200 um apart, which gives 18 columns 191.4 um apart and 4 rows 197.1 um apart.
Odd rows are set off by half a column and hold 19 clusters, so every point of the spine lies within about 122 um of a centre, against 137 um on a square grid, and the 28 um left covers the moves of legalisation and repair.
Registers outside the spine (the read-data strips and the gap before the column sums) get clusters of their own, each at the centre of the registers that no cluster reaches within 120 um after global placement.
The grade has 74 clusters on the grid and 12 more, 86 in all.

============ ================================================= =====
cell         use                                               count
============ ================================================= =====
sdfxtp_1     a flop of the design's type, on pix_clk           1
mux2_1       a hold mux or a select                            1
nand2_1      logic                                             2
nor2_1       logic                                             2
xor2_1       logic                                             1
inv_1        logic                                             2
buf_4        a driver for a long or loaded net                 1
conb_1       the tie of every spare input                      1
diode_2      antenna repair of a rerouted net, unconnected     2
============ ================================================= =====

That is 13 cells and 85 um2 a cluster, 1,118 cells in the grade, 5.7% of its cells at synthesis, 4.0% of those placed and 0.12% of the core area.

A flow stage creates the clusters after global placement of the logic and before the scan chains are stitched, and detailed placement makes them legal with the logic.
Every input of a spare gate and the D of the spare flop are tied low by the cluster's tie cell, and every output is open.
Spare gates and their tie nets get dont_touch when they are created.
A spare flop is connected to pix_clk ahead of the clock tree, so the tree builder puts it on the nearest ungated leaf, and the scan stitch puts it in one of the seven pix_clk chains, which stay balanced (695 or 696 flops).
A dont_touch flop would stop both, so spare flops get dont_touch once the tree and its hold repair are done.
At the end of placement every spare's master, place and orientation is recorded and fixed, and routing and the repair stage fail if any of them differs.
The floorplan check fails where a register lies more than 150 um from the centre of a cluster.

Revision C
----------

Revision C of the 100 MHz grade, ``pecten_pfc_100mhz_revc``, tests the chroma departure of red and blue separately, so that each channel is blended only where it departs itself.
Its REVISION register reads 0x000C.
All else is revision B's, including the latency of 20 cycles and the schedule.

The common tests are the first four of the qualify list under Prediction and blend (interior pixel, ``CTRL.BYPASS`` 0, brightness and variance).
R' and B' are formed as given there, each under its own condition:

========= ===================================================================
output    blended when
========= ===================================================================
``R'``    the common tests hold and ``|Rc - PR| >= CHROMA_THR``
``B'``    the common tests hold and ``|Bc - PB| >= CHROMA_THR``
``G'``    never (``G' = Gc``)
========= ===================================================================

A channel that fails its own chroma test leaves unchanged, even where the other channel is blended.

Worked examples
~~~~~~~~~~~~~~~

Each example is a stripe of W = 16 and H = 16 in which every pixel is R 400, G 600, B 420, except pixel (8, 8), whose values are given in the table.
The registers hold their reset values (BRIGHT_THR 512, CHROMA_THR 32, STRENGTH 12, EPS 16, LOWLIGHT_GAIN 0, ``CTRL.BYPASS`` 0), except VAR_THR, which is 0.
Green is flat, so V0, CR and CB are 0, V is ``16 << 14``, both slopes are 0, and the predictions are the window means.
The window of (8, 8) holds the pixel itself and 120 background pixels, so ``MR = floor((48000 + Rc) / 121)``, ``MB = floor((50400 + Bc) / 121)`` and MG is 600.
The last two columns give R', G' and B' of pixel (8, 8) in revision C and in revision B.

================== ============= ============= ===== ===== ============= ============= ============= =============
case               Rc, Gc, Bc    MR, MG, MB    PR    PB    ``|Rc - PR|`` ``|Bc - PB|`` revision C    revision B
================== ============= ============= ===== ===== ============= ============= ============= =============
red departs alone  500, 600, 440 400, 600, 420 400   420   100           20            425, 600, 440 425, 600, 425
blue departs alone 378, 600, 320 399, 600, 419 399   419   21            99            378, 600, 394 393, 600, 394
both depart        432, 600, 300 400, 600, 419 400   419   32            119           408, 600, 389 the same
neither departs    431, 600, 388 400, 600, 419 400   419   31            31            431, 600, 388 the same
================== ============= ============= ===== ===== ============= ============= ============= =============

In the first two examples the channel below CHROMA_THR is left as it entered, where revision B blends it with the other.
Red's departure in the last two lies at CHROMA_THR and one below it.

Revision C in metal only
~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the grade's base layers are frozen, and revision C is made on its routed database from spare cells and metal alone.
Every cell, fill included, keeps its master, place and orientation, and pins, outline and power grid stay as they are.

Registers.
From release 1.4 the stage 19 register that held the whole qualify test holds the common tests alone (``common_s19``), and two one-bit registers beside it hold each channel's own chroma test (``red_departs_s19`` and ``blue_departs_s19``).
In cycle 19 each channel's select is ``common_s19`` AND that channel's test.
The two chroma registers hold their test low where the channel departs, the polarity in which the grade's netlist has it, so that their flops take the tested nets as they are.
They load on every pix_clk edge, without a clock gate.
That is exact at the ports: the stage 20 registers load only under ``valid[19]``, one edge after the ``valid[18]`` edge at which ``common_s19`` and the two chroma registers take the same pixel, so a value taken at a bubble, in a gap inside a row or between stripes, or after reset is never used.
In the layout each is a spare flop on its ungated leaf with D straight from the tested net, with no hold mux and no enable gate.

Layout.
The flop of ``common_s19`` is the grade's qualify flop: the two inputs of the gate ahead of its D (an a21oi_1) that took the chroma tests now take the net of the common tests, which its third input already takes, so that the gate gives the common tests alone, and each chroma net drives only its new flop.
The qualify flop's fan-out of 40 loads keeps its buffering: a branch that serves one channel alone is driven by that channel's select, and the loads of the other channel inside it move to a spare buf_4.
Each select is a NOR2 of the inverted common tests and the channel's register, with an inverter for the inverted select, since the spares have no AND2 and the scan flop has no inverted output.
The ECO of release 1.4 takes 13 spares and routes 27 nets again:

================================ ===================================================== =========
function                         spares                                                cluster
================================ ===================================================== =========
``red_departs_s19``              flop, D from the red test (a nor2_1, 63 um away)       85
red's selects                    NOR2 and inverter; buf_4 to the 11 inverted loads,     85
                                 the grade's inv_2 branch to the 9 true loads
``blue_departs_s19``             flop, D from the blue test (an o21a_1, 76 um away)     66
blue's selects                   NOR2 and inverter to the grade's inv_2 branch of 20    66
                                 loads and the inverters below it
``common_s19``                   none: two inputs of the qualify flop's gate moved      n/a
a read of REVISION               NAND2 and NOR2                                        83
REVISION bits 0 to 2             XOR2, mux and NOR2 with an inverter                   83
================================ ===================================================== =========

One buf_4 is taken, in cluster 85; clusters 66 and 83 give none.
The change's sign-off bounds the rerouted nets at 27: the 13 spares' inputs and outputs, the existing nets that they tap or leave, and the tie nets of the clusters whose inputs they take.

Choosing the circuit.
The nets that the change needs are found by their function on the grade's routed netlist, on random register values through the cells' Liberty functions, with every read address drawn, and a net is taken only if it reads no register outside those of the function it stands for, since such a net can match on every value drawn and still differ.
Each candidate circuit (which flop takes which channel, from the two clusters nearest each test's driver; a tap on a drive-1 driver with or without a buf_4 beside the driver; and the two register structures) is made on a copy of the grade's routed database and timed before routing, its new and changed nets estimated from their placed pins with the wire scaled by the ratio of extracted to estimated capacitance on release 1.3's routed change (1.63), and every other net with sign-off's extraction.
The candidate kept has the best worst slack over its new flops, ``common_s19``, the stage 20 colour registers and REVISION's flops, among those with no pin over a slew or capacitance limit; that replaces release 1.3's rule of thumb of levels and wire.
Before routing it gave +0.107 ns at red's new flop, and after routing +0.106 ns (run r25).

Routing.
The router moves neighbouring wires and clock trunks to make way, whatever their wire type, so the change's nets are routed on met1 to met4 in a session that holds every other net as special wiring, and only their wiring is taken into the grade's DEF.
An antenna fault on a rerouted net is mended by a layer jumper or a cluster's spare diode, never by a new cell.
A check of the project's own counts the spares taken, lists the layers whose shapes change, and fails where the wiring of any other net differs from the grade's.
A map from each flop that the change takes to the RTL register it holds goes with the layout; the scan view, shift and capture checks read it, and the equivalence script takes it as a register correspondence.

The next base layout.
Release 1.3's change missed 10 ns and release 1.4's meets it with 0.106 ns, and both are bound by the same few things, which the grade's next base layout would change for a change like this; none of it is built:

- Spare AND2 and OR2 cells. Each select here takes a NOR2 and an inverter for want of an AND2, and the first attempt spent a NOR2 and a 0.72 ns hold mux on the same want (runs r22 and r25).
- A higher-drive spare beside each cluster's gates. One buf_4 a cluster serves one heavy net: here red's 11 inverted select loads took cluster 85's, and release 1.3's drive-1 spare on 10 loads reached 1.04 ns of transition against the 0.75 ns limit (run r22).
- Denser clusters, and a second flop in each, where late changes are likely, as around the qualify logic of stage 18. The nearest two flops lay 63 and 76 um from the tests that they take, whose drivers are drive-1 cells; the 63 um tap makes the red test's nor2_1 0.13 ns slower (0.194 to 0.321 ns), and the slack left is 0.106 ns (run r25). Clusters stand about 190 um apart in x and 200 um in y.
- Spare flops on leaves of the tree that the logic they serve uses. The ungated leaf of cluster 85 gives its flop 0.32 ns less time than the gated qualify flop beside the tests, by clock latency and the common path of the tree (run r25).

Compact derivative
------------------

A third product, ``pecten_pfc_compact``, is a hard macro of its own for a smaller slot of 3,330 x 1,189 um (3,959,370 um2), 35% less than the released outline.
Its function is revision B's at 85 MHz and its REVISION register reads 0x000B.
It is built by the whole flow from a copy of revision B's RTL, under the 85 MHz constraints of revisions A and B in the func, shift and capture modes, with the same ports, port budgets, latency of 20 cycles and stripe rate.
The pixel input and pix_clk stay on the west edge, the pixel output on the east edge, the register port on the north edge and the scan and test pins on the south edge.
The flow's settings that differ are the outline, the channels, the register block's region, a placement density of 0.45 with routability-driven global placement, a tie cell of its own for each constant load, the next base's spare clusters, extraction by OpenROAD's extractor and a repair stage on the routed database aiming for 0.1 ns of setup slack and mending slew and capacitance.
Since release 1.6 its RTL also holds the slope path (Slope hold), hold is repaired to 0.08 ns, and stages 18 and 19 of the correction unit keep a setup reserve (Power levers).
Since release 1.7 each line-buffer port clock has a clock gate of its own, placed at its macro's clock pin (Gated line-buffer port clocks), and the repair stage routes again the nets around any metal hole under the rules' least area.
Synthesis gives the constant bits of the products' registers one tie cell, which placement put 2.4 mm from them, and the tie's own wire then reached 1.44 ns of transition against the limit of 0.75 ns (run r29).

Outline and macros
~~~~~~~~~~~~~~~~~~

============================ =============================================================
item                         value
============================ =============================================================
die                          3329.94 x 1188.64 um (3,958,100 um2)
core                         3309.70 x 1166.88 um (7,195 sites, 429 rows) at (10.12, 10.88)
utilisation                  69.3% at the floorplan with the synthesised cells, 70.6% with
                             taps and scan flops (cells and macros over the core)
rows outside macros, halos   1.185 mm2
macros                       as released: line buffers in the western two thirds, column
                             sums in the eastern third, north row R0, south row MX, flush
                             with the core's west and east edges
channel between line buffers 52 um
channel between column sums  50 um
gap between the groups       146.84 um (2163.42 to 2310.26 um)
spine                        229.52 um high at the line buffers (479.44 to 708.96 um),
                             209.5 um inside the halos, and 267.6 um at the column sums
outer strips                 52.3 um (north) and 52.0 um (south)
============================ =============================================================

The die is the slot trimmed to the site and row grid inside the released margins of 10.12 um in x and 10.88 um in y.
Each row holds 3 x 683.1 + 2 x 479.78 = 3,008.86 um of macros, which leaves 300.84 um of the core's width for the four gaps of a row.

Channel width: a channel carries one macro's far side and the side pins of its two macros, 35 + 16 = 51 wires between two line buffers and 34 + 13 = 47 between two column sums.
At 1.63 usable wires per um on met2 and met4 they need 31.3 and 28.8 um, and two halos of 10 um make 52 and 50 um.
The gap between the groups takes what is left, 146.84 um.
In the north row it carries the far sides of the last line buffer and the first column sum (35 + 34), their side pins (15) and the register port's 45 wires, 129 wires that need 99 um, and in the south row the far sides, side pins and the 18 test wires, 102 wires.

Height: the core's 429 rows less the two macro rows of 416.5 um leave 333.9 um, of which the two outer strips keep 48 um each for the read-data registers and the far-side wires, as released.
The far-side edges of the macros follow the released grid (0.8 um above a multiple of 6.9 um), which makes the strips 52.3 and 52.0 um and leaves a spine of 229.52 um at the line buffers, against 789 um in the released products.

Routing
~~~~~~~

The spine has 338 met3 tracks at the line buffers, 304 after the routing stage's adjustment of 0.1, and every macro's port-0 pins and the whole west-to-east datapath meet in it.
Each floorplan idea was judged by a global route of the first placement with the routing stage's layer settings (``make congestion``), which counts the nets that cross each channel and the spine against the adjusted tracks.
The floorplan built gave these figures at its first placement (``runs/compact_congestion.png``, run r29):

================================= ======= ========= =====
crossing                          nets    capacity  use
================================= ======= ========= =====
north channels, line buffers      75, 65  130       58%, 50%
north gap                         124     367       34%
north channel, column sums        49      125       39%
south channels, line buffers      55, 47  130       42%, 36%
south gap                         151     367       41%
south channel, column sums        46      125       37%
spine on met3, west of the gap    205     338       61% at most, 49% on average
================================= ======= ========= =====

The global route of that placement ended with 1 track of overflow on 980,292 tracks of capacity.
At the routing stage, after the clock trees and their repair, it ended with 16, and detailed routing ended with no violation (runs r28 and r29).

The statistics front end's products of the entering and leaving pixels with G are read only by the column-sum unit.
The placer forms them beside that unit without help: after placement half of the 2,022 cells that feed ``u_stats.enter_terms_s4`` and ``u_stats.leave_terms_s4`` lie east of x = 2,664 um, between the column-sum macros, so only the pixels and their control cross the line-buffer part of the spine.
A placement region that held those cells beside the column sums made the first global route worse in both settings tried (1,412 against 345 tracks of overflow at the released density, 183 against 11 at the density built), so it is left out (``settings::products_region``).

At the released placement density of 0.6 the logic crowded met1 and met3 at the west end of the gap, where the coefficient and correction units meet the products.
A density of 0.45 and routability-driven global placement spread it over the spine's length.

Pins and register block
~~~~~~~~~~~~~~~~~~~~~~~

The pixel input and pix_clk lie within 100 um of mid-height (594.32 um) on the west edge and the pixel output likewise on the east edge, each interface in the released order and 2 um apart at least.
The register port and reg_clk lie on the north edge over the gap inside its halos (2173.42 to 2300.26 um, 126.84 um for 45 pins at 2 um), and the scan and test pins on the south edge below it.
The register block's cells are held in an exclusive region as wide as the gap inside its halos, from the top of the south macro row to the top of the core, so that global placement puts them in the gap's own rows and at its foot in the spine, under their pins, and leaves the rest of the logic out of the gap.
Spare clusters that fall in the region join it.
The region is released once global placement is done, so that the port, repair and hold buffers added later can sit beside the cells that they serve; kept, it held them against its west edge, where the routing stage's global route overflowed by 226 tracks against 16 without it (run r28).
The floorplan check fails where a register of the register block lies outside the gap, or where the die exceeds the slot.
The pin map of the integration notes is generated from the final layout.

Power grid
~~~~~~~~~~

The grid is the released one: met1 rails and met4 straps of 1.6 um at 27.14 um, which are the supply pins.
The straps are vertical, so the smaller height changes only their length, and each one runs the core's height wherever no macro lies, in the channels, the gap, the strips at their ends and the spine.
The chip's met5 straps fall inside the slot at y = 45, 225, ..., 1125 um for VDD and 135, 315, ..., 1035 um for VSS, and their crossings with the met4 straps give 292 feed points for VDD and 288 for VSS.

Clock trees
~~~~~~~~~~~

The trees are built as in the released products, for skew alone and bounded at 150 ps, from the shape of the derivative's placement.
The clock report of the final layout (``make compact-clock-report``) gives, in the func mode, the arrival at the sinks and the worst transition on any pin of the tree, for release 1.5 (run r29), release 1.6 (run r34), whose slope hold adds seven gated branches, and release 1.7 (run r37), whose line-buffer port gates add twelve:

===== ======= ========== =================== ======================
clock corner  sinks, 1.7 insertion (mean)    clock-path slew
                         1.5, 1.6, 1.7       1.5, 1.6, 1.7
===== ======= ========== =================== ======================
pix   ss_100C 4,909      4.21, 4.75, 4.96 ns 0.287, 0.276, 0.293 ns
pix   tt_025C 4,909      2.33, 2.65, 2.77 ns 0.182, 0.175, 0.189 ns
pix   ff_n40C 4,909      1.55, 1.76, 1.83 ns 0.132, 0.128, 0.134 ns
reg   ss_100C 53         0.64, 0.62, 0.63 ns 0.128, 0.131, 0.131 ns
===== ======= ========== =================== ======================

The spread of the arrivals at ss_100C is 0.375 ns in release 1.5, 0.287 ns in release 1.6 and 0.510 ns in release 1.7; pix_clk had 4,881 sinks in release 1.5 and 4,890 in release 1.6.
The line-buffer macros' clock pins are set against their registers in Gated line-buffer port clocks.
The spread is that of the arrivals over every sink, gated branches and SRAM clock pins included, and the shift and capture modes give the same trees.

Spare cells
~~~~~~~~~~~

The derivative is a new base layout, so it carries spare clusters with the next base's changes: every cluster holds an AND2_1, an OR2_1 and a BUF_8 beside its BUF_4, 16 cells and about 113 um2 in all, and clusters stand closer where late changes are likely.

============ ================================================= =====
cell         use                                               count
============ ================================================= =====
and2_1       a select without a NOR2 and an inverter           1
or2_1        a select without a NAND2 and an inverter          1
buf_8        a driver for a heavy net                          1
============ ================================================= =====

The cells of the released cluster (Spare cells) stay as they are.
Clusters lie in rows over the logic spine (3,309.70 x 229.52 um) at most 200 um apart, which gives 17 columns 194.7 um apart and 2 rows 114.8 um apart, the odd row set off by half a column with 18 clusters.
Every point of the spine then lies within 113 um of a centre, inside the 120 um that leaves 30 um for legalisation and repair within the 150 um limit.
Registers in the outer strips and the gap's rows, out of the grid's reach, get clusters of their own as in the grade.
Stages 18 and 19 of the correction unit, where the qualify logic of revision C's change lies, get clusters at half the pitch, 100 um, on grid points that no cluster holds within 50 um.
The derivative has 35 clusters on the grid, 35 for the strips and the gap and 8 over stages 18 and 19, 78 clusters and 1,248 cells in all (run r28).
In release 1.6 the registers' new places call for 34 clusters for the strips and the gap, and the next base's count is kept by one more over the register farthest from any cluster (``settings::spare_clusters``); the farthest register then lies 116.9 um from a centre (run r34).
In release 1.7 the previous-select registers of port 1 stand at the macros' far edges, beyond the grid's reach, and the strips, the gap and those edges call for 41 clusters, so the derivative carries 85 clusters, 1,360 cells, and the farthest register lies 118.6 um from a centre (run r37).
Spare flops are on the scan chains and capture 0, as in the grade.

Power on the workload and at the peak
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's power goal is at most 135 mW on the workload, measured as sign-off measures it: the power of the final netlist with its extracted parasitics in the func mode at tt_025C_1v80, with pix_clk at 11.76 ns, over the whole of the bench's ``test=workload`` run (918,062 ns) with no window, and 5 mW added to each SRAM.
The workload is a scene with dark bands and flat areas, so its figure is a typical one.

The peak is a second figure, for the chip's supply plan: one full-rate stripe, 256 pixels wide and 48 rows high, of a bright, textured scene in which every interior pixel passes the brightness and variance tests, under the workload's register settings.
Its scene has R and B at random over 0 to 1023 and G over 256 to 1023 (``scripts/peak_scene.py``, seed 1), so the lowest window mean of G is 576 against BRIGHT_THR of 400; of its 9,348 interior pixels, 9,313 also pass the chroma test.
The stimulus (``tests/peak_tb.sv``) counts the qualifying pixels and fails if any interior pixel does not qualify.
Its window is cycles 3,120 to 12,822 after the stripe's first transfer, from the output of pixel (0, 5) to the input of the last pixel: the block puts out only interior rows and takes a pixel on every cycle throughout.
The window's activity, simulated on the final netlist, is read by the flow's power report (``make compact-power``) with the same parasitics, corner and SRAM power as sign-off.
On the workload that report gives 151.14 mW for release 1.5 against sign-off's 151.15 mW, so its figures are taken without correction.

The breakdown below is ``scripts/power_breakdown.py``'s split of release 1.5's sign-off table (run r32) and, for the peak, of the flow's report (run r33).
The macros' class is the SRAMs' Liberty power (4.72 mW for each 512-word macro and 3.28 mW for each 256-word one, all of it 13.8 pJ on each edge of each port clock, selected or not) and the 5 mW that the limits add to each, so the logic draws 59.7 of the 151.2 mW.

=================== ============== ============
class or unit       workload (mW)  peak (mW)
=================== ============== ============
macros              91.43          91.45
clock               18.34          18.57
sequential          22.54          24.99
combinational       18.84          25.01
u_stats             4.39           6.00
u_linebuf (logic)   2.72           3.47
u_colsum (logic)    4.17           5.25
u_horiz             9.24           10.14
u_coef              15.33          17.62
u_correct           4.84           6.39
u_regs              0.16           0.17
clock tree          17.98          18.19
repair buffers      9.18           12.64
hold buffers        0.69           0.95
total               151.15         160.02
=================== ============== ============

A unit holds its registers and the logic that feeds them, repair buffers included; the flow's additions are counted again in the last rows.
On the workload, registers' outputs toggle 0.04 times a cycle in the line buffer, 0.19 in the statistics front end, 0.30 in the coefficient unit and 0.35 in the horizontal unit.

Slope hold
~~~~~~~~~~

In dark bands and flat areas most pixels fail the brightness or variance test, yet at one pixel per clock every stage gate is open and the slope path loads for every one of them.
The derivative therefore clocks the slope path only for pixels that can qualify.
The interior flag, ``CTRL.BYPASS`` and the brightness test on MG are formed in cycle 9 beside the variance test, and at the start of cycle 10 they and the variance test's register form the hold bit, which is set where any of the four fails.
In cycles 10 to 16 the hold bit closes a clock gate of its own at each stage, which holds the 630 registers from the leading one of V to the products of stage 17, with the copies of MR and MB beside them.
V, CR and CB still load in cycle 9, since holding them would put the variance test, the longest path of that cycle, on a clock gate's enable.
The hold bit travels to cycle 18 on the stage gates, never on the slope gates, and is a term of the qualify decision, so a held pixel, whose slopes come from an earlier pixel, never qualifies.
The new gates take ``scan_en`` as their test enable, as the other gates do.
On the workload 65% of the pixel slots are held, and at the peak none.

================ ================= =================
register         cycle, revision B cycle, derivative
================ ================= =================
EPS              8                 8
LOWLIGHT_GAIN    8                 8
VAR_THR          9                 9
BRIGHT_THR       16                9 and 16
``CTRL.BYPASS``  18                9 and 18
CHROMA_THR       18                18
STRENGTH         19                19
================ ================= =================

A pixel in the pipeline during a write of BRIGHT_THR or ``CTRL.BYPASS`` can read the old value in cycle 9 and the new one later, and then takes the AND of both tests, which equals revision B's result under whichever value fails; the interface allows either.
The change is ``compact/slope_hold.patch`` on the derivative's copy of revision B's RTL.
``make compact-slope-hold-compare`` runs the patched RTL beside revision B's over 200 random stripes with random threshold writes, and takes a pixel in flight during a write as correct only where it equals revision B's output under the old or the new value; it failed on a patch that left the hold bit out of the decision.

Gated line-buffer port clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each line-buffer row stays in one macro for its 256 slots, so only three of the twelve line-buffer ports are selected in a slot: port 0 of the macro that takes the entering row, port 0 of the macro that holds the leaving row and port 1 of the macro that holds the centre row.
The SRAM Liberty charges about 13.8 pJ on each edge of each port clock, selected or not, so on the free clock the six macros drew 28.3 mW of release 1.6's 144.45 mW on the workload.
Since release 1.7 each line-buffer port clock has a clock gate of its own in the SRAM wrapper, of the stage gates' cell (``sdlclkp_2``) and with ``scan_en`` as its test enable.
The gate's enable is the OR of the port's select for the coming edge, the signal that drives its ``csb``, and a previous-select register that holds the select of the edge before.
The gate therefore passes every edge at which the port is selected and the first edge after, at which the macro registers its deselect.
Without that edge the macro's select register, and the memory model's record of the port's last access, would keep the last access for as long as the clock stands.
The deselect edge costs one edge a port for each run of accesses, about one in 256 on the workload.

The previous-select register of each port is clocked by the port's own gated clock and set by the pixel reset.
Its function is the same as on the free clock, since at an edge that the gate holds back it would load 0, which it already holds.
Because reset sets it, the gates run while the pixel domain is in reset, and every port registers its deselect before the first pixel.
In capture a gate that fails to open leaves the register at its loaded value, so a gate or an enable stuck at 0 is observed by the scan chains (Test of the port gates).
The column-sum ports keep their free clock: all four column-sum macros are read and written in every slot, and their read, which has half a cycle before it is registered, closes the loop of the known timing risk, so a gate's delay would come straight off it.
The change is ``compact/sram_gate.patch``, applied to the derivative's RTL after the slope hold.

=================== ========================= ============================== ==============
port                selected on the workload  clock edges a cycle, release   Liberty power,
                    (of the cycles)           1.7 (run r37)                  release 1.7
=================== ========================= ============================== ==============
port 0, each macro  33%                       0.316 to 0.349                 0.76 to 0.83 mW
port 1, each macro  16%                       0.142 to 0.158                 0.34 to 0.38 mW
six macros          25% of port-cycles        0.244 on average               6.99 mW
=================== ========================= ============================== ==============

The saving was estimated from run r32's breakdown: the 28.3 mW of the free clock, times the share of port-cycles that keep an edge (24.5% for the selects and about 0.1% for the deselect edges), leaves 7.0 mW, a saving of 21.3 mW.
The twelve gates with their registers and ORs were put at 0.15 mW, from the stage gates' 8 uW each, so the workload should come to about 123.3 mW and the peak fall by about the same.
The saving rests on the SRAM Liberty's per-edge energy; the real macro still clocks its control registers on a deselected edge, so part of the figure is the model's pessimism removed, and it is an estimate.

Each gate, its previous-select register and the OR that forms its enable are placed at the macro's clock pin after global placement, as the tree's ``sram_clock`` buffers are (``settings::sram_gates_at_pins``), so the gated net is a few um long and the enable is timed where the clock arrives.
The gated net has two sinks, the ``sram_clock`` buffer and the register, so the tree builder builds it; the gate's own delay is not balanced away, and the clock report gives each line-buffer clock pin's latency through the gate against the registers that launch the port's inputs and those that capture its read data (``make compact-clock-report``, func, latencies in ns, ranges over the six macros, run r37):

=========== ======= ============ ============ =============== ================ =================
port        corner  gate input   gate output  macro clock pin launch registers capture registers
=========== ======= ============ ============ =============== ================ =================
0           ss_100C 4.38 to 4.57 4.66 to 4.90 4.95 to 5.18    5.04 to 5.17     4.93 to 5.04
1           ss_100C 4.45 to 4.65 4.75 to 4.95 5.01 to 5.21    4.89 to 5.17     4.94 to 5.08
0           ff_n40C 1.60 to 1.71 1.70 to 1.81 1.80 to 1.92    1.83 to 1.90     1.82 to 1.86
1           ff_n40C 1.65 to 1.74 1.75 to 1.84 1.84 to 1.93    1.80 to 1.89     1.83 to 1.87
0 and 1,    ss_100C no gate      no gate      4.68 to 4.81    4.72 to 4.83     4.69 to 4.83
release 1.6
0 and 1,    ff_n40C no gate      no gate      1.70 to 1.77    1.72 to 1.79     1.73 to 1.80
release 1.6
=========== ======= ============ ============ =============== ================ =================

From the gate's input to the macro's pin the gate and the ``sram_clock`` buffer add about 0.55 ns at ss_100C_1v60, and the tree reaches the gates about that much before the registers, so every line-buffer clock pin lies within 0.1 ns of the registers that launch its inputs, as in release 1.6; the whole tree is 0.21 ns later than release 1.6's (a mean of 4.96 ns against 4.75 ns).
The line-buffer read, which has half a cycle from the falling edge of the macro's clock, starts later by the gate's delay: its worst margin at ss_100C_1v60 is +3.171 ns against release 1.6's +3.495 ns, an estimate on the macros' typical model (``make compact-sram-read``).
The worst hold at the line-buffer macros' input pins at ff_n40C_1v95 is +0.217 ns against +0.223 ns in release 1.6, and the worst clock-path slew, macro clock pins included, is 0.293 ns at ss_100C_1v60 against the limit of 0.75 ns.

Port 1's clock pin lies on the macro's far side from the spine, so its enable crosses a line-buffer channel.
The wires that cross each line-buffer channel in a global route with the routing stage's settings (``make compact-congestion``), against the channel's tracks on met2 and met4, are:

============================== ================= ================= =================
channel                        release 1.6,      release 1.7,      release 1.7,
                               placement         placement         after the tree
============================== ================= ================= =================
north, ``u_lb0`` to ``u_lb1``  68 of 130         71 of 130         71 of 130
north, ``u_lb1`` to ``u_lb2``  42 of 130         44 of 130         49 of 130
south, ``u_lb3`` to ``u_lb4``  70 of 130         65 of 130         67 of 130
south, ``u_lb4`` to ``u_lb5``  21 of 130         63 of 130         64 of 130
============================== ================= ================= =================

Every line-buffer channel keeps at least 45% of its tracks free, so port 1's enables, one wire for each macro, find room there.

Test of the port gates
~~~~~~~~~~~~~~~~~~~~~~

The previous-select registers are scan flops on the pix_clk chains, each in the chain that its place gives it.
In shift every gate is open, since ``scan_en`` is its test enable.
In capture a gate follows its enable, so a previous-select register loaded with 1 takes its port's select at the capture edge, and one loaded with 0 takes it only where the select is 1.
A gate stuck closed, or its enable stuck at 0, leaves the register at its loaded 1 where the select is 0, and a stuck gate output also stops the register in shift.
``make compact-gate-faults`` runs the capture check once with each of these 24 faults forced in the simulation, and each was caught (run r37):

=============================== ========== ================================================
fault                           faults     caught by
=============================== ========== ================================================
gate output stuck at 0          12         the chain's shift (the register does not shift)
enable stuck at 0               12         capture: 116 to 148 flop mismatches in 320 patterns
enable stuck at 1               12         none
=============================== ========== ================================================

An enable stuck at 1 only clocks its port on every edge, while the port stays deselected, so the function is unchanged and no test observes it; only the supply current would.
The scan view counts logic whose only loads are the enables of SRAM clock gates as unobserved, as it counts logic that feeds only SRAM inputs, and fails if a gate of an SRAM clock clocks no scan flop.
Release 1.6's netlist has 444 unobserved cells; release 1.7's has 396, of which the twelve ORs of the enables are counted by the new rule (the previous rule gives 384 on the same netlist).
The view failed, as it should, on a copy of release 1.7's netlist in which each previous-select register was moved to its gate's free clock.

Power levers
~~~~~~~~~~~~

Each lever is a setting of the derivative's own in the flow scripts that the released products share, judged first by the flow's power report on its own build (run r33).

================== ======================================== ============ ================ ============== ==========
lever              acts on (release 1.5)                    upper bound  estimate         measured,      measured,
                                                                                          workload       peak
================== ======================================== ============ ================ ============== ==========
clock              clock class, 6.3 mW over revision B's    6.3 mW       0.5 to 1 mW      none kept      none kept
buffers and sizes  repair and hold buffers, 9.9 mW          2 mW         0.3 to 0.8 mW    0.13 mW        0.14 mW
wire               data nets' switching, 17.6 mW            1.4 mW       0.3 to 0.6 mW    none kept      none kept
slope hold         coefficient unit and its clock leaves    8 mW         5 to 7 mW        6.0 mW         0.6 mW
================== ======================================== ============ ================ ============== ==========

The three levers that do not depend on the scene are bounded by 9.7 mW and were estimated at 1 to 2.5 mW from the breakdown, short of the 16.2 mW that the goal asks, so they cannot reach it alone.
Clock gates moved to their registers' centre made the tree 1 ns later and drew 0.9 mW more, tree settings that saved clock power broke the skew and slew that the trees keep, and power recovery at placement made the tree larger.
Hold repair to 0.08 ns saved 0.13 mW, and power recovery after the tree saved 0.11 mW more but left 24 tracks of global-route overflow against 15, so it is not used.
Weighting the nets of highest switching power in global placement stretched the other nets and overflowed the global route (196 and 774 tracks).

Stages 18 and 19 of the correction unit keep 1.25 ns of setup slack for a spare BUF_4 tapped into their worst path at the clusters' reach, which cost up to 1.23 ns there (run r32).
The flow times the paths into their registers against the period less that reserve during repair (``settings::spare_reserve``).

Release 1.6 draws 144.45 mW on the workload and 158.55 mW at the peak (run r34), 6.7 and 1.5 mW less than release 1.5, which left the goal of 135 mW unmet.
The largest class, the macros, had a lever that the breakdown pointed to: a clock gate at each line-buffer port.
Stopped right after an access, a port clock leaves the access on the model's record, which the locked bench reads, so a bare gate fails the bench (run r32); with the deselect edge of release 1.7 the bench passes unchanged (Gated line-buffer port clocks).

Release 1.7 draws 127.09 mW on the workload and 142.23 mW at the peak (run r37), 17.36 and 16.32 mW less than release 1.6, and meets the goal.
The line-buffer macros' own power fell from 28.3 to 7.0 mW, as estimated, but the total is 3.8 mW above the estimate of 123.3 mW, since the clock tree drew 2.5 mW more: the new netlist's global placement, 6% longer in wire, led the tree builder to 992 buffers against 672 in release 1.6 (927 in a trial build with the gates left where global placement put them), and the repair and hold buffers drew 1.0 mW more.

Compared with revision B
~~~~~~~~~~~~~~~~~~~~~~~~

Revision B's figures are those of its sign-off in run r26 on the layout of run r18, and its global route's that of revision A's routing stage, which its ECO keeps; release 1.5's are those of the derivative's sign-off in run r29, which run r30 reproduced, release 1.6's those of its sign-off in run r34, and release 1.7's those of its sign-off in run r37.
The workload's figures are the sign-off command's, split by ``scripts/power_breakdown.py`` (runs r31, r32, r34 and r37), and the peak's the flow's report on the same layouts (runs r32, r34 and r37).

================================ ======== ====== ======== ====== ======== ====== ======== ======
power (mW)                       rev. B   rev. B 1.5      1.5    1.6      1.6    1.7      1.7
                                 workload peak   workload peak   workload peak   workload peak
================================ ======== ====== ======== ====== ======== ====== ======== ======
total                            139.50   147.00 151.15   160.02 144.45   158.55 127.09   142.23
macros                           91.45    91.48  91.43    91.45  91.44    91.47  70.12    70.35
line-buffer SRAMs, port 0 clocks 14.16    14.16  14.16    14.16  14.16    14.16  4.77     4.80
line-buffer SRAMs, port 1 clocks 14.16    14.16  14.16    14.16  14.16    14.16  2.21     2.40
clock                            12.06    12.17  18.34    18.57  16.51    17.91  18.99    20.52
sequential                       21.46    23.67  22.54    24.99  20.60    24.75  20.84    25.04
combinational                    14.54    19.67  18.84    25.01  15.90    24.44  17.14    26.34
``u_stats``                      3.89     5.28   4.39     6.00   4.38     6.11   4.41     6.12
``u_linebuf``, SRAMs aside       3.27     4.44   2.72     3.47   2.73     3.61   2.80     3.67
``u_colsum``, SRAMs aside        4.11     4.95   4.17     5.25   4.15     5.08   4.79     6.21
``u_horiz``                      7.99     8.69   9.24     10.14  9.19     10.16  9.02     9.94
``u_coef``                       12.02    13.60  15.33    17.62  11.12    17.02  11.88    17.96
``u_correct``                    4.49     5.88   4.84     6.39   4.32     6.21   4.42     6.44
``u_regs``                       0.15     0.15   0.16     0.17   0.15     0.15   0.16     0.16
clock tree                       11.73    11.83  17.98    18.19  16.12    17.46  18.64    20.14
repair buffers                   6.36     9.30   9.18     12.64  8.25     12.78  9.06     14.03
hold buffers                     0.24     0.37   0.69     0.95   0.53     0.75   0.75     1.03
================================ ======== ====== ======== ====== ======== ====== ======== ======

The units hold their registers and the logic that feeds them, repair buffers included, and the flow's additions are counted again in the last three rows.
The line-buffer SRAMs' rows are their Liberty power without the limits' 5 mW, split between the two port clocks by their edges (``scripts/power_breakdown.py``); on the free clock each port takes half.

================================= =========================== =========================== =========================== ===========================
figure                            revision B                  release 1.5                 release 1.6                 release 1.7
================================= =========================== =========================== =========================== ===========================
die                               3465.64 x 1746.24 um,       3329.94 x 1188.64 um,       the same as release 1.5     the same as release 1.5
                                  6,051,840 um2               3,958,100 um2
cells at sign-off                 281,887 um2                 309,918 um2                 310,801 um2                 319,768 um2
cells after layout                25,415                      29,542                      29,036                      30,702
of them synthesis's               17,499                      17,416                      17,838                      17,461
clock buffers                     496                         767                         698                         1,017
repair buffers and remapped logic 6,402                       7,925                       7,256                       8,546
hold buffers                      791                         1,900                       1,704                       2,014
spare cells                       none                        1,248                       1,248                       1,360
clock gates                       41                          41                          48                          60
clock-path slew, pix_clk at       0.218 ns                    0.287 ns                    0.276 ns                    0.293 ns
ss_100C_1v60
wire on met1                      698,043 um                  968,051 um                  924,337 um                  930,623 um
wire on met2                      518,407 um                  586,074 um                  563,080 um                  546,641 um
wire on met3                      433,760 um                  606,015 um                  582,544 um                  710,432 um
wire on met4                      264,086 um                  211,326 um                  201,546 um                  258,815 um
wire in all                       1,914,296 um                2,371,465 um                2,271,508 um                2,446,510 um
global-route overflow, routing    0 tracks                    16 tracks                   24 tracks                   75 tracks, the worst and
stage                                                                                                                 the median of three builds
setup, func, ss_100C_1v60         +0.446 ns                   +0.661 ns                   +0.374 ns                   +0.297 ns
hold, ff_n40C_1v95                +0.122 ns                   +0.129 ns                   +0.079 ns                   +0.082 ns
line-buffer clock pins,           not reported                not reported                4.68 to 4.81 ns, registers  4.95 to 5.21 ns, registers
ss_100C_1v60                                                                              4.72 to 4.83 ns             4.89 to 5.17 ns
SRAM read, ss_100C_1v60           +2.966 ns, an estimate      +2.994 ns, an estimate      +3.495 ns, an estimate      +3.171 ns, an estimate
hold at the line-buffer           not reported                not reported                +0.223 ns                   +0.217 ns
macro inputs, ff_n40C_1v95
static IR drop                    0.27% (4.9 mV), an estimate 0.25% (4.5 mV), an estimate 0.25% (4.5 mV), an estimate 0.25% (4.5 mV), an estimate
================================= =========================== =========================== =========================== ===========================

The derivative's wire is longer than revision B's, most of it on met1 and met3 along the spine, where every west-to-east net runs in a third of the released height, and its cells are more in area, for the spare clusters (about 8,800 um2) and the repair buffers on the longer wires.
Its clock tree spans a spine 3.3 mm long and 230 um high, which takes more buffers and wire than revision B's, and that is most of the power that the slot added.
The slope hold takes 6.0 mW off release 1.5's figure on the workload; at the peak, where no pixel is held, the two releases differ by the detail of their layouts.
Release 1.6's routing stage ends its global route with 24 tracks of overflow, above release 1.5's 16, on edges that all have free tracks, and detailed routing clears them; over the builds of runs r33 and r34, which differ in a few settings or cells, the figure ranged from 9 to 26.
Release 1.7's routing stage ends its global route with 75 tracks of overflow, on 75 edges that all have free tracks, and detailed routing clears them.
Three builds of its netlist at four, eight and twelve threads gave the same layout (DEF ``14640ac4``), so the worst and the median are both 75 tracks, and the spread that runs r33 and r34 saw came from changes of settings and cells, not from the thread count.
The overflow lies on horizontal met1 and met3 edges of the spine between x = 1,500 and 1,700 um, just east of the channel between ``u_lb1`` and ``u_lb2``, where 88% of the spine's horizontal tracks are taken against 64% in release 1.6.
There global placement of the new netlist put 54 cells of the correction unit, against one in release 1.6, and 1,737 buffers of repair and the tree, against 1,259, so the coefficient unit's nets to the correction unit and the trunk of the pix_clk tree cross the spine there.
The line-buffer channels carry at most 55% of their tracks, so the port gates' enables made no hot spot there.
