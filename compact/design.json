{
  "top": "pecten_pfc",
  "files": [
    "build/pecten_pfc_compact/rtl/pfc_sync.sv",
    "build/pecten_pfc_compact/rtl/pfc_reset_sync.sv",
    "build/pecten_pfc_compact/rtl/pfc_clock_gate.sv",
    "build/pecten_pfc_compact/rtl/pfc_sram_lb.sv",
    "build/pecten_pfc_compact/rtl/pfc_sram_cs.sv",
    "build/pecten_pfc_compact/rtl/pfc_stats.sv",
    "build/pecten_pfc_compact/rtl/pfc_linebuf.sv",
    "build/pecten_pfc_compact/rtl/pfc_colsum.sv",
    "build/pecten_pfc_compact/rtl/pfc_horiz.sv",
    "build/pecten_pfc_compact/rtl/pfc_coef.sv",
    "build/pecten_pfc_compact/rtl/pfc_correct.sv",
    "build/pecten_pfc_compact/rtl/pfc_regs.sv",
    "build/pecten_pfc_compact/rtl/pecten_pfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 11.76,
      "target_ns": 11.76
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pecten_pfc_tb",
    "files": [
      "build/revb/tb/pfc_model.sv",
      "build/revb/tb/pecten_pfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2",
      "+test=resets",
      "+test=geometry",
      "+test=gaps",
      "+test=protocol",
      "+test=registers",
      "+test=thresholds",
      "+test=sync",
      "+test=corners",
      "+test=random",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revb/tb/pfc_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
