Run 22: revision C in spare cells and metal only
=================================================

Revision C's ECO ran on the grade's repaired routed database of release 1.3 (``make revc-eco``, eight threads, about 4 minutes), from the plan of ``eco/revc_plan.py`` through ``eco/revc.tcl``, ``eco/revc_route.tcl`` and ``eco/revc_splice.py``.
Timing figures are the flow's, on sign-off's extraction (run r21), func at ss_100C_1v60; sign-off gives -0.939 ns where the flow gives -0.941 ns.

Finding the nets
----------------

The first plan looked for single nets that give each channel's chroma test, and found none on the routed grade as it was then synthesised, without its pixel clock (run r20):

::

    eco plan: FAIL, no net gives the red chroma test
    the red chroma test [(44, '_13073_'), (105, 'net16517'), ...]

Placement repair had rebuilt the cone of ``qualify_s19``, so ``departs(difference_r)`` was no longer a net of its own (the nearest net differed in 44 of 512 random vectors).
The plan now builds each new next state from the nets within reach, up to two spare gates deep with inverters on their inputs, and checks every choice on random register values: the thresholds sit at, above and below a difference in a third of the vectors, and the read address is REVISION's in a third and another register's in a third.
With the address drawn uniformly, an early plan took a net that matched REVISION's read only on the addresses that the vectors had drawn; the drawn addresses found it.

On the grade synthesised with its constraints (run r20), the OR of the two chroma tests is built of two nets again.
The first such plan drew the read address at random in a third of the vectors, and the equivalence script found it wrong after a read of 0x2E: the checker proved the designs different at ``reg_rdata[0]`` in frame 26 and named the cell ``_31176_`` (an a22oi_1) as the suspect, and the script failed with exit 1.

A second plan drew every address once with the read loaded, and took for the address decode a net (``_16431_``) that also reads ``cfg_strength[0]``; it matched on every vector drawn, since each address came with one value of that register, and the script again found a difference, after a read of 0xE8 (suspect ``spare_83_xor``).
The plan now offers a net to a target only where every register behind it is one that the target reads, and its result is:

::

    eco plan: clock gate u_correct.u_gate_s19.u_gate, enable u_correct.valid[18], test enable net7711
    eco plan: 20 loads of the qualify flop feed blue, 20 feed red
    eco plan: blue's qualify with its hold from 3 spare gates at depth 28, mux(nor(u_correct.valid[18], net7711), scan_q_spare_85_flop, nor(_16762_, _16796_))
    eco plan: red's qualify from 1 spare gates at depth 22, nor(_16794_, _16796_)
    eco plan: a read of REVISION from 2 spare gates at depth 6, nor(_01554_, nand(_01505_, _10765_))
    eco plan: read_hold[0]'s next state from 1 spare gates at depth 13, xor(_16438_, eco_revision_read)
    eco plan: read_hold[1]'s next state from 1 spare gates at depth 16, mux(eco_revision_read, low, _16448_)
    eco plan: read_hold[2]'s next state from 2 spare gates at depth 14, inv(nor(_16455_, eco_revision_read))
    eco plan: 13 spares, 1 buf, 1 flop, 2 inv, 2 mux, 1 nand, 5 nor, 1 xor

On it the equivalence script finds no difference but gives no answer either (INCONCLUSIVE, no relation found between the registers), and the sign-off command's equivalence check passes (run r23).

The spare flop ``spare_85_flop`` holds ``qualify_blue_s19`` and ``u_correct.qualify_s19$_DFF_P_`` holds ``qualify_red_s19`` (``spare_map.txt``).

Routing and the frozen base
---------------------------

::

    eco: 84 edits, 13 spare cells taken, 31 nets to route
    eco route: 29543 nets held as special wiring, 31 nets to route
    eco route: 31 nets routed, 0 spare diodes taken, 0 violations
    splice: 31 nets taken from the scratch session, 29543 kept
    eco save: 0 antenna violations

No rerouted net broke the antenna rule, so no spare diode was taken.
The own wiring check (``make revc-metal-only``) on the final DEF:

