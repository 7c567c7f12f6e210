{
  "top": "ght_top",
  "files": [
    "rtl/common/ght_pkg.sv",
    "rtl/common/ght_sync.sv",
    "rtl/common/ght_reset_sync.sv",
    "rtl/common/ght_clock_gate.sv",
    "rtl/common/ght_skid.sv",
    "rtl/common/ght_sram_64x64.sv",
    "rtl/common/ght_sram_128x64.sv",
    "rtl/slice/ght_tag_table.sv",
    "rtl/slice/ght_reorder_store.sv",
    "rtl/slice/ght_pending_table.sv",
    "rtl/slice/ght_issue.sv",
    "rtl/slice/ght_completion.sv",
    "rtl/slice/ght_slice.sv",
    "rtl/top/ght_link_ingress.sv",
    "rtl/top/ght_slice_port.sv",
    "rtl/top/ght_mem_arb.sv",
    "rtl/top/ght_cpl_steer.sv",
    "rtl/top/ght_rsp_arb.sv",
    "rtl/top/ght_apb_regs.sv",
    "rtl/top/ght_tap.sv",
    "rtl/top/ght_bist_ctrl.sv",
    "rtl/top/ght_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ght_tb",
    "files": [
      "tb/ght_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order_busy_passing",
      "+test=last_free",
      "+test=reserve",
      "+test=stale",
      "+test=reset_core",
      "+test=reset_apb_tap",
      "+test=bist +fault_path=ght_tb.dut.*u_slice0.*u_header.u_mem +fault_macro=6 +fault_address=17 +fault_bit=3 +fault_value=1 +fault_from_ns=15000",
      "+test=cpl_drop",
      "+test=random +seed=1",
      "+test=slot_age"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ght_reference.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "ght_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ght_top/config.mk",
    "sdc": [
      "constraints/ght_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mem_req_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
