Run 32: the derivative's power on its new measure, broken down
==============================================================

The locked limits now hold the derivative's power to 135 mW at most and name the measure: the func mode, the tt_025C_1v80 corner and the bench's ``test=workload`` run, with 5 mW added to each SRAM.
``signoff validate`` reads both the limits and the derivative's configuration, which sets no window, workload or macro power of its own.
``signoff run signoff/pecten_pfc_compact.toml --only power --out build/r32_power15`` on the release 1.5 layout (DEF ``ddcc94a0``) reported::

    PASS  power        4 of 4 items passed, 204 s
            pass total: 151.2 mW on the run test=workload, mode func, corner tt_025C_1v80
    figures: power_mw=151.15 internal_power_mw=72.238 switching_power_mw=28.768 leakage_power_mw=0.14455
      clock_power_mw=18.344 sequential_power_mw=22.543 combinational_power_mw=18.837 macro_power_mw=91.425

This is release 1.5's figure of run r29 to the last digit (151.1504897 mW), so the pinned run is the one release 1.5 used, over its whole length (918,062 ns) and no window.

Breakdown
---------

``scripts/power_breakdown.py`` reads the sign-off command's per-instance table (``power/instances.tsv``), its report and the layout's netlist, and splits the power by unit, by the flow's additions and by drive strength (``make compact-power-signoff POWER_SIGNOFF_OUT=build/r32_power15``).
A cell of synthesis without a unit in its name takes the unit of the nearest register or SRAM that it feeds.
The script fails on a table that it cannot read in full. Run on three spoiled copies of the table, it stopped each time::

    power_breakdown: FAIL, build/power/bad/nan.tsv:5000: a power figure is not finite: ['0.0', '0.0', '0.0', 'nan']
    power_breakdown: FAIL, build/power/bad/merged.tsv:7000: 5 fields, not 6
    power_breakdown: FAIL, 1 cells have no row (such as ['rebuffer100']), 0 rows are no cell of the netlist (such as [])

Its first run also stopped on 56 cells with negative internal power (NAND2_1 and a few AOI cells), which Liberty's internal tables allow, so only switching and leakage power must be positive.
The table's rows add up to the report's total within 0.01 mW.

=============== ======== ==================================================
class           mW       note
=============== ======== ==================================================
macro           91.43    41.43 mW from the SRAMs' Liberty, 50 mW from the limits
clock           18.34    clock buffers and gates, with the clock nets
sequential      22.54    the 4,836 registers of synthesis and 78 spare flops
combinational   18.84
internal        72.24
switching       28.77
leakage         0.14
total           151.15
=============== ======== ==================================================

The limits' 5 mW per SRAM comes on top of their Liberty power: each 512-word macro draws 4.72 mW by its Liberty (13.8 pJ on each edge of each of its two port clocks, whether the port is selected or not) and each 256-word macro 3.28 mW.
So the macros take 91.4 mW and the logic 59.7 mW, where the plan had assumed 50 and 101 mW.

=================== ======= ============= ========= ========== ========= ========================
unit                cells   registers mW  logic mW  SRAMs mW   total mW  toggles a cycle (nets)
=================== ======= ============= ========= ========== ========= ========================
u_stats             3,637   2.14          2.25      0          4.39      0.207
u_linebuf           1,539   1.40          1.32      58.31      61.03     0.087
u_colsum            2,064   1.87          2.30      33.12      37.29     0.281
u_horiz             3,292   7.40          1.83      0          9.24      0.356
u_coef              12,075  6.19          9.13      0          15.33     0.290
u_correct           3,598   3.12          1.73      0          4.84      0.213
u_regs              796     0.15          0.01      0          0.16      0.001
clock tree          767     0             17.98     0          17.98     1.951
spare cells         1,409   0             0.33      0          0.33      0.033
other               375     0.01          0.56      0          0.57
=================== ======= ============= ========= ========== ========= ========================

The toggle rates are the mean transitions per pix_clk cycle on the nets that each unit's cells drive, from the flow's simulation of the workload on the same netlist (run r33).
Registers' outputs toggle 0.04 (line buffer) to 0.35 (horizontal unit) times a cycle.

===================== ======= ============ ============= =========
cells                 count   internal mW  switching mW  total mW
===================== ======= ============ ============= =========
synthesis             17,416  21.88        8.51          30.39
clock buffers         767     6.79         11.19         17.98
repair buffers        6,398   1.13         8.05          9.18
remapped logic        1,527   0.27         0.51          0.78
hold buffers          1,900   0.45         0.24          0.69
clock gates           41      0.19         0.17          0.36
spare cells           1,248   0.26         0             0.26
port buffers          127     0.03         0.05          0.08
ties                  118     0            0             0
===================== ======= ============ ============= =========

