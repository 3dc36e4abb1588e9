{
  "top": "shannon_corr",
  "files": [
    "rtl/common/corr_icg.v",
    "rtl/common/corr_sram.v",
    "rtl/slice/corr_slice.v",
    "rtl/slice/corr_slice_cmdq.v",
    "rtl/slice/corr_slice_dot.v",
    "rtl/slice/corr_slice_operand.v",
    "rtl/slice/corr_slice_refbuf.v",
    "rtl/slice/corr_slice_scale.v",
    "rtl/slice/corr_slice_seq.v",
    "rtl/slice/corr_slice_tapfifo.v",
    "rtl/top/corr_arbiter.v",
    "rtl/top/corr_axi_slave.v",
    "rtl/top/corr_bank.v",
    "rtl/top/corr_collector.v",
    "rtl/top/corr_core_ctrl.v",
    "rtl/top/corr_line_store.v",
    "rtl/top/corr_ref_dist.v",
    "rtl/top/corr_request_queue.v",
    "rtl/top/corr_reset.v",
    "rtl/top/corr_scheduler.v",
    "rtl/top/corr_skid.v",
    "rtl/top/corr_write_launch.v",
    "rtl/top/corr_write_queue.v",
    "rtl/top/corr_xbar_l1.v",
    "rtl/top/corr_xbar_l2.v",
    "rtl/top/shannon_corr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "shannon_corr_tb",
    "files": [
      "tb/shannon_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/distinct_config.hex",
      "tests/cases/distinct_cost.hex",
      "tests/cases/distinct_reference.hex",
      "tests/cases/distinct_target.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=heights",
      "+test=backtoback",
      "+test=dil1",
      "+test=refvalid",
      "+test=distinct",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reflate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/corr_model.py",
  "macros": [
    "fakeram7_64x256",
    "corr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/shannon_corr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Efficient Universal Addition Scheme for All Hybrid-Redundant Representations with Weighted Bit-Set Encoding"
    ]
  }
}
