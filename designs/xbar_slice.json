{
  "top": "xbar_slice",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_activity.sv",
    "rtl/xbar_arbiter_copy.sv",
    "rtl/xbar_arbiter.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_store_gate.sv",
    "rtl/xbar_crosspoint.sv",
    "rtl/xbar_ecc_decode.sv",
    "rtl/xbar_ecc_encode.sv",
    "rtl/xbar_egress.sv",
    "rtl/xbar_ingress.sv",
    "rtl/xbar_output.sv",
    "rtl/xbar_scheduler.sv",
    "rtl/xbar_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.121,
      "target_ns": 12.121
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "xbar_tb",
    "files": [
      "rtl/xbar_reset_sync.sv",
      "rtl/xbar_sync.sv",
      "rtl/xbar_apb.sv",
      "rtl/xbar_err_counters.sv",
      "rtl/xbar_sram.sv",
      "rtl/xbar_qmem.sv",
      "rtl/xbar_regs.sv",
      "rtl/xbar_mux4.sv",
      "rtl/xbar_table_read.sv",
      "rtl/xbar_route_table.sv",
      "rtl/xbar_scrubber.sv",
      "rtl/xbar_station.sv",
      "rtl/xbar_top_activity.sv",
      "rtl/xbar_top.sv",
      "tb/xbar_tb_pkg.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=permutation,apb_idle,gated_inject",
      "+test=cold_start,latency,gated_latency",
      "+test=errors,end_flags,mark_cleared,end_marks",
      "+test=faults,route_sweep",
      "+test=registers",
      "+test=resets",
      "+test=starvation,scrub_idle",
      "+test=sleep,gated_credit,sparse_idle",
      "+test=credits",
      "+test=backpressure +seed=2",
      "+test=scrub_collision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xbar_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/xbar_slice/config.mk",
    "sdc": [
      "constraints/xbar_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
