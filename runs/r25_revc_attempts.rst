Run 25: revision C in metal only, attempts 2 and 3
==================================================

Run on a new machine from an empty build folder, eight threads a step.
``make grade-gds`` rebuilt the 100 MHz grade: its repaired routed DEF has the checksum of run r23 (``48084b45``), with setup +0.313 ns in func at ss_100C_1v60 and no repair.
``make eco`` rebuilt revisions A and B: their placed, CTS and routed DEFs and revision B's ECO DEF have the checksums of run r18 (``5872e240``, ``e7084c3d``, ``fc417ff0``, ``6b3c6d1b``).
Release 1.3's ECO (attempt 1) was made again on this grade with release 1.3's scripts and gave the flow's -0.941 ns of run r22.
Timing figures are func at ss_100C_1v60; "trial" figures are from before routing, the others from the routed layout on sign-off's extraction.

The trial timing
----------------

``make revc-trial`` makes each candidate circuit on a copy of the grade's routed database with ``eco/revc.tcl`` and times it with ``eco/revc_trial.tcl``: the candidate's new and changed nets are estimated from their placed pins, and every other net keeps the grade's extraction, read from a copy of its SPEF without the changed nets (``scripts/spef_filter.py``).
The estimate's wire is scaled by 1.63, the ratio of extracted to estimated wire capacitance on the 31 routed nets of attempt 1 (``make revc-trial-calibrate`` on that ECO: 0.3277 pF estimated, 0.5333 pF extracted).
So scaled, the trial of attempt 1 gave -0.901 ns at ``spare_85_flop`` and 22 pins over a limit, against -0.941 ns and 21 slew and one capacitance violation when routed, and -0.759 ns at ``u_correct.qualify_s19`` against -0.450 ns, so it is pessimistic there.

