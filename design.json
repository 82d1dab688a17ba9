{
  "top": "sdt_top",
  "files": [
    "rtl/sdt_top.sv",
    "rtl/sdt_reset_sync.sv",
    "rtl/sdt_sync.sv",
    "rtl/sdt_timestamp.sv",
    "rtl/sdt_merge.sv",
    "rtl/sdt_sequencer.sv",
    "rtl/sdt_trigger.sv",
    "rtl/sdt_record_queue.sv",
    "rtl/sdt_sram_512x64.sv",
    "rtl/sdt_top_registers.sv",
    "rtl/sdt_lane_bus.sv",
    "rtl/sdt_ahb_slave.sv",
    "rtl/sdt_handshake.sv",
    "rtl/sdt_lane.sv",
    "rtl/sdt_lane_reset.sv",
    "rtl/sdt_lane_registers.sv",
    "rtl/sdt_lane_decode.sv",
    "rtl/sdt_input_register.sv",
    "rtl/sdt_dpll.sv",
    "rtl/sdt_usb_framer.sv",
    "rtl/sdt_can_framer.sv",
    "rtl/sdt_qualifier.sv",
    "rtl/sdt_class_tracker.sv",
    "rtl/sdt_pattern_bank.sv",
    "rtl/sdt_byte_window.sv",
    "rtl/sdt_comparator.sv",
    "rtl/sdt_event_builder.sv",
    "rtl/sdt_sram_256x32.sv",
    "rtl/sdt_sram_256x64.sv",
    "rtl/sdt_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 8.62,
      "target_ns": 8.62
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdt_tb",
    "files": [
      "tb/sdt_tb_pkg.sv",
      "tb/sdt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_fields",
      "+test=usb_sync",
      "+test=canfd_rates",
      "+test=record_stall",
      "+test=ahb",
      "+test=contention",
      "+test=trigger_arm",
      "+test=reset_sample",
      "+test=reset_fabric",
      "+test=seq_window",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "sdt_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sdt_top.sdc"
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
