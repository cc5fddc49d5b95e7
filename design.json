{
  "top": "sie",
  "files": [
    "rtl/sie_sync.sv",
    "rtl/sie_clock_gate.sv",
    "rtl/sie_sram_256x128.sv",
    "rtl/sie_sram_256x64.sv",
    "rtl/sie_ingress.sv",
    "rtl/sie_vector_reg.sv",
    "rtl/sie_acc_lane.sv",
    "rtl/sie_stat_bank.sv",
    "rtl/sie_sequencer.sv",
    "rtl/sie_normalizer.sv",
    "rtl/sie_pivot.sv",
    "rtl/sie_chol_tile.sv",
    "rtl/sie_mult_lane.sv",
    "rtl/sie_mult_array.sv",
    "rtl/sie_egress.sv",
    "rtl/sie.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "clk_fabric", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": true}],
  "bench": {
    "top": "sie_tb",
    "files": ["tb/sie_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=loads",
      "+test=singular",
      "+test=fullscale",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=framing",
      "+test=gaps",
      "+test=coefficients",
      "+test=saturated"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sie_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sie_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_subband", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
