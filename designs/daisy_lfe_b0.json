{
  "top": "daisy_lfe",
  "files": [
    "rtl/lfe_clock_gate.sv",
    "rtl/lfe_sync.sv",
    "rtl/lfe_reset_sync.sv",
    "rtl/lfe_tag_ram.sv",
    "rtl/lfe_result_ram.sv",
    "rtl/lfe_ingress.sv",
    "rtl/lfe_range_select.sv",
    "rtl/lfe_selector.sv",
    "rtl/lfe_arbiter.sv",
    "rtl/lfe_request_xbar.sv",
    "rtl/lfe_return_path.sv",
    "rtl/lfe_fill.sv",
    "rtl/lfe_epoch.sv",
    "rtl/lfe_regs.sv",
    "rtl/lfe_regs_clk.sv",
    "rtl/lfe_counters.sv",
    "rtl/daisy_lfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8929,
      "target_ns": 0.8929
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
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "daisy_lfe_tb",
    "files": [
      "tb/daisy_lfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_partition",
      "+test=ranges",
      "+test=commit",
      "+test=resets",
      "+test=registers",
      "+test=dr1",
      "+test=dr2",
      "+test=dr5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lfe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/daisy_lfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Throughput Increase in Packet Forwarding Engines Using Adaptive Block-Selection Scheme (IEEE Communications Letters, vol. 9, no. 9, 2005)",
      "Caesar: High-Speed and Memory-Efficient Forwarding Engine for Future Internet Architecture"
    ]
  }
}
