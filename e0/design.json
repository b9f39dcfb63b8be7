{
  "top": "btb",
  "files": [
    "build/e0/rtl/btb_sync.sv",
    "build/e0/rtl/btb_reset_sync.sv",
    "build/e0/rtl/btb_clock_gate.sv",
    "build/e0/rtl/btb_table_ram.sv",
    "build/e0/rtl/btb_meta_ram.sv",
    "build/e0/rtl/btb_hash.sv",
    "build/e0/rtl/btb_history.sv",
    "build/e0/rtl/btb_select.sv",
    "build/e0/rtl/btb_region_table.sv",
    "build/e0/rtl/btb_write_queue.sv",
    "build/e0/rtl/btb_update_engine.sv",
    "build/e0/rtl/btb_lookup_ctrl.sv",
    "build/e0/rtl/btb_core_regs.sv",
    "build/e0/rtl/btb_apb.sv",
    "build/e0/rtl/btb.sv"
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
      "build/e0/tb/btb_model.sv",
      "build/e0/tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=taken_chains",
      "+test=restarts",
      "+test=queue_full,restart_credit,restart_last",
      "+test=write_pressure,array_under_writes",
      "+test=regions,region_block,region_churn,second_chance",
      "+test=phase_change,use_alternate,alt_disable",
      "+test=core_reset,reset_restart,core_reset_late,reset_answer_hold",
      "+test=apb_reset,region_block_resets,alt_disable_resets",
      "+test=stale_tag",
      "+test=apb_regs",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/e0/tb/btb_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_e0.mk",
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
