{
  "top": "huasco_sw",
  "files": [
    "build/eco/src/rtl/huasco_pkg.sv",
    "build/eco/src/rtl/admission_control.sv",
    "build/eco/src/rtl/ahb_slave.sv",
    "build/eco/src/rtl/buffer_manager.sv",
    "build/eco/src/rtl/clock_buffer.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_unit.sv",
    "build/eco/src/rtl/config_regs.sv",
    "build/eco/src/rtl/credit_capture.sv",
    "build/eco/src/rtl/credit_port.sv",
    "build/eco/src/rtl/egress_port.sv",
    "build/eco/src/rtl/egress_unit.sv",
    "build/eco/src/rtl/free_row_map.sv",
    "build/eco/src/rtl/head_write_queue.sv",
    "build/eco/src/rtl/hopid_unit.sv",
    "build/eco/src/rtl/huasco_sw.sv",
    "build/eco/src/rtl/ingress_port.sv",
    "build/eco/src/rtl/ingress_unit.sv",
    "build/eco/src/rtl/pool_ram.sv",
    "build/eco/src/rtl/queue_state.sv",
    "build/eco/src/rtl/regfile_ram.sv",
    "build/eco/src/rtl/round_robin_arbiter.sv",
    "build/eco/src/rtl/scheduler.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/table_ram.sv"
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
      "build/eco/src/tb/bench_pkg.sv",
      "build/eco/src/tb/packet.sv",
      "build/eco/src/tb/ahb_request.sv",
      "build/eco/src/tb/ref_model.sv",
      "build/eco/src/tb/adapter_source.sv",
      "build/eco/src/tb/adapter_sink.sv",
      "build/eco/src/tb/ahb_master.sv",
      "build/eco/src/tb/huasco_sw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=reset_handshake",
      "+test=route,pool_peak",
      "+test=incast",
      "+test=credits",
      "+test=phase",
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
