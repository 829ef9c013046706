{
  "top": "ltm",
  "files": [
    "rtl/ltm_clock_gate.v",
    "rtl/ltm_clock_mux.v",
    "rtl/ltm_sram_256x128.v",
    "rtl/ltm_sram_256x64.v",
    "rtl/ltm_tag_shift.v",
    "rtl/ltm_slot_counter.v",
    "rtl/ltm_log2.v",
    "rtl/ltm_binomial5.v",
    "rtl/ltm_expand.v",
    "rtl/ltm_remap.v",
    "rtl/ltm_weight.v",
    "rtl/ltm_level0_blend.v",
    "rtl/ltm_word_register.v",
    "rtl/ltm_config.v",
    "rtl/ltm_input.v",
    "rtl/ltm_sequencer.v",
    "rtl/ltm_input_pyramid.v",
    "rtl/ltm_slice.v",
    "rtl/ltm_lf_weight.v",
    "rtl/ltm_lf_blend.v",
    "rtl/ltm_lf_expand.v",
    "rtl/ltm_level_filter.v",
    "rtl/ltm_collapse.v",
    "rtl/ltm_level0_weight.v",
    "rtl/ltm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ltm_tb",
    "files": [
      "tb/ltm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=identity",
      "+test=ramps +bubble_pct=5 +stall_pct=5 +seed=3",
      "+test=random +bubble_pct=10 +stall_pct=10 +seed=4",
      "+test=narrow +bubble_pct=5 +stall_pct=15 +seed=5",
      "+test=frames",
      "+test=spot +stall_pct=10 +seed=6",
      "+test=stalls +bubble_pct=30 +stall_pct=40 +seed=1",
      "+test=stalls +bubble_pct=30 +stall_pct=40 +seed=2",
      "+test=reset +bubble_pct=10 +stall_pct=10 +seed=7",
      "+test=irregular +bubble_pct=10 +stall_pct=10 +seed=8",
      "+test=heights +bubble_pct=10 +stall_pct=10 +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ltm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config",
    "sdc": [
      "constraints/ltm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
