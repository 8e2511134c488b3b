{
  "top": "dsr_slice",
  "files": [
    "rtl/dsr_cfg_pkg.v",
    "rtl/dsr_slice.v",
    "rtl/dsr_slice_in.v",
    "rtl/dsr_dss.v",
    "rtl/dsr_trim.v",
    "rtl/dsr_trim_conn.v",
    "rtl/dsr_rotate.v",
    "rtl/dsr_ring.v",
    "rtl/dsr_release.v",
    "rtl/dsr_sram_128x64.v",
    "rtl/dsr_sram_64x64.v",
    "rtl/dsr_clock_gate.v"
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
    "top": "dsr_tb",
    "files": [
      "rtl/dsr_top.v",
      "rtl/dsr_steer.v",
      "rtl/dsr_merge.v",
      "rtl/dsr_merge_node.v",
      "rtl/dsr_egress.v",
      "rtl/dsr_regs.v",
      "rtl/dsr_counters.v",
      "rtl/dsr_passthru.v",
      "rtl/dsr_sync.v",
      "rtl/dsr_reset_sync.v",
      "tb/dsr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reorder +seed=2",
      "+test=window +seed=3",
      "+test=unaligned +seed=4",
      "+test=advance +seed=5",
      "+test=fairness +seed=6",
      "+test=registers +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_reg +seed=9",
      "+test=reset_pt +seed=10",
      "+test=reset_all +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dsr_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dsr_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
