{
  "top": "cpr_engine",
  "files": [
    "rtl/cpr_sine_rom.sv",
    "rtl/cpr_pilot_recip_rom.sv",
    "rtl/cpr_error_rom.sv",
    "rtl/cpr_reset.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sram_32x46.sv",
    "compact/rtl/cpr_frame.sv",
    "rtl/cpr_pilot.sv",
    "rtl/cpr_sched.sv",
    "rtl/cpr_bank_read.sv",
    "rtl/cpr_line.sv",
    "compact/rtl/cpr_rotate.sv",
    "compact/rtl/cpr_demap.sv",
    "compact/rtl/cpr_error.sv",
    "rtl/cpr_accum.sv",
    "rtl/cpr_lzd.sv",
    "rtl/cpr_fit.sv",
    "rtl/cpr_llr_out.sv",
    "compact/rtl/cpr_axi.sv",
    "rtl/cpr_ts.sv",
    "compact/rtl/cpr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.776,
      "target_ns": 1.777778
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
    "top": "cpr_engine_tb",
    "files": [
      "sim/fakeram_32x46.v",
      "sim/ICGx4_ASAP7_75t_R.v",
      "build/eco/source/tb/cpr_axi_above.sv",
      "build/eco/source/tb/cpr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=config",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=sync",
      "+test=limits",
      "+test=weights",
      "+test=line",
      "+test=stray",
      "+test=stray_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/source/model/cpr_model.py",
  "macros": [
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cpr_engine_1125_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbd",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
