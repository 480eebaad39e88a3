{
  "top": "a2a_port_slice",
  "files": [
    "rtl/a2a_pkg.sv",
    "rtl/a2a_clock_gate.sv",
    "rtl/a2a_sram_256x128.sv",
    "rtl/a2a_crc32c.sv",
    "rtl/a2a_slice_slots.sv",
    "rtl/a2a_slice_tx.sv",
    "rtl/a2a_slice_rx.sv",
    "rtl/a2a_slice_staging.sv",
    "rtl/a2a_port_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "greenling_a2a_tb",
    "files": [
      "rtl/a2a_sync.sv",
      "rtl/a2a_reset_sync.sv",
      "rtl/a2a_queue.sv",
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
      "rtl/greenling_a2a.sv",
      "tb/models/fakeram_256x128.sv",
      "model/a2a_ref_pkg.sv",
      "tb/greenling_a2a_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/a2a_port_slice/config.mk",
    "sdc": [
      "constraints/a2a_port_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
