{
  "top": "pfb_top",
  "files": [
    "rtl/common/pfb_clock_gate.sv",
    "rtl/common/pfb_clock_mux.sv",
    "rtl/common/pfb_macro_clock_gate.sv",
    "rtl/common/pfb_sync.sv",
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
    "rtl/lane/pfb_lane_window.sv",
    "rtl/top/pfb_clock_unit.sv",
    "rtl/top/pfb_commutator.sv",
    "rtl/top/pfb_config.sv",
    "rtl/top/pfb_corr_regs.sv",
    "rtl/top/pfb_dft.sv",
    "rtl/top/pfb_ingest.sv",
    "rtl/top/pfb_profile_ram.sv",
    "rtl/top/pfb_reset_ctrl.sv",
    "rtl/top/pfb_reset_stage.sv",
    "rtl/top/pfb_skew_line.sv",
    "rtl/top/pfb_skew_ram.sv",
    "rtl/top/pfb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_adc",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfb_top_tb",
    "files": [
      "tb/pfb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=carry",
      "+test=swap",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=config",
      "+test=cfg_reset",
      "+test=half_sync",
      "+test=power_up",
      "+test=power_up +half_sync=low",
      "+test=latency"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pfb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "pfb_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfb_top/config.mk",
    "sdc": [
      "constraints/pfb_top_func.sdc"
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
