{
  "top": "maluku_l1d",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/l1d_sync.sv",
    "rtl/l1d_reset_sync.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_data_ram.sv",
    "rtl/l1d_tag_ram.sv",
    "rtl/l1d_meta_ram.sv",
    "rtl/l1d_version_table.sv",
    "rtl/l1d_conflict.sv",
    "rtl/l1d_lookup.sv",
    "rtl/l1d_store_queue.sv",
    "rtl/l1d_line_buffers.sv",
    "rtl/l1d_copy_engine.sv",
    "rtl/l1d_log_fifo.sv",
    "rtl/l1d_config_sync.sv",
    "rtl/l1d_ahb_port.sv",
    "rtl/maluku_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l1d_tb",
    "files": [
      "tb/l1d_model.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=1 +plain",
      "+test=directed",
      "+test=probes",
      "+test=resets",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l1d_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/maluku_l1d.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lost_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
