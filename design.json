{
  "top": "ame_top",
  "files": [
    "rtl/ame_sync.sv",
    "rtl/ame_reset_sync.sv",
    "rtl/ame_clock_gate.sv",
    "rtl/ame_sram_256x128.sv",
    "rtl/ame_sram_256x64.sv",
    "rtl/ame_wake.sv",
    "rtl/ame_revision.sv",
    "rtl/ame_apb.sv",
    "rtl/ame_seq.sv",
    "rtl/ame_sbvec.sv",
    "rtl/ame_fetch.sv",
    "rtl/ame_interp_column.sv",
    "rtl/ame_interp.sv",
    "rtl/ame_bipred.sv",
    "rtl/ame_corr_product.sv",
    "rtl/ame_corr.sv",
    "rtl/ame_update.sv",
    "rtl/ame_satd.sv",
    "rtl/ame_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ame_tb",
    "files": ["tb/ame_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=sizes",
      "+test=edges",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=fill_errors",
      "+test=content",
      "+test=config",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ame_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ame_top_func.sdc", "constraints/ame_top_shift.sdc"]},
  "goal": {"figure": "bench_cu_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
