{
  "top": "cianjur_pf",
  "files": [
    "rtl/cianjur_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/rf_64x64.sv",
    "rtl/retire_stage.sv",
    "rtl/pc_sampler.sv",
    "rtl/dep_tracker.sv",
    "rtl/offset_learner.sv",
    "rtl/corr_table.sv",
    "rtl/pending_table.sv",
    "rtl/fill_stage.sv",
    "rtl/replay_lane.sv",
    "rtl/pf_queue.sv",
    "rtl/dup_filter.sv",
    "rtl/pf_issue.sv",
    "rtl/reg_port.sv",
    "rtl/cianjur_pf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "cianjur_pf_tb",
    "files": [
      "tb/cianjur_pf_tb_pkg.sv",
      "tb/cianjur_pf_tb_reference.sv",
      "tb/cianjur_pf_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=collisions",
      "+test=credits",
      "+test=sweeps",
      "+test=ageing",
      "+test=test_mode_reset",
      "+case=chains,dup_filter,filter_window,learner_reach,linked_list",
      "+case=matches,registers,threshold0",
      "+case=mshr_reuse,pointer_array,learner_hold,filter_age,foreign_way"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/cianjur_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "ICP: Exploiting Instruction Correlation for Prefetching Irregular Memory Accesses"
    ]
  }
}
