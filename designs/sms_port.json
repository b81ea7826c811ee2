{
  "top": "sms_port",
  "files": [
    "rtl/sms_pkg.sv",
    "rtl/sms_clock_gate.sv",
    "rtl/sms_sync.sv",
    "rtl/sms_reset_sync.sv",
    "rtl/sms_async_fifo.sv",
    "rtl/sms_link_rx.sv",
    "rtl/sms_link_tx.sv",
    "rtl/sms_route_table.sv",
    "rtl/sms_ingress.sv",
    "rtl/sms_egress.sv",
    "rtl/sms_port_regs.sv",
    "rtl/sms_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "port_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sms_port/setup.tcl",
    "sdc": [
      "constraints/sms_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
