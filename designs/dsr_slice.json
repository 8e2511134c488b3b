{
  "top": "dsr_slice",
  "files": [
    "rtl/dsr_slice.v",
    "rtl/dsr_slice_in.v",
    "rtl/dsr_dss.v",
    "rtl/dsr_trim.v",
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
      "rtl/dsr_regs.v",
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
      "+test=workload"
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
