{
  "top": "goldenrod_cfr",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_reset_tree.sv",
    "rtl/cfr_sram_256x128.sv",
    "rtl/cfr_sram_256x64.sv",
    "rtl/cfr_sram_64x28.sv",
    "rtl/cfr_regfile_128x64.sv",
    "rtl/cfr_frm_ingress.sv",
    "rtl/cfr_cfg_check.sv",
    "rtl/cfr_frame_store.sv",
    "rtl/cfr_cfg_apply.sv",
    "rtl/cfr_tap_loader.sv",
    "rtl/cfr_strobe.sv",
    "rtl/cfr_symbol_source.sv",
    "rtl/cfr_block_timer.sv",
    "rtl/cfr_mapper.sv",
    "rtl/cfr_context.sv",
    "rtl/cfr_interp.sv",
    "rtl/cfr_clip.sv",
    "rtl/cfr_matched.sv",
    "rtl/cfr_correct.sv",
    "rtl/cfr_centroid.sv",
    "rtl/cfr_fold.sv",
    "rtl/goldenrod_cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mod",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_frm",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_mod_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_frm_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "goldenrod_cfr_tb",
    "files": [
      "tb/goldenrod_cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=strobes",
      "+test=underflow_full",
      {
        "name": "test=reset_mod",
        "plusargs": "+test=reset_mod +verilator+rand+reset+2 +verilator+seed+11"
      },
      {
        "name": "test=reset_frm",
        "plusargs": "+test=reset_frm +verilator+rand+reset+2 +verilator+seed+12"
      },
      {
        "name": "test=reset_both",
        "plusargs": "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5"
      },
      "+test=rolloff",
      "+test=slot_reload",
      "+test=fold_flag",
      "+test=one_context",
      {
        "name": "test=boundaries",
        "plusargs": "+test=boundaries +verilator+rand+reset+2 +verilator+seed+13"
      }
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_ksym",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