The candidates differ in which spare flop takes which channel (the two flops nearest the tests' drivers, in clusters 85 and 66), in whether a tap on a drive-1 driver longer than 20 um goes through the buf_4 of the cluster nearest that driver, and in the register structure: ``split`` (attempt 2, the qualify register keeps its function) and ``common`` (attempt 3, it holds the common tests alone).
The table (``scripts/trial_table.py``; the endpoints are each new flop's D, the qualify flop's D, the worst of the 20 stage 20 colour registers that the selects reach, and the worst of REVISION's three flops; slew is the worst on a changed net or the qualify flop's output; pins over a limit are the whole design's):

::

      candidate    red D   blue D  qualify D  stage 20  REVISION  worst slew  pins over  design worst
    -----------  ------  ------  ---------  --------  --------  ----------  ---------  ------------
      split-0    +0.058  +0.209     -0.045    +0.470    +3.307       0.728          0        -0.045
      split-1    +0.058  +0.005     +0.165    +0.470    +3.307       1.155          3        +0.005
      split-2    -0.145  +0.209     -0.043    +0.470    +3.307       1.155          3        -0.145
      split-3    -0.145  -0.190     -0.157    +0.470    +3.307       1.155          3        -0.190
      split-4    +0.122  +0.107     -0.130    +0.470    +3.307       1.034          6        -0.130
      split-5    +0.122  -0.095     -0.130    +0.470    +3.307       1.154          9        -0.130
      split-6    -0.045  +0.107     +0.072    +0.470    +3.307       1.154          6        -0.045
      split-7    -0.045  -0.602     -0.157    +0.470    +3.307       1.154          6        -0.602
     common-0 *  +0.107  +0.269     +6.923    +0.470    +3.307       0.692          0        +0.107
     common-1    +0.107  +0.032     +6.923    +0.470    +3.307       1.155          3        +0.032
     common-2    -0.093  +0.269     +6.923    +0.470    +3.307       1.155          3        -0.093
     common-3    -0.093  -0.123     +6.923    +0.470    +3.307       1.155          3        -0.123
     common-4    +0.178  +0.131     +6.923    +0.470    +3.307       0.965          5        +0.131
     common-5    +0.178  -0.069     +6.923    +0.470    +3.307       1.154          8        -0.069
     common-6    +0.007  +0.131     +6.923    +0.470    +3.307       1.154          6        +0.007
     common-7    +0.007  -0.535     +6.923    +0.470    +3.307       1.154          6        -0.535

    0 and its structures: red flop spare_85_flop (63 um), blue flop spare_66_flop (76 um)
    1: as 0, blue's tap through a buf_4;  2: as 0, red's;  3: as 0, both
    4: red flop spare_66_flop (84 um), blue flop spare_85_flop (75 um)
    5: as 4, blue's tap through a buf_4;  6: as 4, red's;  7: as 4, both

    trial: candidate common-0 chosen (*), worst slack of its endpoints +0.107 ns, 0 pins over a limit; GO at a margin of 0.100 ns on the new flops' D

The distances are from each flop to its test's driver.
Where a tap takes the buf_4 of cluster 85, red's select loads take the buf_4 of cluster 48 instead, and cluster 85's drive-1 inverter then drives 1.15 ns of transition on that long net: that is the three pins over the limit in candidates 1 to 3.

Attempt 2: dropped before routing
---------------------------------

Attempt 2 (``split``) finds the two tests as nets of their own, both inverted (``_16794_`` from a nor2_1 for red, ``_16762_`` from an o21a_1 for blue, each the only other load an a21oi_1 ahead of the qualify flop), and the qualify flop's fan-out in branches: an inv_2 whose 9 loads are all red, and an inv_2 whose subtree holds 20 blue and 11 red loads.
Its best candidate without a pin over a limit, split-0, gives +0.058 ns at red's new flop and -0.045 ns at the qualify flop, whose D the two taps slow by 0.49 ns (the grade has +0.446 ns there).
Its worst path in the trial is the blue test to the qualify flop, whose o21a_1 now drives the 76 um tap to cluster 66 (0.562 ns where the grade has 0.240 ns):

::

     0.104   12.844 ^ _31505_/Y (sky130_fd_sc_hd__nand2_1)
     0.562   13.406 ^ _31506_/X (sky130_fd_sc_hd__o21a_1)
     0.270   13.676 v _31541_/Y (sky130_fd_sc_hd__a21oi_1)
     0.000   13.676 v u_correct.qualify_s19$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
             13.632   data required time
             -0.045   slack (VIOLATED)

The new flops' D slack is not clearly positive (below the 0.1 ns margin), so attempt 2 was dropped and not routed.
Its RTL patch (``eco/revc_split_rtl.patch``) passed the bench with the worked examples and the gaps test, coverage and mutants (``make ci-revc`` with that patch as revision C's: bench 16 of 16, coverage 3 of 3, mutants 2 of 2).

Attempt 3: kept
---------------

Attempt 3 keeps attempt 2's two chroma registers and selects, and changes the structure where the trial shows the loss: the qualify register holds the common tests alone (``common_s19``), so that the tests no longer reach its D.
In the layout the a21oi_1 ahead of the qualify flop takes the common tests' net (``_16796_``) on the two inputs that took the tests, so it gives the common tests alone, with no spare.
Its candidate common-0 has the best worst slack with no pin over a limit, and its plan (``make revc-eco``, ``REVC_STRUCTURE = common``, ``REVC_CANDIDATE = 0``):

::

    eco plan: red's chroma test on _16794_ (inverted), driven by _31538_ (nor2_1) at (2068.2, 1088.0)
    eco plan: blue's chroma test on _16762_ (inverted), driven by _31506_ (o21a_1) at (2079.7, 1093.4)
    eco plan: the qualify flop holds the common tests: _31541_ (a21oi_1) takes _16796_ on A1, A2
    eco plan: red's branch of the qualify tree at rebuffer7354 (inv_2), 9 loads, input inverted
    eco plan: blue's branch of the qualify tree at rebuffer7355 (inv_2), 31 loads, input inverted
    eco plan: 11 inverted loads of red move to a spare buffer
    eco plan: red_departs_s19 in spare_85_flop, D from _16794_
    eco plan: blue_departs_s19 in spare_66_flop, D from _16762_
    eco plan: 13 spares, 1 buf, 2 flop, 3 inv, 1 mux, 1 nand, 4 nor, 1 xor
    eco: 69 edits, 13 spare cells taken, 27 nets to route
    eco route: 29546 nets held as special wiring, 27 nets to route
    eco route: 27 nets routed, 0 spare diodes taken, 0 violations
    eco save: 0 antenna violations
    revision C func ss_100C_1v60: setup 0.106 (tns 0.000), hold 0.515 (tns 0.000)
    revision C func ff_n40C_1v95: setup 3.245 (tns 0.000), hold 0.122 (tns 0.000)

The search for the tests' nets covered eight levels and 600 nets of the qualify flop's cone; the circuit takes the tests as nets, so it needs no gate search for them, and no signal registered in cycle 18 in their place.
The REVISION change is release 1.3's, two spare gates deep at most over each target's 150 nearest nets.
Blue's branch counts the 31 end loads of its subtree: 20 blue, and the 11 red that move to the buf_4, after which it serves blue alone.
One buf_4 is taken (cluster 85, red's 11 inverted loads); the other three select nets are the grade's branches.
The same endpoints and nets before and after routing (``make revc-routed-table``):

================================ =========== ===========
figure                           trial       routed
================================ =========== ===========
``spare_85_flop/D`` (red)        +0.107      +0.106
``spare_66_flop/D`` (blue)       +0.269      +0.332
``u_correct.qualify_s19/D``      +6.923      +7.004
stage 20 colour registers        +0.470      +0.470
REVISION's flops                 +3.307      +3.307
red test ``_16794_`` slew        0.591 ns    0.578 ns
blue test ``_16762_`` slew       0.436 ns    0.330 ns
worst slew of a changed net      0.692 ns    0.578 ns
qualify flop's Q slew            0.285 ns    0.285 ns
pins over a limit                0           0
================================ =========== ===========

The worst path ends at red's new flop; the red test's nor2_1 takes 0.321 ns with the tap where the grade has 0.194 ns:

::

     0.375   12.860 ^ _31537_/Y (sky130_fd_sc_hd__a221oi_1)
     0.321   13.181 v _31538_/Y (sky130_fd_sc_hd__nor2_1)
     0.001   13.182 v spare_85_flop/D (sky130_fd_sc_hd__sdfxtp_1)
    10.000   10.000   clock pix_clk (rise edge)
     4.035   14.035   clock network delay (propagated)
    -0.350   13.685   clock uncertainty
     0.086   13.771   clock reconvergence pessimism
    -0.483   13.288   library setup time
             0.106   slack (MET)

The spare flop's clock, on the ungated leaf of cluster 85, gives it 0.32 ns less than the gated qualify flop has (14.092 ns against 13.771 ns after latency and the common path).

The own wiring check passes:

::

    metal only: 13 spare cells taken: 1 buf, 2 flop, 3 inv, 1 mux, 1 nand, 4 nor, 1 xor
    metal only: 27 nets in the change, 27 with new wiring, 29546 other nets compared
    metal only: layers whose shapes change: li1 (119), mcon (119), met1 (492), met2 (418), met3 (333), met4 (150), via (148), via2 (104), via3 (90)
    metal only: pass

The scan view, shift and capture checks (through the map, which now names ``common_s19`` beside the two chroma registers), the reset, clock, floorplan (86 clusters, 11 gates in use beside the two flops), SRAM read, pin and STATUS checks pass.

Sign-off
--------

The first sign-off run of this layout failed only where ``signoff/pending`` still held release 1.3's rows of revision C (slack, slew, capacitance), under which nothing fails any more, and on the record of figures; those rows were removed.
Its bench ran the twelve runs of revision C's design file on the RTL, the gaps test among them (gaps inside rows, at row starts and between stripes, checked against the model) and the thresholds test with the four worked examples, and its gate simulation ran the same twelve on the synthesis netlist and on the ECO netlist, each from four start states (three random and all ones), with every run passing; mutants passed on the new RTL.
The run with ``--record`` on the same layout gave SIGNOFF PASS, setup +0.108 ns (0.10774) at 10 ns, hold +0.122 ns, 160.64 mW, 19,618 cells at synthesis, 27 nets rerouted of 27, and no cell added, removed, resized or moved.

The equivalence script
----------------------

The equivalence script now takes the ECO's map as a register correspondence (``--map``): in its copy of the layout netlist it names each mapped flop and its output as synthesis names the RTL register (``scripts/map_registers.py``).
On this ECO the checker proves the layout equal to the RTL, with the map and, as a probe, without it, and the script passes.
With red's and blue's flops swapped in the map of the right netlist, the checker gave no answer, so the script failed: once after 7 minutes, finding no relation between the registers, and once, on a loaded machine, at its budget of 30 minutes with 47 compare points undecided.
On a copy of the ECO netlist with the D inputs of the two flops swapped, so that the map is wrong for both, the checker finds the two designs not equivalent (``make revc-equiv-wrong-map``, 3 minutes):

::

    swap inputs: spare_85_flop/D now on _16762_, spare_66_flop/D on _16794_
    equiv: FAIL, exit 1 (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or broken)
    revc-equiv-wrong-map: pass, the equivalence script found the swapped netlist not equivalent

The pending row ``revc-equiv`` was removed.

Bad inputs
----------

Each new script was seen to fail on a bad input:

- ``scripts/spef_filter.py`` on a list of attempt 1's touched nets without its new nets named as new: ``spef filter: FAIL, 13 named nets are not in the file``.
- ``scripts/trial_table.py`` on a candidate's trial file without its worst-slack line: ``trial table: FAIL, ... lacks a figure``.
- ``scripts/map_registers.py`` on a map naming a register that synthesis lacks (``synthesis has no flop whose Q is u_correct.no_such_register``), and, after a check was added for it, on a map that gives two flops the same register (``the map names a register twice``).
- ``scripts/swap_inputs.py`` on a cell that the netlist lacks (``spare_99_flop with pin D found 0 times``).
- The equivalence script on the swapped netlist, above.

Not checked
-----------

Attempt 2 was not routed, so its ECO netlist was not simulated, proved or signed off; only its RTL ran the bench, coverage and mutants.

The candidates are bounded to the two flops nearest each test's driver and to a buf_4 in the cluster nearest the driver; select gates and buffers go to the clusters nearest their loads, and no other placement of them was timed.
The trial's wire scale comes from one routed change, attempt 1's.
