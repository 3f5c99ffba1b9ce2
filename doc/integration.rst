Pecten-PFC integration notes
============================

Pecten-PFC is delivered as one flat sky130hd hard macro, ``pecten_pfc``, for the slot between the demosaic stage (west) and colour correction (east).
It comes as four products with the same outline, pins, power grid and clock entry: revisions A and B at an 85 MHz pixel clock, the 100 MHz grade ``pecten_pfc_100mhz``, and its revision C ``pecten_pfc_100mhz_revc``.
A fifth, the compact derivative ``pecten_pfc_compact``, has revision B's function at 85 MHz in a smaller outline of its own (The compact derivative).
Revision A of release 1.1 is signed off on the routed layout of run r15, and run r18 rebuilt it the same.
Revision B is built from that layout by a scripted ECO, which adds the low-light term of the regulariser and the LOWLIGHT_GAIN register, and is signed off in the same runs.
The 100 MHz grade has revision B's function and a layout of its own with spare cells, and is signed off in run r23.
Revision C is the grade with each channel's chroma test of its own, made from the grade's spare cells in metal only, and run r23 gives its sign-off.
The compact derivative is signed off in run r29, and run r30 rebuilt it the same with the other four.

Each figure below names the run, the make target or the file it was read from.
The table of runs gives the commit of each run.

Outline and layers
------------------

================================ ==============================================================
item                             value
================================ ==============================================================
die                              3465.64 x 1746.24 um, origin at the lower left
core                             3445.40 x 1724.48 um at (10.12, 10.88)
signal routing                   met1 to met4, clock nets on met3 and met4
supply                           met1 rails and met4 straps, the straps being the supply pins
pins                             met3 on the west and east edges, met2 on the north and south
met5                             no shape of the block, left to the chip
================================ ==============================================================

The die and core are those of the floorplan (``make floorplan``) and of the routed DEF of run r15.
The floorplan sizes the core for 45% utilisation of the synthesized area, so release 1.1's die is 0.46 um wider than release 1.0's.

Pins
----

Every signal pin is a single shape on the die edge.
The groups lie as follows, and the full map, pin by pin, is given at the end of this section.

============================================= ====== ===== ===== ====================== =========
group                                         edge   layer pins  centres (um)           pitch (um)
============================================= ====== ===== ===== ====================== =========
``pix_clk``, ``pix_rst_n``, ``s_axis_*``      west   met3  38    y = 896.58 to 972.06   2.04
``m_axis_*``                                  east   met3  35    y = 902.70 to 972.06   2.04
``reg_clk``, ``reg_rst_n``, ``reg_*``         north  met2  45    x = 2191.21 to 2292.41 2.30
``scan_en``, ``test_mode``, ``scan_in/out``   south  met2  18    x = 2191.21 to 2230.31 2.30
============================================= ====== ===== ===== ====================== =========

Within a group the pins follow the port order of the floorplan script, controls first and buses from the most significant bit, so ``s_axis_tdata[0]`` and ``m_axis_tdata[0]`` are the northernmost pins of their edges.
On the south edge the scan pins alternate, ``scan_in[k]`` directly west of ``scan_out[k]``.
The ports themselves, their directions and their use are given in the interface document (Ports).

The map below is generated from the routed DEF of revision A by ``make doc/pin_map.rst``.
``make revb-pins`` compares the outline and every pin shape of revision B's layout with it, and passed on the layouts of runs r08, r11 and r14.

.. include:: pin_map.rst

Clocks
------

The two clocks are asynchronous, and every crossing between them lies inside the block, in the register bridge.
The chip needs no constraint between them beyond treating them as asynchronous.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, func
     - period, shift and capture
     - driver taken at the pin
   * - pix_clk
     - west edge, y = 896.58 um, met3
     - 11.76 ns
     - 40 ns
     - ``sky130_fd_sc_hd__clkbuf_8``
   * - reg_clk
     - north edge, x = 2191.21 um, met2
     - 40 ns
     - 40 ns
     - ``sky130_fd_sc_hd__clkbuf_8``

Each clock has one tree from its pin, built for skew with a bound of 150 ps.
The SRAM clock pins hang on the pix_clk tree as branches of their own and arrive within the spread of the registers.
The insertion delays below are those of the routed layout of revision A in run r15, from ``make reva-clock-report``, with extracted wiring and 5% on-chip variation.
Each is taken at the register and macro clock pins, midway between early and late arrival. The least and most are the earliest early and the latest late arrival, and the spread is the range of the midway values.
The trees are the same in every mode.

