{
  "top": "huasco_sw",
  "files": [
    "build/lp/src/rtl/huasco_pkg.sv",
    "build/lp/src/rtl/admission_control.sv",
    "build/lp/src/rtl/ahb_slave.sv",
    "build/lp/src/rtl/buffer_manager.sv",
    "build/lp/src/rtl/clock_buffer.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/clock_mux.sv",
    "build/lp/src/rtl/clock_unit.sv",
    "build/lp/src/rtl/config_regs.sv",
    "build/lp/src/rtl/credit_capture.sv",
    "build/lp/src/rtl/credit_port.sv",
    "build/lp/src/rtl/egress_port.sv",
    "build/lp/src/rtl/egress_unit.sv",
    "build/lp/src/rtl/free_row_map.sv",
    "build/lp/src/rtl/head_write_queue.sv",
    "build/lp/src/rtl/hopid_unit.sv",
    "build/lp/src/rtl/huasco_sw.sv",
    "build/lp/src/rtl/ingress_port.sv",
    "build/lp/src/rtl/ingress_unit.sv",
    "build/lp/src/rtl/pool_ram.sv",
    "build/lp/src/rtl/queue_state.sv",
    "build/lp/src/rtl/regfile_ram.sv",
    "build/lp/src/rtl/round_robin_arbiter.sv",
    "build/lp/src/rtl/scheduler.sv",
    "build/lp/src/rtl/sync_2ff.sv",
    "build/lp/src/rtl/table_ram.sv"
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
      "build/lp/src/tb/bench_pkg.sv",
      "build/lp/src/tb/packet.sv",
      "build/lp/src/tb/ahb_request.sv",
      "build/lp/src/tb/ref_model.sv",
      "build/lp/src/tb/adapter_source.sv",
      "build/lp/src/tb/adapter_sink.sv",
      "build/lp/src/tb/ahb_master.sv",
      "build/lp/src/tb/huasco_sw_tb.sv"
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
