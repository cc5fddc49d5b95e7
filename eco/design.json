{
  "top": "sie",
  "files": [
    "build/eco1/src/rtl/sie_sync.sv",
    "build/eco1/src/rtl/sie_clock_gate.sv",
    "build/eco1/src/rtl/sie_sram_256x128.sv",
    "build/eco1/src/rtl/sie_sram_256x64.sv",
    "build/eco1/src/rtl/sie_ingress.sv",
    "build/eco1/src/rtl/sie_vector_reg.sv",
    "build/eco1/src/rtl/sie_acc_lane.sv",
    "build/eco1/src/rtl/sie_stat_bank.sv",
    "build/eco1/src/rtl/sie_sequencer.sv",
    "build/eco1/src/rtl/sie_normalizer.sv",
    "build/eco1/src/rtl/sie_pivot.sv",
    "build/eco1/src/rtl/sie_chol_tile.sv",
    "build/eco1/src/rtl/sie_mult_lane.sv",
    "build/eco1/src/rtl/sie_mult_array.sv",
    "build/eco1/src/rtl/sie_egress.sv",
    "build/eco1/src/rtl/sie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sie_tb",
    "files": [
      "build/eco1/src/tb/sie_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=config +cases=build/eco1/src/tests/cases",
      "+test=loads +cases=build/eco1/src/tests/cases",
      "+test=singular +cases=build/eco1/src/tests/cases",
      "+test=fullscale +cases=build/eco1/src/tests/cases",
      "+test=backpressure +cases=build/eco1/src/tests/cases",
      "+test=reset_core +cases=build/eco1/src/tests/cases",
      "+test=reset_fabric +cases=build/eco1/src/tests/cases",
      "+test=framing +cases=build/eco1/src/tests/cases",
      "+test=gaps +cases=build/eco1/src/tests/cases",
      "+test=coefficients +cases=build/eco1/src/tests/cases",
      "+test=saturated +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/sie_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sie_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_subband",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