::

    metal only: 13 spare cells taken: 1 buf, 1 flop, 2 inv, 2 mux, 1 nand, 5 nor, 1 xor
    metal only: 31 nets in the change, 31 with new wiring, 29543 other nets compared
    metal only: layers whose shapes change: li1 (148), mcon (148), met1 (617), met2 (574), met3 (461), met4 (227), via (204), via2 (139), via3 (135)
    metal only: pass

Shapes change on met1 to met4 and their vias, and on li1 and mcon only in the vias that reach the cell pins of the touched nets; met5 and via4 do not change.
On a copy of the DEF in which one met1 segment of the pix_clk leaf net ``clknet_leaf_3__00644_`` was moved 0.68 um, the check failed: ``net clknet_leaf_3__00644_ outside the change differs from the base``.
The floorplan check passes on the final DEF (86 clusters, 12 spare gates in use beside the flop, farthest register 122.7 um), as does the pin check against the grade.

Timing
------

====================================== ============ ============
endpoint                               grade        revision C
====================================== ============ ============
``u_correct.qualify_s19`` (red)        +0.446       -0.450
``spare_85_flop`` (blue)               +0.446 [1]   -0.941
``u_regs.read_hold[0]`` to ``[2]``     +4.109       +3.350
worst setup, func ss_100C_1v60         +0.313       -0.941
pins over the slew limit               0            21
hold, func ff_n40C_1v95                +0.122       +0.122
====================================== ============ ============

[1] the slack of the one qualify register that the blue flop splits from.

The blue path ends in the spare cluster:

::

    0.467   13.327 ^ _31506_/X (sky130_fd_sc_hd__o21a_1)
    0.212   13.539 v spare_85_nor_1/Y (sky130_fd_sc_hd__nor2_1)
    0.720   14.258 v spare_85_mux/X (sky130_fd_sc_hd__mux2_1)
    0.000   14.259 v spare_85_flop/D (sky130_fd_sc_hd__sdfxtp_1)

The net of the common tests, driven by a nand4_1 (``_31540_``), now runs to cluster 85 (blue) and cluster 66 (red), 90 and 130 um from it, and its transition is 1.53 ns, against the 0.75 ns limit.
The 21 pins over the limit lie on that net, on the inverted blue select (``spare_85_inv_0`` to its 10 loads, 1.04 ns) and on the red chroma net, and the nand4_1 drives 51.0 fF against its limit of 48.5 fF.
The spares are within reach by DR-18's rule, but that rule bounds what a spare gate drives, not the extra wire on an existing net whose driver is one of the smallest cells, and the change can't resize it.
So revision C does not meet 10 ns in metal only, and the grade's base is not changed to help it.
Its sign-off run on this layout (with ``--record``, commit d74ed10) failed on these alone: setup -0.939 ns, 21 slew and 1 capacitance violations in each mode.
Every other check passed, the frozen items among them (base layers, pins, outline and clock tree: 0 changes; 0 cells added, removed, resized or moved; 31 nets rerouted of 31 planned), and so did equivalence, the bench with its worked examples, gate simulation, mutants, antennas, DRC and LVS.
The misses stand in ``signoff/pending`` with these figures.

On the grade before run r20's synthesis change the plan came out at -0.847 ns (red) and -0.322 ns (blue) with 29 slew violations.
On the present grade with red's cells chosen first it came out at -0.060 ns (red) and -1.777 ns (blue), since blue's flop, hold mux and gates then fell into two clusters; blue's cells are now chosen first.

Bad inputs
----------

- The capture check of revision C, on an earlier ECO, failed without the map (``spare_48_flop`` has D on ``eco_qualify_blue_next``, not tied low, and no map entry) and with red and blue swapped in the map (613 mismatches); on the final ECO it passes with the map.
- The equivalence script found the two wrong plans above.
- The wiring check failed on the moved clock wire above.

Not checked
-----------

The plan's search is bounded to the 150 nets nearest each target and to two gates with input inverters, so a cheaper or faster circuit deeper in the cone is not looked for.
The choice of clusters weighs wire and depth by rule of thumb, not by timing each candidate.
