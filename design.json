{
  "top": "ite",
  "files": [
    "rtl/ite_pkg.sv",
    "rtl/ite_clock_gate.sv",
    "rtl/ite_reset_sync.sv",
    "rtl/ite_sync2.sv",
    "rtl/ite_ram_tag.sv",
    "rtl/ite_ram_data.sv",
    "rtl/ite_ram_root.sv",
    "rtl/ite_rf_plq.sv",
    "rtl/ite_root.sv",
    "rtl/ite_regs_port.sv",
    "rtl/ite_regs.sv",
    "rtl/ite_lookup.sv",
    "rtl/ite_node_cache.sv",
    "rtl/ite_writeback.sv",
    "rtl/ite_dispatch.sv",
    "rtl/ite_fill.sv",
    "rtl/ite_plq.sv",
    "rtl/ite_hash_lane.sv",
    "rtl/ite_finish.sv",
    "rtl/ite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ite_tb",
    "files": [
      "tb/ite_tb_pkg.sv",
      "tb/ite_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=tamper",
      "+test=victims",
      "+test=early_lines",
      "+test=worst",
      "+test=config",
      "+test=init",
      "+test=workload",
      "+test=mixed_lines",
      "+test=reset",
      "+test=reset_access",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/ite_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
