{
  "top": "huasco_sw",
  "files": [
    "rtl/huasco_pkg.sv",
    "rtl/admission_control.sv",
    "rtl/ahb_slave.sv",
    "rtl/buffer_manager.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_unit.sv",
    "rtl/config_regs.sv",
    "rtl/credit_capture.sv",
    "rtl/credit_port.sv",
    "rtl/egress_port.sv",
    "rtl/egress_unit.sv",
    "rtl/free_row_map.sv",
    "rtl/head_write_queue.sv",
    "rtl/hopid_unit.sv",
    "rtl/huasco_sw.sv",
    "rtl/ingress_port.sv",
    "rtl/ingress_unit.sv",
    "rtl/pool_ram.sv",
    "rtl/queue_state.sv",
    "rtl/regfile_ram.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/scheduler.sv",
    "rtl/sync_2ff.sv",
    "rtl/table_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "huasco_sw_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/packet.sv",
      "tb/ahb_request.sv",
      "tb/ref_model.sv",
      "tb/adapter_source.sv",
      "tb/adapter_sink.sv",
      "tb/ahb_master.sv",
      "tb/huasco_sw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short,mixed +mixed_seed=1 +mixed_windows=10",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=reset_handshake",
      "+test=route,pool_peak",
      "+test=incast",
      "+test=credits",
      "+test=phase,lookup_busy",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
