{
  "top": "pfb_lane",
  "files": [
    "rtl/lane/pfb_lane.sv",
    "rtl/lane/pfb_lane_booth_encoder.sv",
    "rtl/lane/pfb_lane_booth_rows.sv",
    "rtl/lane/pfb_lane_csa_tree.sv",
    "rtl/lane/pfb_lane_farrow.sv",
    "rtl/lane/pfb_lane_filter.sv",
    "rtl/lane/pfb_lane_gearbox.sv",
    "rtl/lane/pfb_lane_horner.sv",
    "rtl/lane/pfb_lane_horner_step.sv",
    "rtl/lane/pfb_lane_rate.sv",
    "rtl/lane/pfb_lane_regs.sv",
    "rtl/lane/pfb_lane_round.sv",
    "rtl/lane/pfb_lane_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_half",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pfb_lane_tb",
    "files": [
      "tb/pfb_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=filter",
      "+test=swap",
      "+test=carry",
      "+test=small_rate",
      "+test=corr",
      "+test=latency",
      "+test=regs",
      "+test=reset",
      "+test=gaps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pfb_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfb_lane/config.mk",
    "sdc": [
      "constraints/pfb_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_valid_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
