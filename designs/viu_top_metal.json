{
  "top": "viu_top",
  "files": [
    "build/metal/rtl/viu_pkg.sv",
    "build/metal/rtl/viu_sram_64x256.sv",
    "build/metal/rtl/viu_clock_gate.sv",
    "build/metal/rtl/viu_fp_mul.sv",
    "build/metal/rtl/viu_fp_add.sv",
    "build/metal/rtl/viu_lane_coord.sv",
    "build/metal/rtl/viu_lane.sv",
    "build/metal/rtl/viu_cluster_queue.sv",
    "build/metal/rtl/viu_cluster_request.sv",
    "build/metal/rtl/viu_cluster_sequencer.sv",
    "build/metal/rtl/viu_cluster_coef.sv",
    "build/metal/rtl/viu_cluster_outbuf.sv",
    "build/metal/rtl/viu_cluster.sv",
    "build/metal/rtl/viu_sync.sv",
    "build/metal/rtl/viu_fp_recip.sv",
    "build/metal/rtl/viu_dispatch_point.sv",
    "build/metal/rtl/viu_dispatch_lane.sv",
    "build/metal/rtl/viu_dispatch_credit.sv",
    "build/metal/rtl/viu_dispatch_record.sv",
    "build/metal/rtl/viu_quad_dispatch.sv",
    "build/metal/rtl/viu_bank_arbiter.sv",
    "build/metal/rtl/viu_coef_bank.sv",
    "build/metal/rtl/viu_coef_xbar.sv",
    "build/metal/rtl/viu_prim_store.sv",
    "build/metal/rtl/viu_ahb_regs.sv",
    "build/metal/rtl/viu_core_regs.sv",
    "build/metal/rtl/viu_reset_pipe.sv",
    "build/metal/rtl/viu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "viu_tb",
    "files": [
      "tb/viu_ref_pkg.sv",
      "tb/viu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=backpressure +seed=2",
      "+test=conflicts",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=core_reset_ahb",
      "+test=slivers",
      "+test=reuse",
      "+test=modes",
      "+test=merge_disable +seed=3"
    ],
    "defines": [
      "VIU_MERGE_DISABLE"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/viu_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "viu_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/viu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ]
}