{
  "top": "barinas_mre",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/barinas_mre.sv",
    "rtl/byte_rotator.sv",
    "rtl/clock_gate.sv",
    "rtl/config_writer.sv",
    "rtl/copy_lane.sv",
    "rtl/copy_scheduler.sv",
    "rtl/credit_counters.sv",
    "rtl/descriptor_store.sv",
    "rtl/edit_bank.sv",
    "rtl/edit_fetch.sv",
    "rtl/field_editor.sv",
    "rtl/group_table.sv",
    "rtl/header_slots.sv",
    "rtl/header_store.sv",
    "rtl/input_stage.sv",
    "rtl/ipv4_checksum.sv",
    "rtl/lane_output.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_barinas_mre",
    "files": [
      "model/mre_model.sv",
      "tb/mre_bench_pkg.sv",
      "tb/mre_port_checks.sv",
      "tb/tb_barinas_mre.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=untunneled",
      "+test=latency",
      "+test=sweep",
      "+test=alternate",
      "+test=order",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backlog",
      "+test=config",
      "+test=reset",
      "+test=stall"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mre_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_untunneled_copies_per_cycle",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
