Run 05: first whole sign-off run
================================

``signoff run signoff/pecten_pfc.toml`` on the routed design of run r03, with the configuration of commit 891cce0 less its two ``[[allow]]`` entries, which this run called for.
It took 23 minutes, most of it in DRC.

Failing lines of the report::

    FAIL  structure    4 of 6 items passed, 25 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": m_axis_tdata[30], m_axis_tdata[31]
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": s_axis_tdata[30], s_axis_tdata[31]
    FAIL  grid         5 of 7 items passed, 186 s
    ERROR ir           0 of 2 items passed, 406 s
            error drop/VDD: VDD is not in one piece; see the check grid
            error drop/VSS: VSS is not in one piece; see the check grid
    FAIL  lvs          10 of 11 items passed, 736 s
            fail opens: 2 opens: VDD is in 11 pieces, the smallest with u_colsum.u_cs0.u_macro/vccd1 (2675.39, 1485.65), VSS is in 11 pieces, the smallest with u_colsum.u_cs0.u_macro/vssd1 (2675.39, 1485.65)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pecten_pfc: run once with --record, and commit it
    figures: ... synth_cells=18297 die_area_um2=6.051e+06 core_area_um2=5.9407e+06 cell_area_um2=2.9083e+05
             power_mw=142.08 period_ns=11.76 setup_slack_ns=0.9277 hold_slack_ns=0.11447
    SIGNOFF FAIL pecten_pfc (not signed off): 26 passed; failed: structure, grid, ir, lvs, record; not applicable: frozen, levels, faults

Passed: lock, rebuilt, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, placement, macros, routing, antenna, power, parasitics, electrical, corners, slack, clocks, constrained, exceptions, sdc, drc, goals.
DRC treats the SRAMs as the kit's black boxes and did not check density.
The rtl check proved all but 492 of 15,131 compare points, which rest on 20,000 random cycles (the byte-split slope products of the coefficient unit).
Power is an estimate, since the SRAMs' power is only the 5 mW each that the limits assume.

Diagnosis and fixes:

- structure: the two top bits of the pixel word are zero and ignored by the stream format, so they are now listed under ``[[allow]]`` with that reason.
- grid, ir and lvs share one cause: the ten SRAM supply rings are not joined to the block's grid (run r03), so each net is in eleven pieces and no drop can be computed.
- record: no figures had been recorded; the next whole run records them.