Repair upsized 2,850 cells of synthesis and downsized 515.
By drive strength, drive 1 takes 22.70 mW (18,863 cells), drive 2 10.79 mW, drive 4 5.81 mW, drive 8 6.45 mW and drive 16 11.08 mW (279 cells, nearly all clock buffers).

Against revision B's sign-off (139.5 mW), the clock class is 6.3 mW higher (18.3 against 12.1), the repair buffers 2.4 mW, synthesis's cells 0.9 mW and the hold buffers 0.45 mW.
The clock tree has 747 buffers against 476, and 176 mm of wire against 98 mm (the tree builder's own figures), most of it in the upper levels, whose half-perimeters add up to 81 mm against 36 mm.

Peak
----

The peak stimulus (``tests/peak_tb.sv``, scene from ``scripts/peak_scene.py``) is one stripe of 256 x 48 pixels at one pixel a clock, with R and B random over 0 to 1023 and G over 256 to 1023, under the workload's register settings.
All 9,348 interior pixels pass the brightness and variance tests (the lowest window mean of G is 576 against 400) and 9,313 also the chroma test; the script computes these by the reference model's integer steps and fails otherwise.
The window runs from cycle 3,120 to 12,822, while the block puts out the interior rows and the input is still at full rate, and holds 9,328 interior output pixels.
On a scene with a dark patch of 12 x 12 pixels the script failed (``123 of 9348 interior pixels fail``), as did the testbench on the RTL and on the netlist.

The activity of the window, simulated on the release 1.5 netlist and read by the flow's power report with sign-off's own SPEF, gives 160.0 mW with the SRAMs' 50 mW.
The same report on the whole workload gives 151.14 mW against sign-off's 151.15 mW, so the flow's report is taken without correction.

============== ========== =========
class          workload   peak
============== ========== =========
macro          91.43      91.45
clock          18.34      18.57
sequential     22.54      24.99
combinational  18.84      25.01
total          151.15     160.02
============== ========== =========

At the peak the coefficient unit draws 17.6 mW (15.3 on the workload), the correction unit 6.4 mW (4.8) and the repair buffers 12.6 mW (9.2).

Levers against the breakdown
----------------------------

The goal asks 16.2 mW, and only the logic's 59.7 mW can give it, 27% of it.

=============================== ======================================== ============ =============
lever                           classes it acts on (release 1.5)         upper bound  estimate
=============================== ======================================== ============ =============
clock                           clock buffers 17.98 mW, 6.3 mW over      6.3 mW       0.5 to 1 mW
                                revision B
buffers and sizes               repair buffers 9.18, hold buffers 0.69,  2 mW         0.3 to 0.8 mW
                                remapped logic 0.78 mW
wire                            data nets' switching 17.6 mW             1.4 mW       0.3 to 0.6 mW
slope hold (RTL)                coefficient unit 15.33 mW and the clock  8 mW         5 to 7 mW on
                                leaves behind it                                      the workload
=============================== ======================================== ============ =============

The clock lever's bound is the derivative's excess over revision B's tree.
The wire lever's bound is the 13.5% less global-route wire that run r28 measured at density 0.6 (trial 3, 2.437 m) than at 0.45 (trial 4, 2.818 m), applied to the 10.5 mW that the data nets' wire is taken to switch, 60% of their 17.6 mW.
The slope hold's estimate takes the 630 registers that it holds and the logic behind them, held on 65% of the workload's slots.
The three levers that do not depend on the scene are bounded by 9.7 mW together and estimated at 1 to 2.5 mW, so they cannot reach the goal alone.
With the slope hold the estimate is 6 to 9.5 mW, 141.6 to 145 mW, and the goal is not expected to be met.
At the peak the slope hold saves nothing and adds seven clock gates and nine flops, about 0.1 mW.

The macros are the largest class, and the breakdown shows where it goes: 28 of the 41.4 mW of Liberty power are the line buffers', whose 12 port clocks run on every cycle while only three ports are selected, since each row stays in one macro (port 0 of a line-buffer macro is selected 33% of the workload's cycles, port 1 16%).
A clock gate at each port would take about 21 mW off the Liberty's figure.
It was tried on the RTL and the locked bench fails it at once (``line-buffer macro 0 port 1: idle expected ..., read of 255 seen``): the bench follows each port through the SRAM model's records, which are written only on a clock edge, so a stopped clock leaves the last access on record.
The bench and the models are locked, so this lever is not taken.
