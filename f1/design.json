{
  "top": "btb",
  "files": [
    "build/f1/rtl/btb_sync.sv",
    "build/f1/rtl/btb_reset_sync.sv",
    "build/f1/rtl/btb_clock_gate.sv",
    "build/f1/rtl/btb_table_rf.sv",
    "build/f1/rtl/btb_meta_ram.sv",
    "build/f1/rtl/btb_hash.sv",
    "build/f1/rtl/btb_history.sv",
    "build/f1/rtl/btb_select.sv",
    "build/f1/rtl/btb_region_table.sv",
    "build/f1/rtl/btb_write_queue.sv",
    "build/f1/rtl/btb_update_engine.sv",
    "build/f1/rtl/btb_lookup_ctrl.sv",
    "build/f1/rtl/btb_core_regs.sv",
    "build/f1/rtl/btb_apb.sv",
    "build/f1/rtl/btb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btb_tb",
    "files": [
      "build/f1/tb/btb_model.sv",
      "build/f1/tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=taken_chains",
      "+test=restarts",
      "+test=queue_full,restart_credit,restart_last_full",
      "+test=write_pressure,same_word,way_mask,consecutive_merge,deep_merge",
      "+test=regions,region_block,region_wrap,region_churn,second_chance",
      "+test=phase_change,use_alternate,alt_disable",
      "+test=core_reset,reset_restart,reset_held_address,reset_late_answer,reset_answer_hold",
      "+test=apb_reset,region_block_resets,alt_disable_resets",
      "+test=stale_tag,bounded_wait,bounded_wait_short,forced_write_array,held_array",
      "+test=apb_regs",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/f1/tb/btb_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_f0.mk",
    "sdc": [
      "flow/btb.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
