{
  "top": "antbird_nvb",
  "files": [
    "rtl/antbird_nvb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/capsule_parser.sv",
    "rtl/command_translator.sv",
    "rtl/context_store.sv",
    "rtl/window_entry.sv",
    "rtl/magnitude_compare.sv",
    "rtl/overflow_group.sv",
    "rtl/zone_serializer.sv",
    "rtl/range_tracker.sv",
    "rtl/submission_stage.sv",
    "rtl/completion_builder.sv",
    "rtl/apb_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/antbird_nvb.sv",
    "rtl/models/fakeram_256x64.v",
    "rtl/models/fakeram7_128x64.v",
    "rtl/models/fakeram7_64x256.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "antbird_nvb_tb",
    "files": ["tb/nvb_reference_model.sv", "tb/nvb_drive_model.sv", "tb/nvb_fabric_model.sv", "tb/antbird_nvb_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=ordering",
      "+test=window",
      "+test=zones",
      "+test=errors",
      "+test=registers",
      "+test=tags",
      "+test=overflow_zones",
      "+test=walk_access"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/nvb_reference_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/blocks/antbird_nvb/setup.tcl", "sdc": ["flow/constraints/antbird_nvb_func.sdc"]},
  "goal": {"figure": "bench_max_cmd_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
