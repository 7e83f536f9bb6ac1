{
  "top": "kvu_engine",
  "files": [
    "rtl/kvu_pkg.sv",
    "rtl/kvu_axi_master.sv",
    "rtl/kvu_bucket_cache.sv",
    "rtl/kvu_clock_gate.sv",
    "rtl/kvu_commit.sv",
    "rtl/kvu_completion.sv",
    "rtl/kvu_config_core.sv",
    "rtl/kvu_config_ring.sv",
    "rtl/kvu_fifo.sv",
    "rtl/kvu_fill_buffer.sv",
    "rtl/kvu_front.sv",
    "rtl/kvu_hash.sv",
    "rtl/kvu_inflight_table.sv",
    "rtl/kvu_ingress.sv",
    "rtl/kvu_input_skid.sv",
    "rtl/kvu_key_check.sv",
    "rtl/kvu_log_writer.sv",
    "rtl/kvu_lookup.sv",
    "rtl/kvu_persist_queue.sv",
    "rtl/kvu_reset_sync.sv",
    "rtl/kvu_retry_queue.sv",
    "rtl/kvu_skid_buffer.sv",
    "rtl/kvu_slot_select.sv",
    "rtl/kvu_sram_slot.sv",
    "rtl/kvu_sram_tag.sv",
    "rtl/kvu_sram_wide.sv",
    "rtl/kvu_stage3_arbiter.sv",
    "rtl/kvu_sync.sv",
    "rtl/kvu_value_staging.sv",
    "rtl/kvu_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvu_tb",
    "files": [
      "tb/kvu_ref_pkg.sv",
      "tb/kvu_axi_mem.sv",
      "tb/kvu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=race",
      "+test=deadlock",
      "+test=order",
      "+test=malformed",
      "+test=resets",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=latency",
      "+test=model"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kvu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kvu_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}