{
  "top": "qos_port",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/mbist.sv",
    "rtl/tenant_entry.sv",
    "rtl/tenant_state.sv",
    "rtl/issue_arbiter.sv",
    "rtl/ingress.sv",
    "rtl/egress.sv",
    "rtl/completion.sv",
    "rtl/aimd.sv",
    "rtl/control_regs.sv",
    "rtl/qos_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/reset_sync.sv",
      "rtl/round_robin_arbiter.sv",
      "rtl/skid_buffer.sv",
      "rtl/steer_xbar.sv",
      "rtl/cpl_merge.sv",
      "rtl/tie_bit.sv",
      "rtl/ahb_slave.sv",
      "rtl/ctl_bridge.sv",
      "rtl/timestamp.sv",
      "rtl/qos_regulator.sv",
      "model/qos_model_pkg.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single_tenant",
      "+test=shares",
      "+test=tags",
      "+test=aimd",
      "+test=resets",
      "+test=ahb",
      "+test=mbist",
      "+test=random_dest",
      "+test=cpl_backlog",
      "+test=cpl_stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qos_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qos_port/config.mk",
    "sdc": [
      "constraints/qos_port.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
