{
  "top": "d2d_adapter",
  "files": [
    "rtl/d2d_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/d2d_adapter.sv",
    "rtl/d2d_phy.sv",
    "rtl/link_ctrl.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/retry_buffer.sv",
    "rtl/rx_byte_rotate.sv",
    "rtl/rx_checker.sv",
    "rtl/rx_class_queue.sv",
    "rtl/rx_north.sv",
    "rtl/rx_phy_if.sv",
    "rtl/rx_unpacker.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/tx_framer.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_packer.sv",
    "rtl/tx_phy_if.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "refclk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "d2d_tb",
    "files": [
      "tb/d2d_phy_pkg.sv",
      "tb/d2d_phy_model.sv",
      "tb/d2d_link_pkg.sv",
      "tb/d2d_far_end_pkg.sv",
      "tb/d2d_north_pkg.sv",
      "tb/d2d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=stream68 +seed=1",
      "+test=errors +seed=1",
      "+test=credits +seed=1",
      "+test=config +seed=1",
      "+test=modes +seed=1",
      "+test=link +seed=1",
      "+test=exchange +seed=1",
      "+test=reset +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "d2d_phy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
