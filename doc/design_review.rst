Pecten-PFC design review
========================

The architecture plan was reviewed against the requirements before design work began, by working concrete cases through it (DR-1 to DR-9).
A second review of the plan added cases P-1 to P-4, a review of the test architecture for release 1.1 added DR-10 to DR-14, a review of the 100 MHz grade for release 1.2 added DR-15 to DR-17, and a review of the spare cells and revision C for release 1.3 added DR-18 to DR-22, whose runs are those of release 1.3 at commit ce279e4. Revision C's attempts for release 1.4 added DR-23 to DR-26, the compact derivative of release 1.5 added DR-27 to DR-29, the derivative's power recovery for release 1.6 added DR-30 to DR-36, and the gated line-buffer port clocks of release 1.7 added DR-37 to DR-39.
Each row gives the failing case, its severity, the fix and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The column-sum and line-buffer memories hold the previous stripe. With 805 rows per stripe the 12-row ring shifts by one row each stripe, so old rows are subtracted from the column sums and the error never washes out.
     - critical
     - Rows are counted from each stripe start. Row 0 ignores the column-sum read, the leaving term is zero below row N1, and the box sums restart at every row.
     - ``workload`` (stale memories from a junk stripe and a reset), ``geometry`` (frame heights that move the ring phase)
   * - DR-2
     - A flush of RADIUS rows leaves the last RADIUS pixels and the last TLAST of a stripe in the pipeline (1280 flush slots against a 1285-slot delay at W = 256).
     - critical
     - The flush is ``RADIUS*W + RADIUS`` slots.
     - ``geometry`` (output count and last TLAST at W = 16 and 256, stripe following at once and after idle)
   * - DR-3
     - A reset of one domain alone broke the register handshake: a lost acknowledge, a replayed STATUS clear, read data changing while captured.
     - critical
     - Each domain's reset state is synchronised into the other, the bridge is cleared on both sides while either domain is in reset, the acknowledge waits for the pixel domain, and the transfer and read-data registers have no reset.
     - ``resets``
   * - DR-4
     - The centre pixel was read from macro ``(y+1) mod 6`` at a row wrap, which is the macro being written, so columns W-5 to W-1 were wrong.
     - major
     - The centre is read on port 1 only, addressed from the output-side counters; the leaving pixel uses port 0 of the macro that is never written.
     - ``geometry`` (bright content in the last RADIUS columns)
   * - DR-5
     - EPS, VAR_THR and the revision B term were in units of N*N times the variance, so VAR_THR = 0xFFFF meant 4.5 codes squared and EPS could not regularise.
     - major
     - EPS, VAR_THR and the regulariser are shifted left by VSHIFT, so one unit is about one code squared.
     - ``thresholds`` (flat noisy patch held off by VAR_THR, step edge qualifies)
   * - DR-6
     - Revision B's term in series with the V adder needs a 4x10 product and its own adder, far more than the 1.5 ns reserve, and an ECO can't join a carry-save tree that synthesis built.
     - critical
     - The regulariser enters the V adder from its own register, loaded in cycle 8. Revision B changes only that register's input.
     - Revision B regulariser stage synthesised and placed at the slow corner: run r04, 1.47 ns to spare, listed open against 1.5 ns; the ECO itself meets setup with 0.26 ns (run r08)
   * - DR-7
     - The reciprocal refinement held two multiplies in series in one stage, 12 to 14 ns against about 9.8 ns.
     - major
     - Cycles 10 to 15 rebalanced so that no cycle holds more than one multiply.
     - Placed and routed timing at the slow corner: runs r02, r03 and r05
   * - DR-8
     - V and CR were carried at 35 and 36 bits, wider than the Cauchy-Schwarz bound allows.
     - minor
     - V is 33 bits unsigned and CR, CB 33 bits signed.
     - The reference model checks the bounds on every window of every run.
   * - DR-9
     - RADIUS 5 and 4 differ only in the delay line, about 0.6% of the cells.
     - minor
     - None to the architecture. Both counts are recorded and the nearer to the planned size is built.
     - First synthesis at both radii: run r01
   * - P-1
     - The variance test was made on the regularised V, so an EPS or low-light term at or above VAR_THR let every flat window qualify, and small coloured details were pulled toward the mean.
     - major
     - The variance test compares ``V0``, before the regulariser, with ``VAR_THR << VSHIFT``, in both revisions.
     - ``thresholds`` (flat window with EPS above VAR_THR does not qualify)
   * - P-2
     - A reset of one domain asynchronously cleared bridge flip-flops that drive live logic in the other, so the register file could see a runt enable.
     - major
     - A reset clears only its own domain. The other domain sees it through two flip-flops as a synchronous clear, and the toggles cross through three, so a cleared toggle is never taken for a new one.
     - ``resets`` (each reset alone in every phase of a transfer)
   * - P-3
     - TUSER is the start of a frame, not of a stripe, so a stripe engine that marks only the first stripe of a frame lost five stripes in six.
     - critical
     - A stripe starts at the first transfer after the previous flush. TUSER is needed only to synchronise after a reset, and otherwise travels with its pixel.
     - ``sync`` (frame of several stripes, TUSER only on the first)
   * - P-4
     - After a pixel reset in mid-stripe the block took the next transfer as pixel (0, 0) and later stalled the source within a stripe.
     - major
     - After a pixel reset the block discards transfers until one with TUSER. A row-length error only sets STATUS, since the framing follows the width and height registers.
     - ``sync`` (pixel reset in mid-stripe, then resynchronisation)
   * - DR-10
     - A clock gate whose test enable is ``scan_en | test_mode`` stays open in capture, so a stage loads new data where its enable would hold it, and a reference run with ``test_mode`` at 1 loads it too and matches.
     - major
     - Every gate's test enable is ``scan_en`` alone. The capture check's reference is the functional next state (``test_mode`` at 0, reset synchroniser flops released), it reports each gate seen closed and open, and the scan shift script checks that every gate's SCE is on the ``scan_en`` net.
     - Capture check on both routed layouts (runs r14 and r15), which failed on the release 1.0 netlists and on one gate's SCE moved back to ``test_mode`` (run r14)
   * - DR-11
     - In shift the SRAMs read and write at random addresses, so at the capture edge the read-data registers take memory content that a tester can't predict, and a check with fixed macro outputs passes them.
     - major
     - The capture check drives every SRAM output to X and fails when an X reaches a flop other than the read-data registers, which the scan view lists as masked. The logic that feeds only the SRAM inputs is listed as not observed by capture.
     - Capture check, which failed with one read-data register dropped from the masked list (run r14)
   * - DR-12
     - With both clocks pulsed in one capture cycle, short reg_clk to pix_clk paths without a hold check can capture the new value at ff, and the acknowledge synchroniser can take a value launched in the same cycle.
     - major
     - Each capture cycle pulses exactly one clock and holds the other, as the specification states. The capture mode's only exceptions are the crossings, and the check runs patterns of each clock and requires the held domain's flops to keep their loaded value.
     - Capture check with patterns of each clock on both layouts, and sign-off in the capture mode (runs r14 and r15)
   * - DR-13
     - The ECO stitches the four LOWLIGHT_GAIN flops into a pix_clk chain by net edits, which don't update the DEF's scan records, so a view written from them gives that chain revision A's length.
     - major
     - Each revision's scan view is traced from scan-in to scan-out in its final netlist, and the shift and capture checks read their chains from it.
     - Shift and capture checks of revision B driven from its view, and both checks failed on a view of the wrong length (run r14)
   * - DR-14
     - The term, four flops, their enable, the write decode, the read-back and the REVISION value come to 143 to 151 cells at the plan's upper figures, before repair.
     - minor
     - None to the plan. The re-applied ECO is held to the same 150 added cells and its count recorded.
     - Revision B sign-off after the rebuild: 143 added cells against 135 in release 1.0 (runs r14 and r15)
   * - DR-15
     - A change for the grade to the common RTL or flow rebuilds revision A from new RTL and re-runs revision B's ECO on a new placement, with 7 of its 150 cells to spare, and a registered low-light product would add 14 flops to revision B.
     - major
     - The grade is built from a copy of revision B's RTL, to which its own patch applies, with its own design file, constraints and flow settings in ``grade_100mhz/``. ``rtl/``, ``eco/`` and the 85 MHz constraints and settings are those of release 1.1.
     - ``make signoff`` gives revisions A and B the figures of release 1.1 beside the grade (run r18); revision A's placed, clock-tree and routed DEFs equal those of run r15 byte for byte (run r17)
   * - DR-16
     - The gap was measured on revision A, but the grade is revision B, whose worst path at 85 MHz has +0.446 ns, and whose regulariser stage came out 0.3 ns short in its first trial.
     - major
     - The gap and the first histogram come from revision B's RTL placed at 10 ns, with the regulariser stage and the SG registers' loads listed with the sum products.
     - First placement of the grade with its histogram by unit and stage: +0.484 ns, no path class short, the sum products at +0.694 ns and the regulariser at +0.806 ns (run r17)
   * - DR-17
     - The plan's stage table is not the released schedule: all 20 cycles hold logic and the bench measures 20, so splitting a refinement multiply gives 21 cycles.
     - minor
     - The stage table is the specification's. Logic may only move between neighbouring cycles or be restructured within its cycle.
     - The locked bench on the grade: latency 20 cycles, stripe rate 100% (runs r17 and r18). No RTL change was needed.
   * - DR-18
     - Clusters 200 um apart over the 3,445 x 790 um spine make about 68 clusters, about 750 cells, not 300; with 300 cells they are about 320 um apart, and a NAND2_1 spare driving that far (about 55 fF) has about 0.8 ns of transition at ss, over the 0.75 ns limit. A distance that is only measured never fails.
     - major
     - Count and pitch are derived together in the specification: rows of clusters at most 200 um apart, odd rows set off by half a column, clusters added where registers lie beyond the grid's reach, 13 cells a cluster with a buf_4. The floorplan check fails where a register lies more than 150 um from a cluster's centre.
     - Floorplan check on the grade's routed DEF: 86 clusters, farthest register 122.7 um (run r23); with cluster 66 removed from an earlier build of 85 clusters, 20 registers lie 153 to 166 um away and it fails (run r20)
   * - DR-19
     - The scan stitch connects each spare flop's SCD and Q and the tree builder its CLK, and both stop on a dont_touch instance.
     - major
     - Spare gates get dont_touch at creation, spare flops after the tree and its hold repair. Every spare's master, place and orientation is recorded after placement and checked at routing and at the repair stage.
     - The grade's build to GDS with that check in its routing and repair logs, the spare flops in the seven pix_clk chains (695 or 696 flops), and the capture check comparing 86 spare flops against 0 (runs r20 and r23)
   * - DR-20
     - A rerouted net of a metal-only change can break the antenna rule, and a new diode is a new cell, which the base-layer check fails.
     - major
     - Every cluster holds two unconnected antenna diodes. The ECO mends an antenna fault by a layer jumper or a spare diode within 150 um, and fails rather than add a cell.
     - Revision C's ECO: 0 antenna faults on its 31 rerouted nets, no diode taken, and the sign-off run's antenna and frozen items (runs r22 and r23)
   * - DR-21
     - The router moves neighbouring wires and clock trunks whatever their wire type, so pix_clk wiring can change while the frozen clock tree (cells, places and sinks) still passes, and spares used and layers changed are no figures of the sign-off command.
     - major
     - The touched nets are routed in a session that holds every other net as special wiring and are spliced into the grade's DEF. The sign-off configuration bounds cells added, removed, resized and moved at 0 and nets rerouted at the plan's 31. An own script counts the spares used, lists the layers that change, and fails where any other net's wiring differs.
     - That script on revision C's DEF, and failing on a DEF in which one wire of the pix_clk leaf net ``clknet_leaf_3__00644_`` was moved (run r22)
   * - DR-22
     - If the model's, the RTL patch's and the ECO's authors all read the change as blue still qualified by either channel, the RTL, the ECO netlist, equivalence and the bench agree.
     - major
     - The model and bench change was written from the specification by someone other than the RTL patch's and the ECO's author and landed first. The specification gives a worked example of each case with its values, which the bench checks as typed. Mutants run on revision C's RTL.
     - The bench on revision B's RTL failed the two single-channel examples, as did a bench whose model was given the misreading; on revision C's RTL the bench passes, and the mutant run (runs r22 and r23)

   * - DR-23
     - The new flops' inputs repeat release 1.3's late blue path: the blue chroma net reaches 13.327 ns with the tap's wire against 13.318 ns at the spare flop's D, before a NOR2 and a 0.72 ns hold mux, and a go or no-go check of cycle 19 alone would show it only after routing.
     - critical
     - The chroma registers are written without a clock gate, exact at the ports because stage 20 loads only under ``valid[19]``; the layout needs no hold mux or enable gate, each register keeps its test in the netlist's polarity, and the go or no-go check times each new flop's D with its tap first.
     - The trial timing before routing of both new flops' D for 16 candidates, attempt 2's best at +0.058 ns (no-go, not routed) and the kept circuit at +0.107 and +0.269 ns, +0.106 and +0.332 ns after routing; the bench with gaps inside rows and between stripes on the RTL and on the ECO netlist from four start states (run r25)
   * - DR-24
     - The spares have no AND2 and the scan flop no inverted output, and each channel's 20 select loads take both polarities, so one gate and one buf_4 a channel leave 10 loads on a drive-1 spare, over the 0.75 ns slew limit.
     - major
     - Each select is a NOR2 of the inverted qualify value and the channel's register (the tests are held inverted), with an inverter for the inverted select. Each select net is driven by a buf_4 or by the grade's branch that serves one channel alone, and the buf_4s are counted cluster by cluster.
     - The trial's slew and capacitance of every new net before routing (worst 0.692 ns, no pin over a limit), and revision C's sign-off with no slew or capacitance item open; one buf_4 taken, in cluster 85 (run r25)
   * - DR-25
     - "The D cone is not touched" holds for the logic, but each chroma net gains a branch of up to about 120 um on a drive-1 driver, which put the red chroma net over the slew limit in release 1.3 and eats into the qualify flop's 0.446 ns.
     - major
     - A long tap on a drive-1 net may go through a spare buf_4 beside its driver, judged with the new flop's setup; the go or no-go check includes the qualify flop's D slack and both tapped nets' slew.
     - The trial table with the qualify flop, both new flops and the tapped nets' slew before routing, and the same table after routing: the buf_4 cost 0.20 ns at the flop and broke the slew limit where it took the buf_4 that a select needed, the taps cost the qualify flop 0.49 ns (+0.446 to -0.045 ns), and the structure kept moves the tests off the qualify flop (run r25)
   * - DR-26
     - Attempt 2 rewrites the RTL patch to new registers while attempts 1 and 3 may build others; if another attempt is kept, make applies the rewritten patch and the map names registers that the RTL lacks, and the capture check and equivalence fail.
     - major
     - One setting, ``REVC_STRUCTURE``, picks both revision C's RTL patch (``eco/revc_STRUCTURE_rtl.patch``) and the plan's structure, which writes the map, and the kept attempt sets it; the goal on rerouted nets and the pending rows follow the attempt kept.
     - The equivalence script with the map, the capture check through the map and the sign-off run on the kept attempt's netlist, in the release's ``make signoff`` (runs r25 and r26)
   * - DR-27
     - With five macros and four 60 um channels in a row of the 3,330 um slot, the channel between the last line buffer and the first column sum must carry both far sides (35 + 34 wires), their side pins and the register port's 45 wires, 129 wires that need about 99 um; a 60 um channel holds 65, and across the north row 278 wires meet 279 wires of capacity.
     - critical
     - Every channel is sized from the wires that cross it (52 um between line buffers for 51 wires, 50 um between column sums for 47), the macros sit flush with the core's west and east edges, and the gap between the groups takes the rest, 146.84 um.
     - The global route of the first placement with the nets crossing each channel and the gap against their tracks: 124 of 367 in the north gap, 151 of 367 in the south gap, at most 75 of 130 in a channel, and 1 track of overflow in all; 16 at the routing stage, after the clock trees, and a clean detailed route (runs r28 and r29)
   * - DR-28
     - The register port's 45 pins at 2 um need 88 um, against 50.5 um of edge inside the halos of a 70.5 um channel, and the register block has lost the 256 um gap where it sat.
     - major
     - The pins go over the 146.84 um gap (126.84 um inside its halos), and global placement holds the register block in an exclusive region as wide as the gap inside its halos, in the gap's own rows and at its foot; spare clusters that fall in it join it, and it is released after global placement so that later buffers sit with their cells. Regions under the pins alone or at the foot alone crowded the routes around them, and the region kept to routing left 226 tracks of overflow at its edge.
     - The floorplan check's pin sides, pin order and spacing, and its check that every register of the register block lies in the gap; the STATUS test through the ports and the bench's register tests on the derivative's RTL (runs r28 and r29)
   * - DR-29
     - With the statistics front end at the west end, its products with G cross to the column sums beside the pixels, about 285 wires over 2,200 um of a spine with about 160 usable met3 tracks.
     - major
     - The products are formed beside the column-sum unit. The placer puts them there without help (half of their 2,022 cells lie east of x = 2,664 um), and a placement region that held them there made the first global route worse, so none is set. At the released density the logic crowded the west end of the gap, so global placement runs at a density of 0.45 and swells cells where routes crowd.
     - The first global route with and without the region: 1,412 against 345 tracks of overflow at the released density, 183 against 11 at the density built, with met3 in the spine west of the gap at 70% at most against 67% (run r28)
   * - DR-30
     - The qualify decision is formed in stage 18 from the predictions, which need the slopes of stage 16, so a hold on the slope path cannot come from that decision. A hold formed in stage 9 while stage 16 reads a BRIGHT_THR written in between could let a held pixel qualify and be blended with a slope that neither threshold gives.
     - critical
     - One bit, from the interior flag, ``CTRL.BYPASS``, the brightness test in stage 9 and the variance test's register, holds only the slope path's registers through clock gates of their own and is carried to stage 18 on the stage gates as a term of the qualify decision. The mean, ``var_ok`` and the other decision terms keep loading. V, CR and CB are not held, since the variance test is the longest path of stage 9.
     - The locked bench on the patched RTL and on the netlists, equivalence of the netlists with the patched RTL, and the comparison with revision B's RTL over 200 random stripes with threshold writes in flight, which failed on a patch that left the bit out of the decision (runs r33 and r34)
   * - DR-31
     - Most of the power is in logic that runs for every pixel, the layout levers can take back at most what the slot added, and the slope hold saves only on pixels that fail the brightness or variance test, so a saving on the workload could come from the scene alone.
     - major
     - The workload's figure is the typical one, and a peak figure on a stripe whose every interior pixel passes both tests is measured on release 1.5 and may not rise. Each lever has its estimate and upper bound from the breakdown, on the workload and at the peak, before its run.
     - The breakdown of release 1.5 and each lever's estimate against its measured saving on the workload and at the peak (runs r32 and r33)
   * - DR-32
     - The bench run with the most blended pixels is the workload itself by count, and a short run by share, so neither gives a peak; the integration notes called the workload's average the most the block draws.
     - major
     - The peak is one full-rate stripe, 256 x 48 pixels, of a bright, textured scene with every interior pixel passing both tests, from the project's own stimulus, over the cycles in which the block puts out the interior rows, on the final netlist with sign-off's parasitics, corner and SRAM power. The integration notes give both figures with what each means, and the supply current at the typical corner and its voltage.
     - The stimulus's own count of qualifying pixels in its window, which failed on a scene with a dark patch, and the peak figure of releases 1.5 and 1.6 (runs r32 and r34)
   * - DR-33
     - A goal alone leaves the run, window, mode and corner to settings that the configuration can change, and two runs match the workload's name.
     - major
     - The locked limits name the func mode, the tt_025C_1v80 corner and the run ``test=workload`` beside the goal, with the SRAM power of 5 mW each, and the derivative's configuration sets no window, workload or macro power.
     - ``signoff validate`` on the limits and the configuration, release 1.5's power on the new measure equal to run r29's, and each sign-off run's record of the run and window that its power check reports (runs r32 and r34)
   * - DR-34
     - A denser global placement raises the congestion where the coefficient and correction units meet the products, at x = 1,918 to 2,132 um, and the extra wire lies along the spine, whose length the macro rows fix.
     - major
     - The global density stays 0.45. The wire lever weights the nets of highest switching power, away from that span, and the routing stage's global route may not end above release 1.5's 16 tracks.
     - The global route of each build tried, against release 1.5's 16 tracks: weighting overflowed by 196 and 774 tracks and was not kept; the builds without it ended between 9 and 26, and release 1.6 with 24, above the bar, on edges that all have free tracks (runs r33 and r34)
   * - DR-35
     - Revision C of the grade missed by 0.939 ns where its taps met drive-1 gates in cycle 18, and downsizing stages 18 and 19 for power, with repair stopped at the bare margin, would leave the derivative's dense spare clusters there without room for such a change.
     - major
     - Stages 18 and 19 of the correction unit are never downsized for power and keep 1.25 ns of setup slack, the most that a spare BUF_4 tapped into their worst path at the clusters' reach cost (1.23 ns); repair times the paths into them against the period less that reserve.
     - The worst slack and the drives through stages 18 and 19 in each build tried, the tap's cost on each, and release 1.6's slack through them (runs r32, r33 and r34)
   * - DR-36
     - The limits add 5 mW to each SRAM on top of the power in its Liberty, so the macros may draw more than the 50 mW assumed and the logic less, and the levers' sum against the goal is not known.
     - major
     - The breakdown gives the macro class as measured, 91.4 mW, of which 41.4 mW is the Liberty's, and the logic's 59.7 mW; each lever's estimate is set against those classes before any run, and the plan states that the levers that do not depend on the scene cannot reach the goal alone.
     - The breakdown table, with the levers' bounds of 9.7 mW without the slope hold beside the 16.2 mW that the goal asks (run r32)
   * - DR-37
     - A gate on an SRAM port clock would drive one load, the macro's ``sram_clock`` buffer, and the tree builder skips a net with one sink while repair leaves clock nets alone. Placed by its enable logic, as ten of 41 gates were (600 to 970 um from their loads), an 800 um gated net gives the gate about 1 ns of transition and delay at ss_100C_1v60, over the 0.75 ns slew limit, and clocks the macro about 1 ns after its launch and capture registers.
     - major
     - Each gate, its previous-select register and its enable's OR are placed at the macro's clock pin after global placement (``settings::sram_gates_at_pins``), so the gated net has two sinks and the tree builder builds it. The gate's delay is budgeted in the clock report, not assumed balanced away, and the channels that port 1's enables cross are counted at global route.
     - The clock report of each line-buffer clock pin through its gate against its launch and capture registers at ss_100C_1v60 and ff_n40C_1v95, sign-off's slew check (0.293 ns worst on the clock path), the SRAM read report (+3.171 ns against +3.495 ns) and hold at the line-buffer macro inputs (+0.217 ns against +0.223 ns), and the channels at most 55% full (run r37)
   * - DR-38
     - With a port gate or its enable stuck at 0 the port is never clocked and every output row whose centre row lies in that macro is wrong, yet no scan flop differs: nothing observes the SRAM in shift, its outputs are masked in capture, and a previous-select register on the free clock captures the select, not the gate. The scan view counted the enable's OR as observed, since its load, the gate, has a clock pin.
     - major
     - Each previous-select register is clocked by its own port's gated clock and set by the pixel reset, so in capture it keeps its loaded value when the gate fails to open. The scan view counts logic whose only loads are enables of SRAM clock gates as unobserved, and fails if such a gate clocks no scan flop.
     - ``make compact-gate-faults``: each of the 24 stuck-at-0 faults caught, the 12 enables stuck at 1 listed as unobserved; on a copy of the netlist with the registers on the free clock all 24 escaped and the scan view failed; unobserved cells 444 in release 1.6 and 396 in release 1.7, 384 by the earlier rule (run r37)
   * - DR-39
     - Builds of the same RTL that differed in one setting gave 9, 15, 24 and 26 tracks of global-route overflow (runs r33 and r34), so one build above or below release 1.5's 16 says nothing about a change that adds enable and clock nets across the channels.
     - minor
     - The overflow is judged over three builds of the release 1.7 netlist that differ only in thread count, by its worst and median, with detailed routing clean on each and the congestion map read for a new hot spot at the line-buffer channels.
     - Builds at four, eight and twelve threads gave the same layout, 75 tracks on each, detailed routing clean; the overflow lies in the spine at x = 1,500 to 1,700 um, and the line-buffer channels stay at most 55% full (run r37)
