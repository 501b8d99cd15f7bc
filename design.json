{
  "top": "colcal",
  "files": [
    "rtl/colcal_rstsync.sv",
    "rtl/colcal_clkgate.sv",
    "rtl/colcal_counter.sv",
    "rtl/colcal_adder.sv",
    "rtl/colcal_mul.sv",
    "rtl/colcal_fmul.sv",
    "rtl/colcal_fadd.sv",
    "rtl/colcal_frecip.sv",
    "rtl/colcal_fromint.sv",
    "rtl/colcal_tofix.sv",
    "rtl/colcal_fcompare.sv",
    "rtl/colcal_covunpack.sv",
    "rtl/colcal_covpack.sv",
    "rtl/colcal_lfsr.sv",
    "rtl/colcal_engine.sv",
    "rtl/colcal_squarer.sv",
    "rtl/colcal_gainmul.sv",
    "rtl/colcal_lane.sv",
    "rtl/colcal_qualifier.sv",
    "rtl/colcal_sram.sv",
    "rtl/colcal_memport.sv",
    "rtl/colcal_regs.sv",
    "rtl/colcal_axi.sv",
    "rtl/colcal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "axi_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "colcal_tb",
    "files": [
      "tb/colcal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=engine",
      "+test=qualifier",
      "+test=gaps",
      "+test=malformed",
      "+test=clip",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=collisions",
      "+test=stress"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/colcal_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/colcal_func.sdc"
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
