{
  "top": "egress_repacker",
  "files": [
    "rtl/egr_pkg.sv",
    "rtl/egr_clock_gate.sv",
    "rtl/egr_sync.sv",
    "rtl/egr_reset_sync.sv",
    "rtl/egr_staging_ram.sv",
    "rtl/egr_replay_ram.sv",
    "rtl/egr_event_counter.sv",
    "rtl/egr_sum_tree.sv",
    "rtl/egr_input_port.sv",
    "rtl/egr_tracker.sv",
    "rtl/egr_credit_gate.sv",
    "rtl/egr_aligner.sv",
    "rtl/egr_flit_assembler.sv",
    "rtl/egr_replay_buffer.sv",
    "rtl/egr_partition_regs.sv",
    "rtl/egress_partition.sv",
    "rtl/egr_cfg_band.sv",
    "rtl/egr_cfg_master.sv",
    "rtl/egr_reg_port.sv",
    "rtl/egr_release_column.sv",
    "rtl/egr_release_sum.sv",
    "rtl/egr_reset_stage.sv",
    "rtl/egr_top_regs.sv",
    "rtl/egress_repacker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "egress_repacker_tb",
    "files": [
      "rtl/macros/fakeregfile_64x64.v",
      "rtl/macros/fakeram_256x64.v",
      "model/egr_ref_pkg.sv",
      "tb/egress_repacker_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=markers",
      "+test=ordering",
      "+test=tracker",
      "+test=replay",
      "+test=staging",
      "+test=resets",
      "+test=reset_transfer",
      "+test=registers",
      "+test=marker_ends",
      "+test=early_drops"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/egr_ref_pkg.sv",
  "macros": [
    "egress_partition",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_egress_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
