{
  "top": "wmu",
  "files": [
    "rtl/wmu_pkg.sv",
    "rtl/wmu_clock_gate.sv",
    "rtl/wmu_reset_sync.sv",
    "rtl/wmu_sram_64x64.sv",
    "rtl/wmu_ingress.sv",
    "rtl/wmu_line_dir.sv",
    "rtl/wmu_line_buffer.sv",
    "rtl/wmu_miss_table.sv",
    "rtl/wmu_return.sv",
    "rtl/wmu_merge.sv",
    "rtl/wmu_direct_queue.sv",
    "rtl/wmu_write_buffer.sv",
    "rtl/wmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wmu_tb",
    "files": [
      "model/wmu_model.sv",
      "tb/wmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hot +seed=3",
      "+test=ports",
      "+test=ecc",
      "+test=config",
      "+test=merge",
      "+test=back_to_back",
      "+test=bank_toggle",
      "+test=reset",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wmu_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "grade/func.sdc"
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
