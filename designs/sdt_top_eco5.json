{
  "top": "sdt_top",
  "files": [
    "build/eco5/src/rtl/sdt_top.sv",
    "build/eco5/src/rtl/sdt_reset_sync.sv",
    "build/eco5/src/rtl/sdt_sync.sv",
    "build/eco5/src/rtl/sdt_timestamp.sv",
    "build/eco5/src/rtl/sdt_merge.sv",
    "build/eco5/src/rtl/sdt_sequencer.sv",
    "build/eco5/src/rtl/sdt_trigger.sv",
    "build/eco5/src/rtl/sdt_record_queue.sv",
    "build/eco5/src/rtl/sdt_sram_512x64.sv",
    "build/eco5/src/rtl/sdt_top_registers.sv",
    "build/eco5/src/rtl/sdt_lane_bus.sv",
    "build/eco5/src/rtl/sdt_ahb_slave.sv",
    "build/eco5/src/rtl/sdt_handshake.sv",
    "build/eco5/src/rtl/sdt_lane.sv",
    "build/eco5/src/rtl/sdt_lane_reset.sv",
    "build/eco5/src/rtl/sdt_lane_registers.sv",
    "build/eco5/src/rtl/sdt_lane_decode.sv",
    "build/eco5/src/rtl/sdt_input_register.sv",
    "build/eco5/src/rtl/sdt_dpll.sv",
    "build/eco5/src/rtl/sdt_usb_framer.sv",
    "build/eco5/src/rtl/sdt_can_framer.sv",
    "build/eco5/src/rtl/sdt_qualifier.sv",
    "build/eco5/src/rtl/sdt_class_tracker.sv",
    "build/eco5/src/rtl/sdt_pattern_bank.sv",
    "build/eco5/src/rtl/sdt_byte_window.sv",
    "build/eco5/src/rtl/sdt_comparator.sv",
    "build/eco5/src/rtl/sdt_event_builder.sv",
    "build/eco5/src/rtl/sdt_sram_256x32.sv",
    "build/eco5/src/rtl/sdt_sram_256x64.sv",
    "build/eco5/src/rtl/sdt_clock_gate.sv"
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
      "build/eco5/src/tb/sdt_tb_pkg.sv",
      "build/eco5/src/tb/sdt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco5/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco5/src/tests/cases",
      "+test=short_fields +cases=build/eco5/src/tests/cases",
      "+test=usb_sync +cases=build/eco5/src/tests/cases",
      "+test=canfd_rates +cases=build/eco5/src/tests/cases",
      "+test=record_stall +cases=build/eco5/src/tests/cases",
      "+test=ahb +cases=build/eco5/src/tests/cases",
      "+test=contention +cases=build/eco5/src/tests/cases",
      "+test=trigger_arm +cases=build/eco5/src/tests/cases",
      "+test=reset_sample +cases=build/eco5/src/tests/cases",
      "+test=reset_fabric +cases=build/eco5/src/tests/cases",
      "+test=seq_window +cases=build/eco5/src/tests/cases",
      "+test=errors +cases=build/eco5/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco5/src/model/top.py",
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
