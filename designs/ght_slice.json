{
  "top": "ght_slice",
  "files": [
    "rtl/common/ght_pkg.sv",
    "rtl/common/ght_sync.sv",
    "rtl/common/ght_clock_gate.sv",
    "rtl/common/ght_skid.sv",
    "rtl/common/ght_sram_64x64.sv",
    "rtl/common/ght_sram_128x64.sv",
    "rtl/slice/ght_tag_table.sv",
    "rtl/slice/ght_reorder_store.sv",
    "rtl/slice/ght_pending_table.sv",
    "rtl/slice/ght_issue.sv",
    "rtl/slice/ght_completion.sv",
    "rtl/slice/ght_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ght_tb",
    "files": [
      "rtl/common/ght_reset_sync.sv",
      "rtl/top/ght_link_ingress.sv",
      "rtl/top/ght_slice_port.sv",
      "rtl/top/ght_mem_arb.sv",
      "rtl/top/ght_cpl_steer.sv",
      "rtl/top/ght_rsp_arb.sv",
      "rtl/top/ght_apb_regs.sv",
      "rtl/top/ght_tap.sv",
      "rtl/top/ght_bist_ctrl.sv",
      "rtl/top/ght_top.sv",
      "tb/ght_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ght_slice/config.mk",
    "sdc": [
      "constraints/ght_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