======== ============= ====== ========== ========== ========== ==========
clock    corner        sinks  least (ns) mean (ns)  most (ns)  spread (ns)
======== ============= ====== ========== ========== ========== ==========
pix_clk  ss_100C_1v60  4,799  3.875      4.269      4.573      0.276
pix_clk  tt_025C_1v80  4,799  2.116      2.340      2.504      0.157
pix_clk  ff_n40C_1v95  4,799  1.402      1.559      1.665      0.110
reg_clk  ss_100C_1v60  53     0.670      0.709      0.748      0.007
reg_clk  tt_025C_1v80  53     0.378      0.400      0.423      0.005
reg_clk  ff_n40C_1v95  53     0.259      0.274      0.290      0.004
======== ============= ====== ========== ========== ========== ==========

The port budgets below count from the mean arrival at the registers, so the chip needs no allowance for the insertion delay at the data ports.
To use the budgets as given, the chip's tree must bring the clock to the block's pin earlier than to its own registers by the block's mean insertion delay.

Port timing
-----------

The block is closed in three modes, func (``constraints/func.sdc``), shift (``constraints/shift.sdc``) and capture (``constraints/capture.sdc``).
Each budget is the time taken outside the block, from the mean clock arrival at the block's registers.
Every minimum input and output delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, max (ns)
     - shift, max (ns)
     - capture, max (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - pix_clk
     - 4.7 in
     - 4.7 in
     - 4.7 in
   * - ``s_axis_tready``, ``m_axis_*``
     - pix_clk
     - 5.3 out
     - 5.3 out
     - 5.3 out
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - 16 in
     - 16 in
     - 16 in
   * - ``reg_ack``, ``reg_rdata``
     - reg_clk
     - 16 out
     - 16 out
     - 16 out
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - pix_clk
     - 2.94 in and out
     - 10 in and out
     - 10 in and out
   * - ``scan_in[7]``, ``scan_out[7]``
     - reg_clk
     - 10 in and out
     - 10 in and out
     - 10 in and out
   * - ``pix_rst_n``, ``reg_rst_n``
     - own domain
     - 10 to any register, assertion only
     - 10 to any register, assertion only
     - 10 to any register, assertion only
   * - ``scan_en``, ``test_mode``
     - none
     - both held at 0
     - both held at 1
     - ``scan_en`` held at 0, ``test_mode`` at 1

The scan budgets are a quarter of the chain's clock period.
The resets are asynchronous, so only their assertion is bounded, and neither has a hold check.
Inputs are taken as driven by ``sky130_fd_sc_hd__buf_2``, clocks by ``sky130_fd_sc_hd__clkbuf_8``, and every output as loaded with 20 fF.
Setup uncertainty is 0.35 ns on pix_clk and 1.0 ns on reg_clk, hold uncertainty 0.05 ns on both, with a 5% on-chip derate on cells and wires and 10% on the SRAM macros.
The transition limit is 0.75 ns on every net.

Revision A meets these budgets at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in all three modes.
Its sign-off run r15 gives +0.789 ns worst setup slack, +0.121 ns worst hold slack and 0.136 ns port skew.

Resets
------

``pix_rst_n`` resets the pixel domain and ``reg_rst_n`` the register domain.
Each is active low, asserted asynchronously and released through the block's own two-flop synchroniser.
Each must stay low for at least four cycles of the slower of the two clocks (160 ns with reg_clk at 25 MHz), and both clocks must run during a reset.
A reset of one domain alone is allowed, and what it does to the other is given in the interface document (Resets).

Test mode bypasses both reset synchronisers, and the resets are held high in shift and capture.

Test
----

The block has full scan, with the scan flops inserted and stitched by location in the flow (``flow/scan.tcl``).
Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, each within one clock domain, so no chain needs a lockup latch.

===== ======== ===================================================
chain clock    flops in revision A
===== ======== ===================================================
0     pix_clk  682
1     pix_clk  683
2     pix_clk  683
3     pix_clk  682
4     pix_clk  683
5     pix_clk  683
6     pix_clk  683
7     reg_clk  53
===== ======== ===================================================

The lengths are those that the stitch step printed for revision A (``make global``).
Revision B's chain 2 holds its four LOWLIGHT_GAIN flops as well and is 687 flops long.
The 100 MHz grade has its own chains, of 695 or 696 flops on pix_clk (chains 1, 3, 5 and 6 have 696), each with its share of the 86 spare flops, and 53 on reg_clk, given in its own scan view.
Revision C has the grade's chains: the spare flops that hold ``red_departs_s19`` (``spare_85_flop``) and ``blue_departs_s19`` (``spare_66_flop``) stay where they were, in chains 1 and 2, and the grade's qualify flop holds ``common_s19``.

A tester drives the block in two test modes:

======= =========== ============= ============================ ========================================
mode    ``scan_en`` ``test_mode`` ``pix_rst_n``, ``reg_rst_n`` clocks
======= =========== ============= ============================ ========================================
shift   1           1             1                            both at 25 MHz
capture 0           1             1                            one pulse of one clock, the other held low
======= =========== ============= ============================ ========================================

``scan_en`` is the test enable of every clock gate, so every gate is open while the chains shift and follows its own enable in capture.
``test_mode`` only bypasses the reset synchronisers, so in test both resets come straight from their ports.
In functional use both pins are tied to 0.

Each capture cycle pulses exactly one of the two clocks and holds the other.
Patterns of the two clocks are therefore separate, and a pix_clk pattern leaves every reg_clk flop at its loaded value and the reverse.
Pulsing both clocks in one capture cycle is not allowed: short reg_clk to pix_clk paths have no hold check, and the acknowledge synchroniser could take a value launched in the same cycle.

The SRAM read-data registers capture memory content that shift has left unknown, so their captured values must be masked.
They are ``u_linebuf.leave_word_s3`` (180 flops), ``u_linebuf.centre_word_s3`` (186) and ``u_colsum.read_s3`` (114), 480 flops in all, and the scan view lists them by instance.
The logic that feeds only the SRAM inputs, 745 cells in both revisions of release 1.1, is not observed by capture.
It is mostly the inverters and buffers that drive the SRAM addresses and write data, and the tie cells of the write masks.

Each revision's hand-off views include the scan chain view ``pecten_pfc_chains.txt``, written by ``make reva-scan-view`` and ``make revb-scan-view``.
It is traced from the netlist of the routed database rather than from the DEF, because the ECO of revision B chains its flops by net edits that the DEF's scan records do not show.
For each chain it gives the scan ports, the clock, the active edge and the length, then the flops in shift order, the first fed by ``scan_in`` and the last driving ``scan_out``.
No chain is inverted, and every flop takes the rising edge of its chain's clock.
The view then lists the masked flops, those whose D input can see an SRAM output through logic, and counts the cells that are unobserved because their outputs reach only SRAM inputs.
The views of run r14's layouts, those of release 1.1, give these figures, and that of the grade is from run r23.

================================ ============ ============ ==============
item                             revision A   revision B   100 MHz grade
================================ ============ ============ ==============
chains on pix_clk                7            7            7
longest chain                    683          687          696
masked flops                     480          480          480
unobserved cells                 745          745          748
================================ ============ ============ ==============

The masked flops are exactly the SRAM read-data registers (``u_linebuf.leave_word_s3``, ``u_linebuf.centre_word_s3`` and ``u_colsum.read_s3``), and the view's writer fails if any other flop captures an SRAM output or if one of them does not.
Cells that drive only SRAM clock pins (53) are left out of the count.
``make reva-scan-sim`` and ``make revb-scan-sim`` shift through the chains that the view gives, and check that every clock gate takes its test enable from ``scan_en`` through buffers, or inverters in pairs, and no other logic.
The layouts of release 1.0 fail that check, since their gates take the OR of ``scan_en`` and ``test_mode``, although every chain shifts intact.
``make reva-capture-check`` and ``make revb-capture-check`` load random states through the chains of the view, pulse one capture cycle of one clock, unload, and compare every flop with the functional next state of the synthesis netlist from the same state, with the SRAM outputs unknown and the masked flops left out.
Both revisions of run r14 and the grade and revision C of run r23 pass with 320 patterns (256 of pix_clk, 64 of reg_clk), and each of the 41 clock gates was seen closed and open.
A spare flop captures 0, and revision C's flops that hold other RTL registers than the grade's are compared through its map (``spare_map.txt``).

The derivative has its own chains in its own scan view, 698 or 699 flops on pix_clk, each with its share of the spare flops, and 53 on reg_clk (run r37).
Since release 1.7 each of its twelve line-buffer port clocks has a clock gate with a previous-select register on the gated clock, and these registers are on the pix_clk chains.
In shift every gate is open.
In capture a gate follows its enable, so a gate that fails to open, or an enable stuck at 0, leaves its register at the loaded value and shows in the unload, and a gate output stuck at 0 also stops its register in shift; the capture check with each of these 24 faults forced caught every one (``make compact-gate-faults``).
The scan test of the derivative does not observe:

- the SRAM arrays and read paths, since the 480 read-data registers are masked;
- the 396 cells whose outputs reach only SRAM inputs or the enables of the SRAM clock gates, among them the twelve ORs of the enables (release 1.6's view gave 444, with no gated SRAM clock);
- an enable stuck at 1, which clocks its port on every edge while the port stays deselected, so only the supply current changes.

``scan_en`` and ``test_mode`` are held by case analysis in each of the three modes (func, shift and capture), so they must change only while both clocks are stopped.

Power
-----

The block has one supply, VDD and VSS.
Cells are fed by met1 rails and by met4 straps, which are also the block's supply pins.
The straps are those of the power-grid step (``flow/pdn.tcl``) and of the pin map above:

===== ======= ============================= =========== ==========
net   straps  x of the strap centres (um)   width (um)  pitch (um)
===== ======= ============================= =========== ==========
VSS   127     23.69 + 27.14 k, k = 0 to 126 1.6         27.14
VDD   126     37.26 + 27.14 k, k = 0 to 125 1.6         27.14
===== ======= ============================= =========== ==========

The straps run north to south and stop 3 um short of every SRAM, so over the macros there is no met4 strap to feed.

The chip's met5 straps must run east to west over the block, one of each net every 180 um, and be joined by via4 to every met4 strap of their own net that they cross:

===== ==================================== ================
net   y of the met5 strap centres (um)      feed points
===== ==================================== ================
VDD   45 + 180 k, k = 0 to 9               705
VSS   135 + 180 k, k = 0 to 8              695
===== ==================================== ================

The feed points are written by the power-grid step to ``build/flow/power_sources.toml`` and committed as ``signoff/power_sources.toml``, and the sign-off checks that the two agree.
They are the only sources of the IR-drop analysis, which gave at most 0.27% (4.9 mV) static drop on each rail in run r15 against a limit of 2%.
The analysis takes each feed as a point, so the straps' width is the chip's choice within these bounds.
Every power figure is the sign-off command's, in func at the typical corner (tt_025C_1v80, 1.80 V), and takes each SRAM's Liberty power with 5 mW added to it.
The workload figure is the average over the bench's ``test=workload`` run, a scene with dark bands and flat areas, and so a typical figure.
The peak figure is the average over one full-rate stripe of a bright, textured scene in which every interior pixel passes the brightness and variance tests, taken while the block puts out its interior rows (specification, Power on the workload and at the peak); it is the figure to plan the supply with.

======================== ============== ============ ============== ===========
product                  workload       current      peak           current
======================== ============== ============ ============== ===========
revisions A and B        139.5 mW       77.5 mA      147.0 mW       81.7 mA
100 MHz grade            160.6 mW       89.2 mA      not measured
revision C               160.6 mW       89.2 mA      not measured
compact derivative       127.1 mW       70.6 mA      142.2 mW       79.0 mA
======================== ============== ============ ============== ===========

The workload figures are those of runs r26 (revisions A and B, the grade and revision C) and r37 (the derivative of release 1.7), and the peaks those of runs r34 (revisions A and B) and r37 (the derivative), from the flow's report on the final netlist with sign-off's parasitics; the currents are at tt_025C_1v80 and 1.80 V.
The 100 MHz grade's static drop is 0.29% (5.3 mV).
The peak of revision B, taken in full by the nine VSS straps, each fed from one end, is 9.1 mA a strap, against the technology's average current limit of 10.17 mA per um of met5 width, so the minimum met5 width of 1.6 um carries it with a margin of 1.8.
Each feed point passes 0.12 mA on average (81.7 mA over 695 points), against 2.49 mA for one via4, so a single via4 at each crossing is enough for current, and the 1.6 um met4 strap takes one column of via4 (0.8 um cut with 0.19 um enclosure).
The chip's own drop in its straps adds to the block's 0.27%, and the chip's share of the supply budget has to allow for both.

The SRAM supply rings are joined to the block's own grid on met3 and met4, so the chip's met5 need not reach the macros.

Keep-outs
---------

The block routes signals on met1 to met4 over its whole area and uses no met5 or via4 (routed DEF of run r15).
The chip can therefore run met5 anywhere over the block, the SRAMs included, whose layouts in the kit hold nothing above met4.
The chip must not route or place anything on met1 to met4 inside the die, and must not drop via4 anywhere but onto the block's met4 supply straps of the same net.
Signal pins are reached from outside the die edge on their own layer.
The block's parasitics are extracted with nothing above met4, so chip wiring on met5 over the block adds coupling that the block's SPEF does not hold.

DRC of the block treated the SRAMs as the kit's black boxes and did not check density, so the chip's own DRC has to cover both over the block.

Revisions A and B
-----------------

The revisions differ in the regulariser of the fit and in two registers.

==================== ================================ ============================================
item                 revision A                       revision B
==================== ================================ ============================================
regulariser ``REG``  ``EPS``                          ``min(EPS + LOWLIGHT_GAIN * (SG >> 7), 65535)``
LOWLIGHT_GAIN (0x24) reads 0 and ignores writes       bits [3:0], read and write, reset 0
REVISION (0x28)      0x000A                           0x000B
==================== ================================ ============================================

The regulariser is defined in the specification (Fit) and the registers in the interface document (Registers).
Software tells the revisions apart by reading REVISION, a read-only register at 0x28, which returns 0x000A in revision A and 0x000B in revision B (the constant ``REVISION`` of the register file, changed by the revision B RTL patch).
With LOWLIGHT_GAIN at its reset value of 0 the low-light term is 0, so revision B then gives exactly the output of revision A.

Revision B keeps revision A's outline, pins, power grid, clock pins and SRAM placement, because its ECO places and routes only new cells and rerouted nets on the routed layout of revision A.
The ECO puts the term's logic beside the regulariser register, and the four LOWLIGHT_GAIN flops two each on two leaves of the register file's gated pix_clk, beside the leaf drivers.
The flops are chained after ``cfg_eps[0]`` in chain 2, which grows from 683 to 687 flops (``make revb-scan-sim``).
In run r15 the ECO adds 143 cells (135 in release 1.0), moves none and resizes 16 in place, against the specification's budget of 150 added and 300 moved, and revision B signs off with setup +0.446 ns and hold +0.122 ns over every mode and corner.

``make runs/revb.png`` draws the routed layout of revision B with the cells that the ECO adds highlighted in cyan, and the area that holds most of them enlarged in a second picture.

.. image:: ../runs/revb.png
   :width: 600
   :alt: routed layout of revision B, with the ECO's cells in cyan

.. image:: ../runs/revb_eco.png
   :width: 300
   :alt: the area of the ECO, enlarged

Both pictures are of run r14's layout, which run r15 rebuilt the same.
The frame on the whole die is the enlarged area, and a cross marks each new cell that lies outside it.

The five products
-----------------

The first four have the same outline, 138 pins, power grid, supply pins and SRAM places, and the derivative its own outline with the same 138 pins; the cell of each is named ``pecten_pfc``, so a chip takes exactly one of them.
Software tells them apart by the REVISION register, except the grade from revision B, whose function is revision B's.

================= ============ ========== ========================================= ===================================
product           pix_clk      REVISION   layout                                    views (under ``build/``)
================= ============ ========== ========================================= ===================================
revision A        11.76 ns     0x000A     its own, from the whole flow              ``handoff/pecten_pfc_reva``
revision B        11.76 ns     0x000B     revision A's with a cell ECO              ``handoff/pecten_pfc_revb``
100 MHz grade     10.0 ns      0x000B     its own, with 86 spare cell clusters      ``pecten_pfc_100mhz/handoff/pecten_pfc_100mhz``
revision C        10.0 ns      0x000C     the grade's base layers, new metal only   ``pecten_pfc_100mhz_revc/handoff/pecten_pfc_100mhz_revc``
compact           11.76 ns     0x000B     its own in a smaller outline, with 78     ``pecten_pfc_compact/handoff/pecten_pfc_compact``
derivative                                spare cell clusters
================= ============ ========== ========================================= ===================================

Revision C shares every base layer (diffusion to li1, with every cell in its place) with the grade, so one set of base masks serves both, and only the masks from li1's contacts (mcon) to met4 and its vias differ.
Its timing models, SPEF, netlists and scan chain view are its own, and its chain view names ``spare_85_flop`` and ``spare_66_flop`` where the RTL has ``red_departs_s19`` and ``blue_departs_s19``, and ``u_correct.qualify_s19$_DFF_P_`` where it has ``common_s19``, as the map beside its ECO (``spare_map.txt``) gives.
A chip must take each product's own views.

The 100 MHz grade
-----------------

The grade runs pix_clk at 10.0 ns and has revision B's function, so it reads 0x000B in REVISION and software treats it as revision B.
From release 1.3 it carries 1,118 spare cells in 86 clusters, which add no function, and its base layers are frozen.
It is built by the whole flow from revision B's RTL, not by an ECO, so its cells, placement, clock trees and routing are its own.
Its outline, pins, power grid, supply pins and SRAM places are those of revisions A and B (``make grade-pins`` compares the outline and the 138 pins with revision A's routed DEF), and its cell is also named ``pecten_pfc``, so a chip takes one of the two revision B products.
Everything in these notes holds for the grade except what the table below gives.

============================== ======================================== ========================================
item                           revision B                               100 MHz grade
============================== ======================================== ========================================
pix_clk in func                11.76 ns                                 10.0 ns
hard macro                     revision A's layout with the ECO         its own layout, from the whole flow
views                          ``handoff/pecten_pfc_revb``              ``pecten_pfc_100mhz/handoff/pecten_pfc_100mhz``
timing netlist                 25,425 instances                         28,252 instances, 1,118 of them spares
pix_clk insertion at ss        4.27 ns mean (run r15)                   4.35 ns mean (run r23)
setup and hold                 +0.446 and +0.122 ns                     +0.314 and +0.122 ns
SRAM read, ss, half a cycle    5.88 ns with +2.97 ns to spare (rev. A)  5.0 ns with +2.420 ns to spare
power                          139.5 mW                                 160.6 mW
static IR drop                 0.27%                                    0.29% (5.3 mV)
============================== ======================================== ========================================

The chip must time the grade with the grade's own views: its timing models, SPEF and SDC differ from revision B's in the clock period, the insertion delays and every arc, though its port budgets are the same (4.7 ns in, 5.3 ns out and 16 ns on the register port, in every mode).
The grade's power is higher for the faster clock and for its larger cells (301,657 um2 of cells against 281,890 um2 for revision B), and its supply current at 1.60 V is 100 mA.
Its SRAM read margin and its power and IR drop are estimates for the reasons below.

The compact derivative
----------------------

``pecten_pfc_compact`` is revision B's function at 85 MHz in a smaller outline, for a chip whose slot is 3,330 x 1,189 um.
Its REVISION register reads 0x000B, so software treats it as revision B, and its ports, port budgets, modes, clocks and resets are those of revisions A and B.
It is a hard macro of its own, built by the whole flow, with its own outline, pin places, power grid, SRAM places and views; its cell is named ``pecten_pfc`` like the others', and a chip takes it in place of them.
Everything in these notes holds for it except what the table below gives.

============================== ========================================== ============================================
item                           revision B                                 compact derivative
============================== ========================================== ============================================
die                            3465.64 x 1746.24 um                       3329.94 x 1188.64 um
core                           3445.40 x 1724.48 um at (10.12, 10.88)     3309.70 x 1166.88 um at (10.12, 10.88)
west pins (``pix_clk``,        y = 896.58 to 972.06 um                    within 100 um of y = 594.32 um
``s_axis_*``)
east pins (``m_axis_*``)       y = 902.70 to 972.06 um                    within 100 um of y = 594.32 um
north pins (``reg_*``)         over the gap at x = 2191 to 2292 um        over the gap, x = 2173.42 to 2300.26 um
south pins (scan and test)     below the gap                              below the gap, x = 2173.42 to 2300.26 um
supply pins                    met4 straps, 1.6 um at 27.14 um            the same straps over the new height
met5 feed points (VDD, VSS)    at the chip's straps, y = 45 and 135 um    the same straps, 292 and 288 points inside
                               + 180k um                                  the slot
views                          ``handoff/pecten_pfc_revb``                ``pecten_pfc_compact/handoff/pecten_pfc_compact``
cells after layout             25,415                                     30,702, 1,360 of them spares (run r37)
pix_clk insertion at ss        4.27 ns mean (run r15)                     4.96 ns mean (run r37)
setup and hold                 +0.446 and +0.122 ns                       +0.297 and +0.082 ns (run r37)
SRAM read, ss, half a cycle    5.88 ns with +2.97 ns to spare (rev. A)    5.88 ns with +3.17 ns to spare (run r37)
power                          139.5 mW on the workload, 147.0 mW at      127.1 mW on the workload, 142.2 mW at the
                               the peak                                   peak (run r37)
static IR drop                 0.27%                                      0.25% (4.5 mV)
============================== ========================================== ============================================

The pin map below is generated from the derivative's final DEF by ``make doc/pin_map_compact.rst``, and ``make compact-pins`` fails where the layout differs from it.
The chip must time the derivative with its own views, whose clock insertion, SPEF and timing models differ from revision B's, though its port budgets are the same.
Its SRAM read margin, power and IR drop are estimates for the reasons below.

.. include:: pin_map_compact.rst

Estimates
---------

The SRAM macros have a typical Liberty model only, so the figures that rest on their timing or power are estimates:

- setup and hold slack of the paths into and out of the SRAMs at ss_100C_1v60 and ff_n40C_1v95, which are taken with the typical model derated by 10%,
- the block's power and the IR drop, in which each SRAM draws the power of its Liberty model, 4.72 mW for a 512-word macro and 3.28 mW for a 256-word one at 85 MHz, with 5 mW added.

The port budgets do not depend on the SRAMs, because every SRAM input comes from a register and every read is captured in a register, so no port reaches a macro without a register between.
The clock insertion delays at the SRAM clock pins come from the clock tree's own cells and wiring.

Views
-----

``make handoff`` builds the views of revision A from its routed layout, and ``make revb-handoff`` those of revision B from the ECO layout, each revision into a folder of its own; ``make compact-handoff`` builds the derivative's the same way.
Each folder holds 20 files:

================================== ============================================================================
file                               contents
================================== ============================================================================
``pecten_pfc.gds``                 the routed layout merged with the layouts of the cells and SRAMs
``pecten_pfc.lef``                 the abstract: outline, pins and obstructions
``pecten_pfc.v``                   the timing netlist: every cell with a function, no supply connections
``pecten_pfc_lvs.v``               the LVS netlist: every cell, with its supply connections
``pecten_pfc_CORNER.spef``         the extracted parasitics at each of the three corners
``pecten_pfc_MODE_CORNER.lib``     the timing model of func, shift and capture at each corner, nine in all
``pecten_pfc_MODE.sdc``            the constraints of func, shift and capture, each written out flat
``pecten_pfc_chains.txt``          the scan chain view, with the masked flops and the count of unobserved cells
================================== ============================================================================

The timing netlist leaves out the fill cells (``fill_1`` to ``fill_8``) and the tap cells (``tapvpwrvgnd_1``), which have neither a signal pin nor a Liberty model, so it links on the Liberty models of the cells and SRAMs alone.
It keeps the antenna diodes (``diode_2``), because the diodes have a Liberty model, load their nets, and appear in the SPEF by pin.
A timing netlist without them gave about 250 warnings for diode pins that the SPEF names, at each corner.
The LVS netlist keeps every cell, fill and taps included, with ``VPWR``, ``VGND``, ``VPB`` and ``VNB`` of each cell joined to ``VDD`` and ``VSS``.

On the layouts of run r14 (release 1.1) the two netlists hold these instances:

============ =============== =============== =========================
revision     timing netlist  LVS netlist     left out of timing
============ =============== =============== =========================
A            25,282          443,510         418,228 fill and tap cells
B            25,425          443,491         418,066 fill and tap cells
============ =============== =============== =========================

The timing models
-----------------

Each timing model is written from the routed layout in a session that loads one corner and one mode's constraints, without a driving cell on ``pix_clk`` and ``reg_clk``.
The chip's own clock tree drives those ports, so a model written with the constraints' ``clkbuf_8`` would count that cell into every arc a second time.
A model gives setup and hold at each input and clock-to-output at each output, as tables over the clock slew at the port and over the data slew or the output load.
Its setup and hold include the block's on-chip variation of 5%, while its clock-to-output is nominal and is derated by the chip like a cell delay.
It holds no clock uncertainty, since the chip sets its own.

The ports fall into four groups, and each model carries the arcs of the ports timed in its mode:

===================================================== ===================================================== =================
ports                                                 arcs in the model                                     modes
===================================================== ===================================================== =================
``s_axis_*``, ``reg_req``, ``reg_write``,             setup and hold at the inputs, clock-to-output at the  func, shift,
``reg_addr``, ``reg_wdata``, ``m_axis_*``,            outputs, against the port's own clock                 capture
``s_axis_tready``, ``reg_ack``, ``reg_rdata``
``scan_in``, ``scan_out``                             setup and hold at ``scan_in``, clock-to-output at     func, shift,
                                                      ``scan_out``, against the chain's clock               capture
``pix_rst_n``, ``reg_rst_n``                          setup of the release (rising edge) against the        func, shift,
                                                      domain's clock; in shift and capture also of the      capture
                                                      assertion of ``pix_rst_n``
``scan_en``, ``test_mode``                            none                                                  none
===================================================== ===================================================== =================

The scan ports are timed in every mode, because each scan flop checks its scan input against its clock whatever ``scan_en`` selects.
The models of the three modes give the same arcs at the data and scan ports, since a port's arc does not depend on the clock period.
The two top bits of each stream, ``s_axis_tdata[31:30]`` and ``m_axis_tdata[31:30]``, are ignored or tied to 0 and have no arc.
``scan_en`` and ``test_mode`` are held by case analysis in every mode, so no path from them is timed and no model carries an arc for them.

The constraints bound the assertion of each reset by a maximum delay of 10 ns from the port, without clock latency.
The model writer leaves that bound out and gives the reset ports setup arcs against their clocks, taken like any other input from the clock's latency at the registers and the library's recovery time.
In func mode these are the synchronisers' recovery checks, whose release the synchronisers resolve themselves, and in shift and capture, where ``test_mode`` bypasses the synchronisers, they are those of every register of the domain.
A chip that times the resets as asynchronous can ignore these arcs, and it keeps the 10 ns bound on the assertion in its own constraints.
The hand-off SDC keeps the bound for a flat run of the block.

Accuracy of the timing models
-----------------------------

``make check-views`` (``make revb-check-views`` for revision B) compares each of the nine models with flat timing of the same routed layout, in the same mode at the same corner, from the same SPEF and with the clock uncertainty taken off.
Flat timing of the resets is taken without their 10 ns bound, as the model writer takes it.
Each model is looked up at the clock slew and data slew of the flat timing, and at the output load of 20 fF plus the pin's own capacitance of about 1.2 fF, which the chip's net carries as well.
Clock-to-output is multiplied by the late derate (1.05) for the maximum and the early derate (0.95) for the minimum before it is compared.

The check fails if a port is timed in flat timing but has no arc in the model of that mode, if an arc is in one and not in the other, if a port other than the six above has no timed path, or if any arc differs by more than 25 ps.
At each corner it compared these arcs, the same on both revisions:

========= ====== ====== ====== ==============
mode      data   scan   reset  test controls
========= ====== ====== ====== ==============
func      440    64     2      0
shift     440    64     3      0
capture   440    64     3      0
========= ====== ====== ====== ==============

That is 4,560 arcs for each revision over the nine models.
The largest differences on the layouts of run r14, in every mode, are 9.4 ps at ss_100C_1v60, 3.6 ps at tt_025C_1v80 and 2.3 ps at ff_n40C_1v95, all on clock-to-output of the data ports.
Clock-to-output of the scan ports is within 8.1 ps and the reset arcs within 0.1 ps.

The remaining differences and their bounds:

========================== ================================================================ ============
source                     reason                                                           bound
========================== ================================================================ ============
table interpolation        the model samples three to eight loads or slews and is linear    12 ps at
                           between them, while delay bends with load                        ss_100C_1v60
driving cell of the inputs ``buf_2`` sets the data slew at the port, and the model is       0
                           looked up at that slew, while the cell's own delay lies outside
                           both
clock slew at the port     zero in both, which is the first index of every table            0
output load                the pin's own capacitance is counted on both sides               0
derate                     the same factor on every stage, since no boundary path passes an 0
                           SRAM, whose 10% would not scale with the arc
rounding                   five decimals in both files                                      0.01 ps
========================== ================================================================ ============

The interpolation bound is estimated from each table's own second difference at the point looked up: 11.5 ps for clock-to-output and 4.2 ps for setup and hold at ss_100C_1v60, 6.1 ps at tt_025C_1v80 and 4.5 ps at ff_n40C_1v95.
The tolerance of the check is twice the largest of these, rounded up to 25 ps.
Left out, the pin's capacitance would add up to 25 ps and the derate 5% of the arc, up to 0.36 ns at the slow corner.

A model that is off by less than 25 ps passes, which is about a fifth of the smallest hold slack (0.121 ns at ff_n40C_1v95, run r14).
The models leave out the crossing exceptions of the register bridge, which lie inside the block and touch no boundary arc.

The check also compares the two netlists with the layout, master by master, and links the timing netlist in OpenSTA on the Liberty models alone, with each corner's SPEF read onto it, which must give no message.
