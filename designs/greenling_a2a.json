{
  "top": "greenling_a2a",
  "files": [
    "rtl/a2a_pkg.sv",
    "rtl/a2a_clock_gate.sv",
    "rtl/a2a_sram_256x128.sv",
    "rtl/a2a_crc32c.sv",
    "rtl/a2a_slice_slots.sv",
    "rtl/a2a_slice_tx.sv",
    "rtl/a2a_slice_rx.sv",
    "rtl/a2a_slice_staging.sv",
    "rtl/a2a_port_slice.sv",
    "rtl/a2a_sync.sv",
    "rtl/a2a_reset_sync.sv",
    "rtl/a2a_queue.sv",
    "rtl/a2a_request_register.sv",
    "rtl/a2a_row_address.sv",
    "rtl/a2a_step_scheduler.sv",
    "rtl/a2a_read_engine.sv",
    "rtl/a2a_write_engine.sv",
    "rtl/a2a_axi_tracker.sv",
    "rtl/a2a_rotation_control.sv",
    "rtl/a2a_tx_rotator.sv",
    "rtl/a2a_rx_rotator.sv",
    "rtl/a2a_progress_timer.sv",
    "rtl/a2a_command_port.sv",
    "rtl/a2a_config_copy.sv",
    "rtl/a2a_register_block.sv",
    "rtl/greenling_a2a.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "greenling_a2a_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "model/a2a_ref_pkg.sv",
      "tb/greenling_a2a_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=stalls",
      "+test=withhold",
      "+test=errors",
      "+test=timeout",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=skew",
      "+test=registers",
      "+test=slots",
      "+test=flow"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/a2a_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "a2a_port_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/greenling_a2a/config.mk",
    "sdc": [
      "constraints/greenling_a2a.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_word_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
