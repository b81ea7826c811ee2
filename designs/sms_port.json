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
  "bench": {
    "top": "sms_tile_tb",
    "files": [
      "rtl/sms_clock_mux.sv",
      "rtl/sms_slot_arbiter.sv",
      "rtl/sms_free_map.sv",
      "rtl/sms_queue_ctrl.sv",
      "rtl/sms_queue_ram.sv",
      "rtl/sms_bank.sv",
      "rtl/sms_write_xbar.sv",
      "rtl/sms_read_reg.sv",
      "rtl/sms_reg_port.sv",
      "rtl/sms_tile.sv",
      "macros/fakeram_256x64.sv",
      "macros/fakeregfile_64x64.sv",
      "tb/sms_ref_pkg.sv",
      "tb/sms_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=oversubscribe",
      "+test=errors",
      "+test=route_update",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_cfg",
      "+test=reset_all",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sms_ref_pkg.sv",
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
