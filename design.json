{
  "top": "sms_tile",
  "files": [
    "rtl/sms_pkg.sv",
    "rtl/sms_clock_gate.sv",
    "rtl/sms_clock_mux.sv",
    "rtl/sms_sync.sv",
    "rtl/sms_reset_sync.sv",
    "rtl/sms_async_fifo.sv",
    "rtl/sms_link_rx.sv",
    "rtl/sms_link_tx.sv",
    "rtl/sms_route_table.sv",
    "rtl/sms_ingress.sv",
    "rtl/sms_egress.sv",
    "rtl/sms_port_regs.sv",
    "rtl/sms_port.sv",
    "rtl/sms_link_stage.sv",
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
    "macros/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "port0_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "port1_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "port2_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "port3_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "port4_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "port5_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "port6_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "port7_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sms_tile_tb",
    "files": [
      "tb/sms_ref_pkg.sv",
      "tb/sms_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=oversubscribe",
      "+test=errors",
      "+test=route_update",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_cfg +also=reset_cfg_read",
      "+test=reset_all",
      "+test=reset_sweep",
      "+test=scan_capture +also=shift_assertions"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sms_ref_pkg.sv",
  "macros": [
    "sms_port",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sms_tile/setup.tcl",
    "sdc": [
      "constraints/sms_tile_func.sdc"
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
